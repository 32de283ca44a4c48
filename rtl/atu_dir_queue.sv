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
  logic [3:0]            fill;
  logic                  empty;
  logic                  store;
  logic                  shift;

  assign empty = fill == 4'd0;

  // The head is always entry 0, so no read multiplexer sits on the path to the banks.
  assign head_valid = !empty || push_valid;
  assign head_index = empty ? push_index : entry[0];

  assign store = push_valid && !(empty && head_granted);
  assign shift = head_granted && !empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 4'd0;
    end else begin
      fill <= fill + {3'd0, store} - {3'd0, shift};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [9:0] next_up;

    if (i < DEPTH - 1) begin : g_inner
      assign next_up = entry[i+1];
    end else begin : g_last
      assign next_up = entry[i];
    end

    always_ff @(posedge clk) begin
      if (shift) begin
        if (store && fill == 4'(i + 1)) begin
          entry[i] <= push_index;
        end else begin
          entry[i] <= next_up;
        end
      end else if (store && fill == 4'(i)) begin
        entry[i] <= push_index;
      end
    end
  end

  // The slice holds at most eight pieces between issue and leaf admission.
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(store && !shift && fill == 4'(DEPTH)));
  fill_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) fill <= 4'(DEPTH));
  grant_needs_head: assert property (@(posedge clk) disable iff (rst !== 1'b0) head_granted |-> head_valid);

endmodule
