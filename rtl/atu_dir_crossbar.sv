// Directory crossbar between the four slices and the four directory banks.
// Each slice feeds its own in-order queue, and the head of every queue asks
// for the bank named by region[1:0]. Each bank grants one head a cycle, round
// robin, unless a table access holds it. Bank responses come back with a fixed
// latency and are steered to the slice that was granted.
module atu_dir_crossbar (
  input  logic            clk,
  input  logic            rst,

  // requests from the slices, registered in the slice
  input  logic [3:0]      req_valid,
  input  logic [3:0][9:0] req_index,

  // lookups to the banks
  input  logic [3:0]      bank_busy,
  output logic [3:0]      bank_enable,
  output logic [3:0][7:0] bank_addr,
  output logic [3:0][1:0] bank_slice,

  // bank responses
  input  logic [3:0]      bank_rsp_valid,
  input  logic [3:0][1:0] bank_rsp_slice,
  input  logic [3:0]      bank_rsp_hit,
  input  logic [3:0][3:0] bank_rsp_block,
  input  logic [3:0]      bank_rsp_error,

  // responses to the slices
  output logic [3:0]      rsp_valid,
  output logic [3:0]      rsp_hit,
  output logic [3:0][3:0] rsp_block,
  output logic [3:0]      rsp_error
);

  logic [3:0]      head_valid;
  logic [3:0][9:0] head_index;
  logic [3:0]      head_granted;
  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;

  // request queues
  for (genvar s = 0; s < 4; s++) begin : g_queue
    atu_dir_queue u_queue (
      .clk(clk),
      .rst(rst),
      .push_valid(req_valid[s]),
      .push_index(req_index[s]),
      .head_valid(head_valid[s]),
      .head_index(head_index[s]),
      .head_granted(head_granted[s])
    );
  end

  // arbitration per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_request
      assign request[b][s] = head_valid[s] && head_index[s][1:0] == 2'(b) && !bank_busy[b];
    end

    rr_arbiter #(
      .WIDTH(4)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(request[b]),
      .grant(grant[b])
    );

    assign bank_enable[b] = grant[b] != 4'd0;

    always_comb begin
      bank_addr[b] = 8'd0;
      bank_slice[b] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        if (grant[b][s]) begin
          bank_addr[b] = bank_addr[b] | head_index[s][9:2];
          bank_slice[b] = bank_slice[b] | 2'(s);
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_granted
    assign head_granted[s] = grant[0][s] || grant[1][s] || grant[2][s] || grant[3][s];
  end

  // response steering
  always_comb begin
    rsp_valid = '0;
    rsp_hit = '0;
    rsp_block = '0;
    rsp_error = '0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_rsp_valid[b] && bank_rsp_slice[b] == 2'(s)) begin
          rsp_valid[s] = 1'b1;
          rsp_hit[s] = rsp_hit[s] | bank_rsp_hit[b];
          rsp_block[s] = rsp_block[s] | bank_rsp_block[b];
          rsp_error[s] = rsp_error[s] | bank_rsp_error[b];
        end
      end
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

  // A slice has one head, so it is granted by one bank at most and gets one response a cycle.
  for (genvar s = 0; s < 4; s++) begin : g_check
    one_grant_per_slice: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      $onehot0({grant[0][s], grant[1][s], grant[2][s], grant[3][s]}));
    one_response_per_slice: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      $onehot0({bank_rsp_valid[0] && bank_rsp_slice[0] == 2'(s),
                bank_rsp_valid[1] && bank_rsp_slice[1] == 2'(s),
                bank_rsp_valid[2] && bank_rsp_slice[2] == 2'(s),
                bank_rsp_valid[3] && bank_rsp_slice[3] == 2'(s)}));
  end

  for (genvar b = 0; b < 4; b++) begin : g_busy_check
    busy_bank_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) bank_busy[b] |-> !bank_enable[b]);
  end

endmodule
