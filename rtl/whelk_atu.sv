// WHELK-ATU top: four translation slices around a shared directory.
// Each slice looks up its pieces in the directory through the crossbar and
// the four banks, and software reaches windows, tables and status through the
// AXI4-Lite front end and the core-domain register file. The configuration
// bus and the slice events pass through a register stage next to each slice.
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

  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic core_reset;

  // slice boundary
  logic [3:0]                       dir_req_valid;
  logic [3:0][9:0]                  dir_req_index;
  logic [3:0]                       dir_rsp_valid;
  logic [3:0]                       dir_rsp_hit;
  logic [3:0][3:0]                  dir_rsp_block;
  logic [3:0]                       dir_rsp_error;
  logic [3:0]                       slice_cfg_valid;
  logic [3:0][1:0]                  slice_cfg_op;
  logic [3:0][9:0]                  slice_cfg_addr;
  logic [3:0][WINDOW_WORD_BITS-1:0] slice_cfg_wdata;
  logic [3:0]                       slice_cfg_done;
  logic [3:0][63:0]                 slice_cfg_rdata;
  logic [3:0]                       slice_cfg_pause;
  logic [3:0]                       slice_cfg_idle;
  logic [3:0]                       drop_valid;
  logic [3:0][2:0]                  drop_class;
  logic [3:0][61:0]                 drop_addr_chain;
  logic [3:0]                       slice_err_valid;
  logic [3:0][2:0]                  slice_err_class;
  logic [3:0][61:0]                 slice_err_addr;
  logic [3:0]                       slice_corrected;
  logic [3:0]                       leaf_corrected;
  logic [3:0]                       piece_out;
  logic [3:0]                       drop_out;
  logic [3:0]                       egr_valid;
  logic [3:0]                       egr_ready;
  logic [3:0]                       egr_drop;

  // directory banks
  logic [3:0]                       bank_enable;
  logic [3:0][7:0]                  bank_addr;
  logic [3:0][1:0]                  bank_slice;
  logic [3:0]                       bank_rsp_valid;
  logic [3:0][1:0]                  bank_rsp_slice;
  logic [3:0]                       bank_rsp_hit;
  logic [3:0][3:0]                  bank_rsp_block;
  logic [3:0]                       bank_rsp_error;
  logic [3:0]                       dir_corrected;
  logic [3:0]                       table_valid;
  logic                             table_write;
  logic [7:0]                       table_addr;
  logic [63:0]                      table_wdata;
  logic [3:0]                       table_done;
  logic [3:0][63:0]                 table_rdata_chain;

  // register file
  logic                             cmd_request;
  logic                             cmd_write;
  logic [15:2]                      cmd_addr;
  logic [31:0]                      cmd_wdata;
  logic                             cmd_strobe_full;
  logic                             ready_open;
  logic                             core_engaged;
  logic                             core_ack;
  logic                             core_cut;
  logic [31:0]                      core_rdata;
  logic                             core_error;
  logic [3:0]                       cfg_valid;
  logic [1:0]                       cfg_op;
  logic [9:0]                       cfg_addr;
  logic [WINDOW_WORD_BITS-1:0]      cfg_wdata;
  logic [3:0]                       cfg_done;
  logic [3:0][63:0]                 read_return_chain;
  logic [3:0]                       cfg_pause;
  logic [3:0]                       cfg_idle;

  // error log
  logic                             write_irq_status;
  logic                             write_irq_enable;
  logic                             write_err_info;
  logic                             write_cnt_pieces;
  logic                             write_cnt_drops;
  logic                             write_cnt_corrected;
  logic [3:0]                       write_cnt_drops_port;
  logic [2:0]                       write_data;
  logic [2:0]                       irq_status;
  logic [2:0]                       irq_enable;
  logic [31:0]                      err_info;
  logic [63:0]                      err_addr;
  logic [31:0]                      cnt_pieces;
  logic [31:0]                      cnt_drops;
  logic [31:0]                      cnt_corrected;
  logic [3:0][31:0]                 cnt_drops_port;
  logic                             irq_level;
  logic                             log_valid;
  logic                             uncorrectable;

  // resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_in_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_out_n(axi_rst_sync_n)
  );

  // The slices register the synchronized reset once, so we do the same and
  // both levels clear at the same edge.
  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_sync_n;
  end

  // slices
  atu_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .ing_valid(ing0_valid),
    .ing_ready(ing0_ready),
    .ing_hdr(ing0_hdr),
    .ing_sideband(ing0_sideband),
    .egr_valid(egr0_valid),
    .egr_ready(egr0_ready),
    .egr_hdr(egr0_hdr),
    .egr_payload(egr0_payload),
    .dir_req_valid(dir_req_valid[0]),
    .dir_req_index(dir_req_index[0]),
    .dir_rsp_valid(dir_rsp_valid[0]),
    .dir_rsp_hit(dir_rsp_hit[0]),
    .dir_rsp_block(dir_rsp_block[0]),
    .dir_rsp_error(dir_rsp_error[0]),
    .cfg_valid(slice_cfg_valid[0]),
    .cfg_op(slice_cfg_op[0]),
    .cfg_addr(slice_cfg_addr[0]),
    .cfg_wdata(slice_cfg_wdata[0]),
    .cfg_done(slice_cfg_done[0]),
    .cfg_rdata(slice_cfg_rdata[0]),
    .cfg_pause(slice_cfg_pause[0]),
    .cfg_idle(slice_cfg_idle[0]),
    .cfg_err_valid(slice_err_valid[0]),
    .cfg_err_class(slice_err_class[0]),
    .cfg_err_addr(slice_err_addr[0]),
    .cfg_corrected(slice_corrected[0])
  );

  atu_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .ing_valid(ing1_valid),
    .ing_ready(ing1_ready),
    .ing_hdr(ing1_hdr),
    .ing_sideband(ing1_sideband),
    .egr_valid(egr1_valid),
    .egr_ready(egr1_ready),
    .egr_hdr(egr1_hdr),
    .egr_payload(egr1_payload),
    .dir_req_valid(dir_req_valid[1]),
    .dir_req_index(dir_req_index[1]),
    .dir_rsp_valid(dir_rsp_valid[1]),
    .dir_rsp_hit(dir_rsp_hit[1]),
    .dir_rsp_block(dir_rsp_block[1]),
    .dir_rsp_error(dir_rsp_error[1]),
    .cfg_valid(slice_cfg_valid[1]),
    .cfg_op(slice_cfg_op[1]),
    .cfg_addr(slice_cfg_addr[1]),
    .cfg_wdata(slice_cfg_wdata[1]),
    .cfg_done(slice_cfg_done[1]),
    .cfg_rdata(slice_cfg_rdata[1]),
    .cfg_pause(slice_cfg_pause[1]),
    .cfg_idle(slice_cfg_idle[1]),
    .cfg_err_valid(slice_err_valid[1]),
    .cfg_err_class(slice_err_class[1]),
    .cfg_err_addr(slice_err_addr[1]),
    .cfg_corrected(slice_corrected[1])
  );

  atu_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .ing_valid(ing2_valid),
    .ing_ready(ing2_ready),
    .ing_hdr(ing2_hdr),
    .ing_sideband(ing2_sideband),
    .egr_valid(egr2_valid),
    .egr_ready(egr2_ready),
    .egr_hdr(egr2_hdr),
    .egr_payload(egr2_payload),
    .dir_req_valid(dir_req_valid[2]),
    .dir_req_index(dir_req_index[2]),
    .dir_rsp_valid(dir_rsp_valid[2]),
    .dir_rsp_hit(dir_rsp_hit[2]),
    .dir_rsp_block(dir_rsp_block[2]),
    .dir_rsp_error(dir_rsp_error[2]),
    .cfg_valid(slice_cfg_valid[2]),
    .cfg_op(slice_cfg_op[2]),
    .cfg_addr(slice_cfg_addr[2]),
    .cfg_wdata(slice_cfg_wdata[2]),
    .cfg_done(slice_cfg_done[2]),
    .cfg_rdata(slice_cfg_rdata[2]),
    .cfg_pause(slice_cfg_pause[2]),
    .cfg_idle(slice_cfg_idle[2]),
    .cfg_err_valid(slice_err_valid[2]),
    .cfg_err_class(slice_err_class[2]),
    .cfg_err_addr(slice_err_addr[2]),
    .cfg_corrected(slice_corrected[2])
  );

  atu_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .ing_valid(ing3_valid),
    .ing_ready(ing3_ready),
    .ing_hdr(ing3_hdr),
    .ing_sideband(ing3_sideband),
    .egr_valid(egr3_valid),
    .egr_ready(egr3_ready),
    .egr_hdr(egr3_hdr),
    .egr_payload(egr3_payload),
    .dir_req_valid(dir_req_valid[3]),
    .dir_req_index(dir_req_index[3]),
    .dir_rsp_valid(dir_rsp_valid[3]),
    .dir_rsp_hit(dir_rsp_hit[3]),
    .dir_rsp_block(dir_rsp_block[3]),
    .dir_rsp_error(dir_rsp_error[3]),
    .cfg_valid(slice_cfg_valid[3]),
    .cfg_op(slice_cfg_op[3]),
    .cfg_addr(slice_cfg_addr[3]),
    .cfg_wdata(slice_cfg_wdata[3]),
    .cfg_done(slice_cfg_done[3]),
    .cfg_rdata(slice_cfg_rdata[3]),
    .cfg_pause(slice_cfg_pause[3]),
    .cfg_idle(slice_cfg_idle[3]),
    .cfg_err_valid(slice_err_valid[3]),
    .cfg_err_class(slice_err_class[3]),
    .cfg_err_addr(slice_err_addr[3]),
    .cfg_corrected(slice_corrected[3])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[35:32] = 4'd0;

  // egress handshakes, counted at the top
  assign egr_valid = {egr3_valid, egr2_valid, egr1_valid, egr0_valid};
  assign egr_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};
  assign egr_drop = {egr3_payload[21], egr2_payload[21], egr1_payload[21], egr0_payload[21]};

  // configuration bus and events, one register stage next to each slice
  // Read data and drop addresses return on two chains that meet at the register file in the
  // middle of the strip, one from slice 0 to slice 1 and one from slice 3 to slice 2. Only
  // the target of the one open operation passes its data, so either chain is zero when the
  // other one carries it.
  for (genvar s = 0; s < 4; s++) begin : g_stage
    atu_slice_stage #(
      .LOWER_INPUT(s == 1)
    ) u_slice_stage (
      .clk(core_clk),
      .rst(core_reset),
      .test_mode(test_mode),
      .cfg_valid_in(cfg_valid[s]),
      .cfg_op_in(cfg_op),
      .cfg_addr_in(cfg_addr),
      .cfg_wdata_in(cfg_wdata),
      .cfg_pause_in(cfg_pause[s]),
      .cfg_done_out(cfg_done[s]),
      .cfg_idle_out(cfg_idle[s]),
      .read_return_in(s == 1 ? read_return_chain[0] : s == 2 ? read_return_chain[3] : 64'd0),
      .read_return_out(read_return_chain[s]),
      .drop_valid_in(s == 1 ? drop_valid[0] : 1'b0),
      .drop_addr_in(s == 1 ? drop_addr_chain[0] : s == 2 ? drop_addr_chain[3] : 62'd0),
      .drop_addr_out(drop_addr_chain[s]),
      .cfg_valid(slice_cfg_valid[s]),
      .cfg_op(slice_cfg_op[s]),
      .cfg_addr(slice_cfg_addr[s]),
      .cfg_wdata(slice_cfg_wdata[s]),
      .cfg_pause(slice_cfg_pause[s]),
      .cfg_done(slice_cfg_done[s]),
      .cfg_rdata(slice_cfg_rdata[s]),
      .cfg_idle(slice_cfg_idle[s]),
      .cfg_err_valid(slice_err_valid[s]),
      .cfg_err_class(slice_err_class[s]),
      .cfg_err_addr(slice_err_addr[s]),
      .cfg_corrected(slice_corrected[s]),
      .egr_valid(egr_valid[s]),
      .egr_ready(egr_ready[s]),
      .egr_drop(egr_drop[s]),
      .drop_valid(drop_valid[s]),
      .drop_class(drop_class[s]),
      .leaf_corrected(leaf_corrected[s]),
      .piece_out(piece_out[s]),
      .drop_out(drop_out[s])
    );
  end

  // directory
  atu_dir_crossbar u_dir_crossbar (
    .clk(core_clk),
    .rst(core_reset),
    .req_valid(dir_req_valid),
    .req_index(dir_req_index),
    .bank_busy(table_valid),
    .bank_enable(bank_enable),
    .bank_addr(bank_addr),
    .bank_slice(bank_slice),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_slice(bank_rsp_slice),
    .bank_rsp_hit(bank_rsp_hit),
    .bank_rsp_block(bank_rsp_block),
    .bank_rsp_error(bank_rsp_error),
    .rsp_valid(dir_rsp_valid),
    .rsp_hit(dir_rsp_hit),
    .rsp_block(dir_rsp_block),
    .rsp_error(dir_rsp_error)
  );

  // Table read data returns on chains from bank 0 to bank 1 and from bank 3 to bank 2.
  atu_dir_bank u_dir_bank0 (
    .clk(core_clk),
    .rst(core_reset),
    .lookup_enable(bank_enable[0]),
    .lookup_addr(bank_addr[0]),
    .lookup_slice(bank_slice[0]),
    .table_valid(table_valid[0]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done[0]),
    .table_rdata_in(64'd0),
    .table_rdata(table_rdata_chain[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_slice(bank_rsp_slice[0]),
    .rsp_hit(bank_rsp_hit[0]),
    .rsp_block(bank_rsp_block[0]),
    .rsp_error(bank_rsp_error[0]),
    .corrected_event(dir_corrected[0])
  );

  atu_dir_bank u_dir_bank1 (
    .clk(core_clk),
    .rst(core_reset),
    .lookup_enable(bank_enable[1]),
    .lookup_addr(bank_addr[1]),
    .lookup_slice(bank_slice[1]),
    .table_valid(table_valid[1]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done[1]),
    .table_rdata_in(table_rdata_chain[0]),
    .table_rdata(table_rdata_chain[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_slice(bank_rsp_slice[1]),
    .rsp_hit(bank_rsp_hit[1]),
    .rsp_block(bank_rsp_block[1]),
    .rsp_error(bank_rsp_error[1]),
    .corrected_event(dir_corrected[1])
  );

  atu_dir_bank u_dir_bank2 (
    .clk(core_clk),
    .rst(core_reset),
    .lookup_enable(bank_enable[2]),
    .lookup_addr(bank_addr[2]),
    .lookup_slice(bank_slice[2]),
    .table_valid(table_valid[2]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done[2]),
    .table_rdata_in(table_rdata_chain[3]),
    .table_rdata(table_rdata_chain[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_slice(bank_rsp_slice[2]),
    .rsp_hit(bank_rsp_hit[2]),
    .rsp_block(bank_rsp_block[2]),
    .rsp_error(bank_rsp_error[2]),
    .corrected_event(dir_corrected[2])
  );

  atu_dir_bank u_dir_bank3 (
    .clk(core_clk),
    .rst(core_reset),
    .lookup_enable(bank_enable[3]),
    .lookup_addr(bank_addr[3]),
    .lookup_slice(bank_slice[3]),
    .table_valid(table_valid[3]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done[3]),
    .table_rdata_in(64'd0),
    .table_rdata(table_rdata_chain[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_slice(bank_rsp_slice[3]),
    .rsp_hit(bank_rsp_hit[3]),
    .rsp_block(bank_rsp_block[3]),
    .rsp_error(bank_rsp_error[3]),
    .corrected_event(dir_corrected[3])
  );

  // register port
  atu_axi_frontend u_axi_frontend (
    .clk(axi_clk),
    .rst_n(axi_rst_sync_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cmd_request(cmd_request),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_strobe_full(cmd_strobe_full),
    .ready_open(ready_open),
    .core_engaged(core_engaged),
    .core_ack(core_ack),
    .core_cut(core_cut),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .irq_level(irq_level),
    .log_valid(log_valid),
    .uncorrectable(uncorrectable),
    .irq(irq),
    .err_log_valid(err_log_valid),
    .err_uncorrectable(err_uncorrectable)
  );

  atu_regfile u_regfile (
    .clk(core_clk),
    .rst(core_reset),
    .test_mode(test_mode),
    .cmd_request(cmd_request),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_strobe_full(cmd_strobe_full),
    .ready_open(ready_open),
    .core_engaged(core_engaged),
    .core_ack(core_ack),
    .core_cut(core_cut),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(read_return_chain[1] | read_return_chain[2]),
    .pause(cfg_pause),
    .idle(cfg_idle),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata_chain[1] | table_rdata_chain[2]),
    .write_irq_status(write_irq_status),
    .write_irq_enable(write_irq_enable),
    .write_err_info(write_err_info),
    .write_cnt_pieces(write_cnt_pieces),
    .write_cnt_drops(write_cnt_drops),
    .write_cnt_corrected(write_cnt_corrected),
    .write_cnt_drops_port(write_cnt_drops_port),
    .write_data(write_data),
    .irq_status(irq_status),
    .irq_enable(irq_enable),
    .err_info(err_info),
    .err_addr(err_addr),
    .cnt_pieces(cnt_pieces),
    .cnt_drops(cnt_drops),
    .cnt_corrected(cnt_corrected),
    .cnt_drops_port(cnt_drops_port)
  );

  // error log and counters
  atu_error_log u_error_log (
    .clk(core_clk),
    .rst(core_reset),
    .report(drop_valid),
    .report_class(drop_class),
    .report_addr_low(drop_addr_chain[1]),
    .report_addr_high(drop_addr_chain[2]),
    .leaf_fixed(leaf_corrected),
    .dir_fixed(dir_corrected),
    .piece_out(piece_out),
    .drop_out(drop_out),
    .write_irq_status(write_irq_status),
    .write_irq_enable(write_irq_enable),
    .write_err_info(write_err_info),
    .write_cnt_pieces(write_cnt_pieces),
    .write_cnt_drops(write_cnt_drops),
    .write_cnt_corrected(write_cnt_corrected),
    .write_data(write_data),
    .irq_status(irq_status),
    .irq_enable(irq_enable),
    .err_info(err_info),
    .err_addr(err_addr),
    .cnt_pieces(cnt_pieces),
    .cnt_drops(cnt_drops),
    .cnt_corrected(cnt_corrected),
    .irq_level(irq_level),
    .log_valid(log_valid),
    .uncorrectable(uncorrectable)
  );

  // drop counters of each egress port (release 1.3)
  atu_drop_count u_drop_count (
    .clk(core_clk),
    .rst(core_reset),
    .drop_out(drop_out),
    .write_clear(write_cnt_drops_port),
    .count(cnt_drops_port)
  );

endmodule
