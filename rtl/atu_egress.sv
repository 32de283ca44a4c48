// Egress register and output queue.
// A piece from the rewrite stage goes straight into the egress register when it is free and the
// queue is empty, and into the queue otherwise. egr_ready only opens clock gates here, so it has a
// short path in. The fill level is a registered thermometer code that admission uses to keep the queue from
// overflowing.
module atu_egress
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_q,
  input  logic test_mode,

  input  logic                      piece_valid,
  input  logic [PAYLOAD_BITS+127:0] piece,

  input  logic          egr_ready,
  output logic          egress_valid,
  output logic [127:0]  egr_hdr,
  output logic [23:0]   egr_payload,

  output logic [2:0]    fill
);

  localparam int WIDTH = PAYLOAD_BITS + 128;

  logic [WIDTH-1:0] slot [OUT_QUEUE_DEPTH];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic [OUT_QUEUE_DEPTH-1:0] level;
  logic [OUT_QUEUE_DEPTH-1:0] level_ready;
  logic [OUT_QUEUE_DEPTH-1:0] level_held;
  logic             queued;
  logic             egress_free;
  logic             egress_load;
  logic             push;
  logic             pop;
  logic             egress_clk;
  logic             push_ready;
  logic             pop_ready;
  logic             push_held;
  logic             pop_held;

  assign queued = level[0];
  assign egress_free = !egress_valid || egr_ready;
  assign egress_load = egress_free && (queued || piece_valid);
  assign pop = egress_free && queued;
  assign push = piece_valid && !(egress_free && !queued);

  // egr_ready has little time left when it reaches the slice, so the fill is
  // kept as a thermometer code (level[i] is set while more than i pieces are
  // queued), both next codes are formed ahead of egr_ready, and it only
  // selects one of them bit by bit.
  assign push_ready = piece_valid && queued;
  assign pop_ready = queued;
  assign push_held = piece_valid && (egress_valid || queued);
  assign pop_held = !egress_valid && queued;

  always_comb begin
    level_ready = level;
    level_held = level;
    if (push_ready && !pop_ready) begin
      level_ready = {level[OUT_QUEUE_DEPTH-2:0], 1'b1};
    end else if (pop_ready && !push_ready) begin
      level_ready = {1'b0, level[OUT_QUEUE_DEPTH-1:1]};
    end
    if (push_held && !pop_held) begin
      level_held = {level[OUT_QUEUE_DEPTH-2:0], 1'b1};
    end else if (pop_held && !push_held) begin
      level_held = {1'b0, level[OUT_QUEUE_DEPTH-1:1]};
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < OUT_QUEUE_DEPTH; i++) begin
      count = count + 3'(level[i]);
    end
  end

  // Queue
  for (genvar k = 0; k < OUT_QUEUE_DEPTH; k++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && tail == k),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= piece;
    end

    assign slot[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head <= '0;
      tail <= '0;
      level <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      level <= egr_ready ? level_ready : level_held;
    end
  end

  // Egress register
  clock_gate u_egress_gate (
    .clk(clk),
    .enable(egress_load),
    .test_mode(test_mode),
    .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    {egr_payload, egr_hdr} <= queued ? slot[head] : piece;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      egress_valid <= 1'b0;
    end else if (egress_free) begin
      egress_valid <= queued || piece_valid;
    end
  end

  assign fill = 3'(egress_valid) + count;

  // Assertions count only after a reset held for two cycles, since a random start is no state of
  // the design and may show a reset for one cycle.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= rst_q;
    if (rst_q && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  queue_room : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    push |-> count < 3'(OUT_QUEUE_DEPTH));

endmodule
