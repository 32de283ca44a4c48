module whelk_atu
  import atu_pkg::*;
(
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  // port 0
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [127:0] ing0_hdr,
  input  logic [15:0]  ing0_sideband,
  output logic         egr0_valid,
  input  logic         egr0_ready,
  output logic [127:0] egr0_hdr,
  output logic [23:0]  egr0_payload,

  // port 1
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [127:0] ing1_hdr,
  input  logic [15:0]  ing1_sideband,
  output logic         egr1_valid,
  input  logic         egr1_ready,
  output logic [127:0] egr1_hdr,
  output logic [23:0]  egr1_payload,

  // port 2
  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [127:0] ing2_hdr,
  input  logic [15:0]  ing2_sideband,
  output logic         egr2_valid,
  input  logic         egr2_ready,
  output logic [127:0] egr2_hdr,
  output logic [23:0]  egr2_payload,

  // port 3
  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [127:0] ing3_hdr,
  input  logic [15:0]  ing3_sideband,
  output logic         egr3_valid,
  input  logic         egr3_ready,
  output logic [127:0] egr3_hdr,
  output logic [23:0]  egr3_payload,

  // AXI4-Lite register port
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // interrupt and error status
  output logic         irq,
  output logic         err_log_valid,
  output logic         err_uncorrectable
);

endmodule
