// Size order of the windows and the select stage.
// order holds, for every pair i < j, whether window i beats window j (is smaller, or as large with the
// lower index). The winner is the hit that beats every other hit, and it gives the domain and the
// sum S of the piece. A winner whose sum reaches 4096 makes the piece a miss. The directory request
// {domain, S[11:6]} leaves from flops.
module atu_window_select
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_q,

  input  logic                   select_valid,
  input  logic [2:0]             select_context,
  input  logic                   select_lookup,
  input  logic [NUM_WINDOWS-1:0] select_hit,
  input  logic [NUM_WINDOWS-1:0] select_too_far,
  input  logic [11:0]            select_sum [NUM_WINDOWS],
  input  logic [DOMAIN_BITS-1:0] window_domain [NUM_WINDOWS],

  input  logic                   order_write,
  input  logic [WINDOW_BITS-1:0] order_index,
  input  logic [NUM_WINDOWS-1:0] order_beats,

  output logic                   dir_req_valid,
  output logic [9:0]             dir_req_index,

  output logic                   selected_valid,
  output logic [2:0]             selected_context,
  output logic                   selected_lookup,
  output logic [5:0]             selected_granule
);

  wire  [NUM_WINDOWS-1:0] order [NUM_WINDOWS];
  logic [NUM_WINDOWS-1:0] winner;
  logic                   found;
  logic                   usable;
  logic [DOMAIN_BITS-1:0] winner_domain;
  logic [11:0]            winner_sum;

  // Order, upper triangle stored
  for (genvar i = 0; i < NUM_WINDOWS; i++) begin : g_row
    for (genvar j = 0; j < NUM_WINDOWS; j++) begin : g_column
      if (i < j) begin : g_stored
        logic beats;

        always_ff @(posedge clk) begin
          if (rst_q) begin
            beats <= 1'b1;
          end else if (order_write && order_index == i) begin
            beats <= order_beats[j];
          end else if (order_write && order_index == j) begin
            beats <= !order_beats[i];
          end
        end

        assign order[i][j] = beats;
      end else if (i > j) begin : g_mirrored
        assign order[i][j] = !order[j][i];
      end else begin : g_diagonal
        assign order[i][j] = 1'b1;
      end
    end
  end

  // Winner
  always_comb begin
    for (int i = 0; i < NUM_WINDOWS; i++) begin
      winner[i] = select_hit[i] && ((~select_hit | order[i]) == '1);
    end
  end

  assign found = select_hit != '0;
  assign usable = found && (winner & select_too_far) == '0;

  always_comb begin
    winner_domain = '0;
    winner_sum = '0;
    for (int i = 0; i < NUM_WINDOWS; i++) begin
      winner_domain = winner_domain | ({DOMAIN_BITS{winner[i]}} & window_domain[i]);
      winner_sum = winner_sum | ({12{winner[i]}} & select_sum[i]);
    end
  end

  // Directory request and select result
  always_ff @(posedge clk) begin
    if (rst_q) begin
      dir_req_valid <= 1'b0;
      selected_valid <= 1'b0;
    end else begin
      dir_req_valid <= select_valid && select_lookup && usable;
      selected_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      dir_req_index <= {winner_domain, winner_sum[11:6]};
      selected_context <= select_context;
      selected_lookup <= select_lookup && usable;
      selected_granule <= winner_sum[5:0];
    end
  end

endmodule
