// SEC-DED check and correction of one stored word, in one cycle
module secded_decode #(
  parameter int DATA_WIDTH = 45,
  parameter int CHECK_WIDTH = $clog2(DATA_WIDTH + $clog2(DATA_WIDTH) + 1) + 1
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [DATA_WIDTH-1:0]  corrected_data,
  output logic                   corrected,
  output logic                   uncorrectable
);

  localparam int HAMMING_BITS = CHECK_WIDTH - 1;

  logic [CHECK_WIDTH-1:0]  expected;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;

  secded_encode #(
    .DATA_WIDTH(DATA_WIDTH),
    .CHECK_WIDTH(CHECK_WIDTH)
  ) u_encode (
    .data(data),
    .check(expected)
  );

  assign syndrome = check[HAMMING_BITS-1:0] ^ expected[HAMMING_BITS-1:0];
  // Reuses the encoder's data parity, so p = ^{data, check} costs no second tree.
  assign parity = expected[HAMMING_BITS] ^ check[HAMMING_BITS] ^ (^syndrome);

  secded_correct #(
    .DATA_WIDTH(DATA_WIDTH),
    .HAMMING_BITS(HAMMING_BITS)
  ) u_correct (
    .data(data),
    .syndrome(syndrome),
    .parity(parity),
    .corrected_data(corrected_data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

endmodule
