// Round-robin arbiter, the requester after the last one granted goes first
module rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // requesters above the last grant, else all of them
  assign after_last = ~(last_grant | (last_grant - 1'b1));
  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;

  // lowest set bit
  assign grant = candidates & (~candidates + 1'b1);

  // Reset to the top requester so that requester 0 is first after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= WIDTH'(1) << (WIDTH - 1);
    end else if (request != '0) begin
      last_grant <= grant;
    end
  end

  grant_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant));
  grant_requested: assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant & ~request) == '0);
  grant_when_requested: assert property (@(posedge clk) disable iff (rst !== 1'b0) (request != '0) |-> (grant != '0));

endmodule
