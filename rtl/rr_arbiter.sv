// Round-robin arbiter, the requester after the last one granted goes first
module rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // lowest requester above the last grant, else the lowest of all
  assign masked = request & after_last;
  assign masked_grant = masked & (~masked + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  // The mask of requesters above the last grant is kept in flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (request != '0) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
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

  grant_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(grant));
  grant_requested: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (grant & ~request) == '0);
  grant_when_requested: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (request != '0) |-> (grant != '0));

endmodule
