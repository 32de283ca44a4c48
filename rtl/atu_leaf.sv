// Leaf banks and the leaf ECC stage.
// Entry {block, granule} lives in bank granule[1:0] at {block, granule[5:2]}. A table access from the
// configuration bus takes its bank for one cycle, and admission keeps lookups off that bank. The
// macro does not hold its output, so the read word is captured with its syndrome in the next cycle.
module atu_leaf
  import atu_pkg::*;
(
  input  logic clk,
  input  logic test_mode,

  input  logic       leaf_request,
  input  logic [1:0] leaf_bank,
  input  logic [7:0] leaf_address,

  input  logic        table_access,
  input  logic        table_write,
  input  logic [9:0]  table_entry,
  input  logic [63:0] table_wdata,
  output logic [3:0]  bank_busy,
  input  logic [1:0]  table_read_bank,
  output logic [63:0] table_read_data,

  input  logic       stage8_valid,
  input  logic       stage8_leaf_read,
  input  logic [1:0] stage8_bank,

  output logic [LEAF_DATA_BITS-1:0]    stage9_leaf_data,
  output logic [LEAF_CHECK_BITS-2:0]   stage9_syndrome,
  output logic                         stage9_parity
);

  logic [63:0] read_data [4];

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       table_here;
    logic       lookup_here;

    assign table_here = table_access && table_entry[1:0] == b;
    assign lookup_here = leaf_request && leaf_bank == b;
    assign bank_busy[b] = table_here;

    sram_256x64 u_leaf (
      .clk(clk),
      .enable(table_here || lookup_here),
      .write(table_here && table_write),
      .addr(table_here ? {table_entry[9:6], table_entry[5:2]} : leaf_address),
      .wdata(table_wdata),
      .rdata(read_data[b])
    );
  end

  assign table_read_data = read_data[table_read_bank];

  // Leaf ECC
  logic [63:0]                word;
  logic [LEAF_CHECK_BITS-1:0] expected;
  logic [LEAF_CHECK_BITS-2:0] syndrome;
  logic                       capture;
  logic                       capture_clk;

  assign word = read_data[stage8_bank];

  secded_encode #(
    .DATA_WIDTH(LEAF_DATA_BITS),
    .CHECK_WIDTH(LEAF_CHECK_BITS)
  ) u_check (
    .data(word[LEAF_DATA_BITS-1:0]),
    .check(expected)
  );

  assign syndrome = word[LEAF_DATA_BITS +: LEAF_CHECK_BITS-1] ^ expected[LEAF_CHECK_BITS-2:0];
  assign capture = stage8_valid && stage8_leaf_read;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    stage9_leaf_data <= word[LEAF_DATA_BITS-1:0];
    stage9_syndrome <= syndrome;
    stage9_parity <= expected[LEAF_CHECK_BITS-1] ^ word[LEAF_DATA_BITS + LEAF_CHECK_BITS - 1] ^ (^syndrome);
  end

endmodule
