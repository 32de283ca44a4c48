// Egress register and output queue.
// A piece from the rewrite stage goes straight into the egress register when it is free and the
// queue is empty, and into the queue otherwise. egr_ready only opens clock gates here, so it has a
// short path in. The fill level is a registered count that admission uses to keep the queue from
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
  logic [2:0]       count_ready;
  logic [2:0]       count_held;

  assign queued = count != '0;
  assign egress_free = !egress_valid || egr_ready;
  assign egress_load = egress_free && (queued || piece_valid);
  assign pop = egress_free && queued;
  assign push = piece_valid && !(egress_free && !queued);

  // egr_ready has little time left when it reaches the slice, so both next
  // states of the queue are formed ahead of it and it only selects one.
  assign push_ready = piece_valid && queued;
  assign pop_ready = queued;
  assign push_held = piece_valid && (egress_valid || queued);
  assign pop_held = !egress_valid && queued;
  assign count_ready = count + 3'(push_ready) - 3'(pop_ready);
  assign count_held = count + 3'(push_held) - 3'(pop_held);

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
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= egr_ready ? count_ready : count_held;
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

  queue_room : assert property (@(posedge clk) disable iff (rst_q)
    push |-> count < 3'(OUT_QUEUE_DEPTH));

endmodule
