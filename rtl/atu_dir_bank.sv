// One directory bank: a 256x64 macro shared by lookups and table accesses.
// A table access from the register file takes the macro for its cycle, and
// the crossbar grants no lookup then. Read data is registered the cycle after
// the access, because the macro does not hold it, and lookups are checked and
// corrected from that register on their way back to the slice.
module atu_dir_bank (
  input  logic        clk,
  input  logic        rst,

  // lookup granted by the crossbar
  input  logic        lookup_enable,
  input  logic [7:0]  lookup_addr,
  input  logic [1:0]  lookup_slice,

  // table access from the register file
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic        table_done,

  // table read data, chained towards the register file
  input  logic [63:0] table_rdata_in,
  output logic [63:0] table_rdata,

  // checked response of the requesting slice
  output logic        rsp_valid,
  output logic [1:0]  rsp_slice,
  output logic        rsp_hit,
  output logic [3:0]  rsp_block,
  output logic        rsp_error,
  output logic        corrected_event
);

  import atu_pkg::DIR_DATA_BITS;
  import atu_pkg::DIR_CHECK_BITS;

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_rdata;
  logic [63:0] read_data;

  logic        lookup_issued;
  logic [1:0]  lookup_issued_slice;
  logic        table_issued;
  logic        lookup_read;
  logic [1:0]  lookup_read_slice;
  logic        table_read;

  logic [DIR_DATA_BITS-1:0] corrected_data;
  logic                     corrected;
  logic                     uncorrectable;
  logic [4:0]               field;

  // macro access
  assign macro_enable = lookup_enable || table_valid;
  assign macro_write = table_valid && table_write;
  assign macro_addr = table_valid ? table_addr : lookup_addr;

  sram_256x64 u_sram (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .addr(macro_addr),
    .wdata(table_wdata),
    .rdata(macro_rdata)
  );

  // access and read stages
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_issued <= 1'b0;
      table_issued <= 1'b0;
      lookup_read <= 1'b0;
      table_read <= 1'b0;
    end else begin
      lookup_issued <= lookup_enable && !table_valid;
      table_issued <= table_valid;
      lookup_read <= lookup_issued;
      table_read <= table_issued;
    end
  end

  always_ff @(posedge clk) begin
    lookup_issued_slice <= lookup_slice;
    lookup_read_slice <= lookup_issued_slice;
    read_data <= macro_rdata;
  end

  // table result
  // Only the bank that the register file waits on raises table_done, so its data replaces the
  // chain's input for that cycle.
  assign table_done = table_read;
  assign table_rdata = table_read ? read_data : table_rdata_in;

  // check and correction
  secded_decode #(
    .DATA_WIDTH(DIR_DATA_BITS),
    .CHECK_WIDTH(DIR_CHECK_BITS)
  ) u_decode (
    .data(read_data[DIR_DATA_BITS-1:0]),
    .check(read_data[DIR_DATA_BITS +: DIR_CHECK_BITS]),
    .corrected_data(corrected_data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  always_comb begin
    case (lookup_read_slice)
      2'd0: field = corrected_data[4:0];
      2'd1: field = corrected_data[9:5];
      2'd2: field = corrected_data[14:10];
      default: field = corrected_data[19:15];
    endcase
  end

  assign rsp_valid = lookup_read;
  assign rsp_slice = lookup_read_slice;
  assign rsp_hit = lookup_read && field[4];
  assign rsp_block = lookup_read ? field[3:0] : 4'd0;
  assign rsp_error = lookup_read && uncorrectable;

  // count event, registered here since the error log is far away
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_event <= 1'b0;
    end else begin
      corrected_event <= lookup_read && corrected;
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

  lookup_waits_for_table: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(lookup_enable && table_valid));
  one_table_access: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) table_valid |-> !table_issued);

endmodule
