// Directory request queue of one slice, with a bypass for an empty queue
module atu_dir_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       push_valid,
  input  logic [9:0] push_index,
  output logic       head_valid,
  output logic [9:0] head_index,
  input  logic       head_granted
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][9:0] entry;
  logic [DEPTH-1:0][9:0] shifted;
  logic [DEPTH-1:0][9:0] held;
  logic [3:0]            fill;
  logic [3:0]            fill_shifted;
  logic [3:0]            fill_held;
  logic                  empty;
  logic                  occupied;
  logic                  store;
  logic                  shift;

  // A flop of its own, so the bypass select is not decoded from the fill count
  assign empty = !occupied;

  // The head is always entry 0, so no read multiplexer sits on the path to the banks.
  assign head_valid = !empty || push_valid;
  assign head_index = empty ? push_index : entry[0];

  assign store = push_valid && !(empty && head_granted);
  assign shift = head_granted && !empty;

  // Both next states are ready before the grant, which only picks one of them.
  assign fill_shifted = fill - 4'd1 + {3'd0, push_valid};
  assign fill_held = fill + {3'd0, push_valid};

  for (genvar i = 0; i < DEPTH; i++) begin : g_next
    if (i < DEPTH - 1) begin : g_inner
      assign shifted[i] = (push_valid && fill == 4'(i + 1)) ? push_index : entry[i+1];
    end else begin : g_last
      assign shifted[i] = entry[i];
    end
    assign held[i] = (push_valid && fill == 4'(i)) ? push_index : entry[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 4'd0;
      occupied <= 1'b0;
    end else if (shift) begin
      fill <= fill_shifted;
      occupied <= fill_shifted != 4'd0;
    end else if (store) begin
      fill <= fill_held;
      occupied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    entry <= shift ? shifted : held;
  end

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

  // The slice holds at most eight pieces between issue and leaf admission.
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(store && !shift && fill == 4'(DEPTH)));
  fill_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) fill <= 4'(DEPTH));
  empty_matches_fill: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) empty == (fill == 4'd0));
  grant_needs_head: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) head_granted |-> head_valid);

endmodule
