module atu_slice
  import atu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ingress, south edge
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_hdr,
  input  logic [15:0]  ing_sideband,

  // egress, north edge
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_hdr,
  output logic [23:0]  egr_payload,

  // directory request and response
  output logic         dir_req_valid,
  output logic [9:0]   dir_req_index,
  input  logic         dir_rsp_valid,
  input  logic         dir_rsp_hit,
  input  logic [3:0]   dir_rsp_block,
  input  logic         dir_rsp_error,

  // configuration bus and status
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_op,
  input  logic [9:0]   cfg_addr,
  input  logic [WINDOW_WORD_BITS-1:0] cfg_wdata,
  output logic         cfg_done,
  output logic [63:0]  cfg_rdata,
  input  logic         cfg_pause,
  output logic         cfg_idle,
  output logic         cfg_err_valid,
  output logic [2:0]   cfg_err_class,
  output logic [61:0]  cfg_err_addr,
  output logic         cfg_corrected
);

endmodule
