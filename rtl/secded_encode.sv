// Extended Hamming check bits, overall parity in the top bit
module secded_encode #(
  parameter int DATA_WIDTH = 45,
  parameter int CHECK_WIDTH = $clog2(DATA_WIDTH + $clog2(DATA_WIDTH) + 1) + 1
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam int HAMMING_BITS = CHECK_WIDTH - 1;

  // Data bit i sits at the (i+1)-th position from 3 up that is not a power of two.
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

  function automatic logic [DATA_WIDTH-1:0] column_mask(int check_index);
    for (int i = 0; i < DATA_WIDTH; i++) begin
      column_mask[i] = ((position_code(i) >> check_index) & 1) != 0;
    end
  endfunction

  for (genvar j = 0; j < HAMMING_BITS; j++) begin : g_check
    localparam logic [DATA_WIDTH-1:0] MASK = column_mask(j);
    assign check[j] = ^(data & MASK);
  end

  assign check[HAMMING_BITS] = ^{data, check[HAMMING_BITS-1:0]};

endmodule
