// Window registers and the match stage.
// Every window compares the piece's granule with its base and limit, checks the sideband tag under
// its mask and forms the sum S = granule - base + offset, all in parallel. Hits, the low 12 bits of
// each sum and whether the sum reaches 4096 are registered for the select stage. A window's fields sit behind their own clock gate and change
// only when the commit engine writes them, at a time when no piece is between match and select.
module atu_window_match
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_q,
  input  logic test_mode,

  input  logic                    match_valid,
  input  logic [2:0]              match_context,
  input  logic [GRANULE_BITS-1:0] match_granule,
  input  logic [15:0]             match_sideband,
  input  logic                    match_lookup,

  input  logic                        window_write,
  input  logic [WINDOW_BITS-1:0]        window_index,
  input  logic [WINDOW_WORD_BITS-1:0] window_data,
  input  logic [WINDOW_BITS-1:0]        probe_index,
  output logic [WINDOW_WORD_BITS-1:0] probe_window,

  output logic                    select_valid,
  output logic [2:0]              select_context,
  output logic                    select_lookup,
  output logic [NUM_WINDOWS-1:0]  select_hit,
  output logic [NUM_WINDOWS-1:0]  select_too_far,
  output logic [11:0]             select_sum [NUM_WINDOWS],
  output logic [DOMAIN_BITS-1:0]  window_domain [NUM_WINDOWS]
);

  localparam int BASE_LSB = 0;
  localparam int LIMIT_LSB = GRANULE_BITS;
  localparam int TAG_LSB = 2 * GRANULE_BITS;
  localparam int MASK_LSB = TAG_LSB + 16;
  localparam int DOMAIN_LSB = MASK_LSB + 16;
  localparam int OFFSET_LSB = DOMAIN_LSB + DOMAIN_BITS;
  localparam int ENABLE_BIT = OFFSET_LSB + WINDOW_OFFSET_BITS;

  logic [GRANULE_BITS-1:0]       base [NUM_WINDOWS];
  logic [GRANULE_BITS-1:0]       limit [NUM_WINDOWS];
  logic [15:0]                   tag [NUM_WINDOWS];
  logic [15:0]                   mask [NUM_WINDOWS];
  logic [DOMAIN_BITS-1:0]        domain [NUM_WINDOWS];
  logic [WINDOW_OFFSET_BITS-1:0] offset [NUM_WINDOWS];
  logic [NUM_WINDOWS-1:0]        enable;
  logic [NUM_WINDOWS-1:0]        hit;
  logic [NUM_WINDOWS-1:0]        too_far;
  logic [11:0]                   sum [NUM_WINDOWS];

  for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
    logic window_clk;
    logic [ENABLE_BIT-1:0] fields;
    logic [GRANULE_BITS-13:0] base_high_next;
    logic [12:0] low_offset;
    logic [13:0] low_sum;
    logic high_same;
    logic high_next;
    logic below_base;
    logic above_limit;
    logic tag_match;

    // Window fields
    clock_gate u_gate (
      .clk(clk),
      .enable(window_write && window_index == w),
      .test_mode(test_mode),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      fields <= window_data[ENABLE_BIT-1:0];
    end

    assign base[w] = fields[BASE_LSB +: GRANULE_BITS];
    assign limit[w] = fields[LIMIT_LSB +: GRANULE_BITS];
    assign tag[w] = fields[TAG_LSB +: 16];
    assign mask[w] = fields[MASK_LSB +: 16];
    assign domain[w] = fields[DOMAIN_LSB +: DOMAIN_BITS];
    assign offset[w] = fields[OFFSET_LSB +: WINDOW_OFFSET_BITS];

    // The enable is the only window field with a reset, so it stays on the free clock.
    always_ff @(posedge clk) begin
      if (rst_q) begin
        enable[w] <= 1'b0;
      end else if (window_write && window_index == w) begin
        enable[w] <= window_data[ENABLE_BIT];
      end
    end

    // Match
    assign below_base = match_granule < base[w];
    assign above_limit = match_granule > limit[w];
    assign tag_match = ((match_sideband ^ tag[w]) & mask[w]) == '0;
    assign hit[w] = enable[w] && !below_base && !above_limit && tag_match;

    // Offset sum
    // A 42-bit subtract followed by the 12-bit offset add is too slow, so the
    // granule is split at bit 12. S = (high difference) x 4096 + low_sum, where
    // low_sum adds the granule's low bits to the window's own OFFSET - BASE[11:0].
    // For a piece inside the window the high difference is 0, 1 or more.
    assign base_high_next = base[w][GRANULE_BITS-1:12] + 1'b1;
    assign low_offset = {1'b0, offset[w]} - {1'b0, base[w][11:0]};
    assign low_sum = {2'b00, match_granule[11:0]} + {low_offset[12], low_offset};
    assign high_same = match_granule[GRANULE_BITS-1:12] == base[w][GRANULE_BITS-1:12];
    assign high_next = match_granule[GRANULE_BITS-1:12] == base_high_next;
    assign sum[w] = low_sum[11:0];

    // A sum of 4096 or more is judged on the winner only, so it does not take part in the hit.
    always_comb begin
      if (high_same) begin
        too_far[w] = !low_sum[13] && low_sum[12];
      end else if (high_next) begin
        too_far[w] = !low_sum[13];
      end else begin
        too_far[w] = 1'b1;
      end
    end
    assign window_domain[w] = domain[w];
  end

  // Probe for window reads and the commit scan
  always_comb begin
    probe_window = '0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (probe_index == WINDOW_BITS'(w)) begin
        probe_window = {enable[w], offset[w], domain[w], mask[w], tag[w], limit[w], base[w]};
      end
    end
  end

  // Select stage register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      select_context <= match_context;
      select_lookup <= match_lookup;
      select_hit <= hit;
      select_too_far <= too_far;
      select_sum <= sum;
    end
  end

endmodule
