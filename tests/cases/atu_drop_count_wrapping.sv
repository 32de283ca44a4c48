// Release 1.4's wrapping drop counter, kept as the bad case of the saturation run
// Drop counters of the egress ports, one a port (release 1.3).
// Counter p counts the pieces that leave egress port p with DROP = 1, as
// CNT_DROPS counts those of every port. A write clears it, and a drop in the
// clearing cycle is lost. Each count keeps a flag a nibble that says the
// nibble is all ones, so that a drop reaches the upper nibbles through one
// AND gate rather than a carry chain, whose 32 stages missed 900 MHz.
module atu_drop_count (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       drop_out,
  input  logic [3:0]       write_clear,
  output logic [3:0][31:0] count
);

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [7:0][3:0] value;
    logic [7:0]      full;
    logic [7:0]      lower_full;
    logic [7:0]      carry;
    logic [7:0][3:0] value_next;
    logic [7:0]      full_next;

    for (genvar n = 0; n < 8; n++) begin : g_nibble
      if (n == 0) begin : g_first
        assign lower_full[n] = 1'b1;
      end else begin : g_upper
        assign lower_full[n] = &full[n-1:0];
      end
      assign carry[n] = drop_out[p] && lower_full[n];
      assign value_next[n] = value[n] + {3'd0, carry[n]};
      assign full_next[n] = carry[n] ? value[n] == 4'hE : full[n];
    end

    always_ff @(posedge clk) begin
      if (rst || write_clear[p]) begin
        value <= '0;
        full <= 8'd0;
      end else begin
        value <= value_next;
        full <= full_next;
      end
    end

    assign count[p] = value;
  end

endmodule
