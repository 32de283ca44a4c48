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

  // Registered reset
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= !core_rst_n;
  end

  // Ingress and splitter
  logic                    ready_next;
  logic                    ready_q;
  logic                    holds_header;
  logic                    credit_available;
  logic                    commit_pause;
  logic [2:0]              context_index;
  logic                    issue;
  logic [CONTEXT_BITS-1:0] context_data;
  logic                    match_valid;
  logic [2:0]              match_context;
  logic [GRANULE_BITS-1:0] match_granule;
  logic [15:0]             match_sideband;
  logic                    match_lookup;

  always_ff @(posedge core_clk) begin
    ready_q <= ready_next && !cfg_pause;
  end

  assign ing_ready = ready_q && !rst_q;

  atu_splitter u_splitter (
    .clk(core_clk),
    .rst_q(rst_q),
    .test_mode(test_mode),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_hdr(ing_hdr),
    .ing_sideband(ing_sideband),
    .ready_next(ready_next),
    .holds_header(holds_header),
    .credit_available(credit_available),
    .commit_pause(commit_pause),
    .context_index(context_index),
    .issue(issue),
    .context_data(context_data),
    .match_valid(match_valid),
    .match_context(match_context),
    .match_granule(match_granule),
    .match_sideband(match_sideband),
    .match_lookup(match_lookup)
  );

  // Window match and select
  logic                        window_write;
  logic [WINDOW_BITS-1:0]      window_index;
  logic [WINDOW_WORD_BITS-1:0] window_data;
  logic [WINDOW_BITS-1:0]      probe_index;
  logic [WINDOW_WORD_BITS-1:0] probe_window;
  logic                        select_valid;
  logic [2:0]                  select_context;
  logic                        select_lookup;
  logic [NUM_WINDOWS-1:0]      select_hit;
  logic [NUM_WINDOWS-1:0]      select_too_far;
  logic [11:0]                 select_sum [NUM_WINDOWS];
  logic [DOMAIN_BITS-1:0]      window_domain [NUM_WINDOWS];
  logic                        order_write;
  logic [NUM_WINDOWS-1:0]      order_beats;
  logic                        selected_valid;
  logic [2:0]                  selected_context;
  logic                        selected_lookup;
  logic [5:0]                  selected_granule;

  atu_window_match u_match (
    .clk(core_clk),
    .rst_q(rst_q),
    .test_mode(test_mode),
    .match_valid(match_valid),
    .match_context(match_context),
    .match_granule(match_granule),
    .match_sideband(match_sideband),
    .match_lookup(match_lookup),
    .window_write(window_write),
    .window_index(window_index),
    .window_data(window_data),
    .probe_index(probe_index),
    .probe_window(probe_window),
    .select_valid(select_valid),
    .select_context(select_context),
    .select_lookup(select_lookup),
    .select_hit(select_hit),
    .select_too_far(select_too_far),
    .select_sum(select_sum),
    .window_domain(window_domain)
  );

  atu_window_select u_select (
    .clk(core_clk),
    .rst_q(rst_q),
    .select_valid(select_valid),
    .select_context(select_context),
    .select_lookup(select_lookup),
    .select_hit(select_hit),
    .select_too_far(select_too_far),
    .select_sum(select_sum),
    .window_domain(window_domain),
    .order_write(order_write),
    .order_index(window_index),
    .order_beats(order_beats),
    .dir_req_valid(dir_req_valid),
    .dir_req_index(dir_req_index),
    .selected_valid(selected_valid),
    .selected_context(selected_context),
    .selected_lookup(selected_lookup),
    .selected_granule(selected_granule)
  );

  // Context and admission
  logic                    context_empty;
  logic [2:0]              output_fill;
  logic                    stage9_valid;
  logic [3:0]              bank_busy;
  logic                    leaf_request;
  logic [1:0]              leaf_bank;
  logic [7:0]              leaf_address;
  logic                    stage8_valid;
  logic [CONTEXT_BITS-1:0] stage8_context;
  logic                    stage8_lookup;
  logic                    stage8_dir_hit;
  logic                    stage8_dir_error;
  logic                    stage8_leaf_read;
  logic [1:0]              stage8_bank;

  atu_context u_context (
    .clk(core_clk),
    .rst_q(rst_q),
    .test_mode(test_mode),
    .issue(issue),
    .context_data(context_data),
    .context_index(context_index),
    .credit_available(credit_available),
    .empty(context_empty),
    .selected_valid(selected_valid),
    .selected_context(selected_context),
    .selected_lookup(selected_lookup),
    .selected_granule(selected_granule),
    .dir_rsp_valid(dir_rsp_valid),
    .dir_rsp_hit(dir_rsp_hit),
    .dir_rsp_block(dir_rsp_block),
    .dir_rsp_error(dir_rsp_error),
    .output_fill(output_fill),
    .stage9_valid(stage9_valid),
    .bank_busy(bank_busy),
    .leaf_request(leaf_request),
    .leaf_bank(leaf_bank),
    .leaf_address(leaf_address),
    .stage8_valid(stage8_valid),
    .stage8_context(stage8_context),
    .stage8_lookup(stage8_lookup),
    .stage8_dir_hit(stage8_dir_hit),
    .stage8_dir_error(stage8_dir_error),
    .stage8_leaf_read(stage8_leaf_read),
    .stage8_bank(stage8_bank)
  );

  // Leaf banks
  logic                       table_access;
  logic                       table_write;
  logic [9:0]                 table_entry;
  logic [63:0]                table_wdata;
  logic [1:0]                 table_read_bank;
  logic [63:0]                table_read_data;
  logic [LEAF_DATA_BITS-1:0]  stage9_leaf_data;
  logic [LEAF_CHECK_BITS-2:0] stage9_syndrome;
  logic                       stage9_parity;

  atu_leaf u_leaf (
    .clk(core_clk),
    .test_mode(test_mode),
    .leaf_request(leaf_request),
    .leaf_bank(leaf_bank),
    .leaf_address(leaf_address),
    .table_access(table_access),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_wdata(table_wdata),
    .bank_busy(bank_busy),
    .table_read_bank(table_read_bank),
    .table_read_data(table_read_data),
    .stage8_valid(stage8_valid),
    .stage8_leaf_read(stage8_leaf_read),
    .stage8_bank(stage8_bank),
    .stage9_leaf_data(stage9_leaf_data),
    .stage9_syndrome(stage9_syndrome),
    .stage9_parity(stage9_parity)
  );

  // Rewrite and egress
  logic [PAYLOAD_BITS+127:0] piece;
  logic                      egress_valid;

  atu_rewrite u_rewrite (
    .clk(core_clk),
    .rst_q(rst_q),
    .stage8_valid(stage8_valid),
    .stage8_context(stage8_context),
    .stage8_lookup(stage8_lookup),
    .stage8_dir_hit(stage8_dir_hit),
    .stage8_dir_error(stage8_dir_error),
    .stage8_leaf_read(stage8_leaf_read),
    .stage9_leaf_data(stage9_leaf_data),
    .stage9_syndrome(stage9_syndrome),
    .stage9_parity(stage9_parity),
    .stage9_valid(stage9_valid),
    .piece(piece),
    .err_valid(cfg_err_valid),
    .err_class(cfg_err_class),
    .err_address(cfg_err_addr),
    .corrected(cfg_corrected)
  );

  atu_egress u_egress (
    .clk(core_clk),
    .rst_q(rst_q),
    .test_mode(test_mode),
    .piece_valid(stage9_valid),
    .piece(piece),
    .egr_ready(egr_ready),
    .egress_valid(egress_valid),
    .egr_hdr(egr_hdr),
    .egr_payload(egr_payload),
    .fill(output_fill)
  );

  assign egr_valid = egress_valid && !rst_q;

  // Configuration
  atu_config u_config (
    .clk(core_clk),
    .rst_q(rst_q),
    .test_mode(test_mode),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .window_write(window_write),
    .window_index(window_index),
    .window_data(window_data),
    .probe_index(probe_index),
    .probe_window(probe_window),
    .order_write(order_write),
    .order_beats(order_beats),
    .commit_pause(commit_pause),
    .match_valid(match_valid),
    .table_access(table_access),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_wdata(table_wdata),
    .table_read_bank(table_read_bank),
    .table_read_data(table_read_data)
  );

  // Idle status
  always_ff @(posedge core_clk) begin
    cfg_idle <= !holds_header && context_empty && !stage8_valid && !stage9_valid
             && output_fill == '0 && !(ing_valid && ing_ready);
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
