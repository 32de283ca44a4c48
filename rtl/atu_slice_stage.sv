// Registers between the top and one slice, placed next to the slice
module atu_slice_stage
  import atu_pkg::*;
#(
  // the drop chain's input comes from a lower slice and goes first
  parameter bit LOWER_INPUT = 1'b0
)
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  // configuration bus from the register file
  input  logic                        cfg_valid_in,
  input  logic [1:0]                  cfg_op_in,
  input  logic [9:0]                  cfg_addr_in,
  input  logic [WINDOW_WORD_BITS-1:0] cfg_wdata_in,
  input  logic                        cfg_pause_in,
  output logic                        cfg_done_out,
  output logic                        cfg_idle_out,

  // read data and drop addresses, chained towards the register file
  input  logic [63:0]                 read_return_in,
  output logic [63:0]                 read_return_out,
  input  logic                        drop_valid_in,
  input  logic [61:0]                 drop_addr_in,
  output logic [61:0]                 drop_addr_out,

  // configuration bus to the slice
  output logic                        cfg_valid,
  output logic [1:0]                  cfg_op,
  output logic [9:0]                  cfg_addr,
  output logic [WINDOW_WORD_BITS-1:0] cfg_wdata,
  output logic                        cfg_pause,
  input  logic                        cfg_done,
  input  logic [63:0]                 cfg_rdata,
  input  logic                        cfg_idle,

  // events of the slice and its egress port
  input  logic                        cfg_err_valid,
  input  logic [2:0]                  cfg_err_class,
  input  logic [61:0]                 cfg_err_addr,
  input  logic                        cfg_corrected,
  input  logic                        egr_valid,
  input  logic                        egr_ready,
  input  logic                        egr_drop,
  output logic                        drop_valid,
  output logic [2:0]                  drop_class,
  output logic                        leaf_corrected,
  output logic                        piece_out,
  output logic                        drop_out
);

  logic command_clk;
  logic result_clk;
  logic report_clk;
  logic outstanding;
  logic handshake_valid;
  logic handshake_ready;
  logic handshake_drop;
  logic [63:0] result;
  logic [61:0] drop_addr;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_done_out <= 1'b0;
      cfg_pause <= 1'b0;
      outstanding <= 1'b0;
      drop_valid <= 1'b0;
      leaf_corrected <= 1'b0;
      handshake_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid_in;
      cfg_done_out <= cfg_done;
      cfg_pause <= cfg_pause_in;
      drop_valid <= cfg_err_valid;
      leaf_corrected <= cfg_corrected;
      handshake_valid <= egr_valid;
      if (cfg_valid_in) begin
        outstanding <= 1'b1;
      end else if (cfg_done) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_idle_out <= cfg_idle;
    handshake_ready <= egr_ready;
    handshake_drop <= egr_drop;
  end

  // The egress handshake is taken apart into flops because egr_ready
  // arrives late at the port.
  assign piece_out = handshake_valid && handshake_ready;
  assign drop_out = piece_out && handshake_drop;

  // command, loaded only with an operation
  clock_gate u_command_gate (
    .clk(clk),
    .enable(cfg_valid_in),
    .test_mode(test_mode),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_op <= cfg_op_in;
    cfg_addr <= cfg_addr_in;
    cfg_wdata <= cfg_wdata_in;
  end

  // result, loaded only with a done pulse
  clock_gate u_result_gate (
    .clk(clk),
    .enable(cfg_done),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= cfg_rdata;
  end

  // drop report, loaded only with a report
  clock_gate u_report_gate (
    .clk(clk),
    .enable(cfg_err_valid),
    .test_mode(test_mode),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    drop_class <= cfg_err_class;
    drop_addr <= cfg_err_addr;
  end

  // Return chains
  // Only the stage of the operation's target raises cfg_done_out, in the cycle in which the
  // register file samples the chain, so its result passes and every other stage passes its input
  // on. Of two drop reports in one cycle the lower slice's address passes, because the error log
  // keeps the lowest reporting slice.
  assign read_return_out = cfg_done_out ? result : read_return_in;
  assign drop_addr_out = (drop_valid && !(LOWER_INPUT && drop_valid_in)) ? drop_addr : drop_addr_in;

  // Assertions count only after a reset held for two cycles, since a random start is no state of
  // the design and may show a reset for one cycle.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  one_operation: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) cfg_valid_in |-> !outstanding);
  done_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) cfg_done |-> outstanding);

endmodule
