// SEC-DED correction from a syndrome and the overall parity of the stored word
module secded_correct #(
  parameter int DATA_WIDTH = 45,
  parameter int HAMMING_BITS = $clog2(DATA_WIDTH + $clog2(DATA_WIDTH) + 1)
) (
  input  logic [DATA_WIDTH-1:0]   data,
  input  logic [HAMMING_BITS-1:0] syndrome,
  input  logic                    parity,
  output logic [DATA_WIDTH-1:0]   corrected_data,
  output logic                    corrected,
  output logic                    uncorrectable
);

  function automatic int position_code(int index);
    int seen;
    seen = 0;
    position_code = 0;
    for (int value = 3; value < 256; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (seen == index) begin
          position_code = value;
        end
        seen++;
      end
    end
  endfunction

  logic [DATA_WIDTH-1:0] flip;
  logic                  names_check_bit;
  logic                  names_data_bit;

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_flip
    localparam logic [HAMMING_BITS-1:0] CODE = HAMMING_BITS'(position_code(i));
    assign flip[i] = parity && (syndrome == CODE);
  end

  // zero or one bit set
  assign names_check_bit = (syndrome & (syndrome - 1'b1)) == '0;
  assign names_data_bit = |flip;

  assign corrected_data = data ^ flip;
  assign corrected = parity && (names_check_bit || names_data_bit);
  assign uncorrectable = parity ? !(names_check_bit || names_data_bit) : (syndrome != '0);

endmodule
