// Rewrite stage.
// The leaf word is corrected, the first drop cause that applies is found, and the piece leaves
// either with its translated header or with the host-form header built by the splitter. A dropped
// memory piece also raises one error event with its class and host address.
module atu_rewrite
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_q,

  input  logic                    stage8_valid,
  input  logic [CONTEXT_BITS-1:0] stage8_context,
  input  logic                    stage8_lookup,
  input  logic                    stage8_dir_hit,
  input  logic                    stage8_dir_error,
  input  logic                    stage8_leaf_read,

  input  logic [LEAF_DATA_BITS-1:0]  stage9_leaf_data,
  input  logic [LEAF_CHECK_BITS-2:0] stage9_syndrome,
  input  logic                       stage9_parity,

  output logic                    stage9_valid,
  output logic [PAYLOAD_BITS+127:0] piece,

  output logic        err_valid,
  output logic [2:0]  err_class,
  output logic [61:0] err_address,
  output logic        corrected
);

  logic [CONTEXT_BITS-1:0] fields;
  logic                    lookup;
  logic                    dir_hit;
  logic                    dir_error;
  logic                    leaf_read;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage9_valid <= 1'b0;
    end else begin
      stage9_valid <= stage8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage8_valid) begin
      fields <= stage8_context;
      lookup <= stage8_lookup;
      dir_hit <= stage8_dir_hit;
      dir_error <= stage8_dir_error;
      leaf_read <= stage8_leaf_read;
    end
  end

  // Context fields
  logic [127:0]            host_hdr;
  logic [7:0]              start;
  logic [PAYLOAD_BITS-2:0] payload;
  logic                    memory;
  logic                    malformed;
  logic                    need_read;
  logic                    need_write;

  assign host_hdr = fields[CTX_HDR_LSB +: 128];
  assign start = fields[CTX_START_LSB +: 8];
  assign payload = fields[CTX_PAYLOAD_LSB +: PAYLOAD_BITS-1];
  assign memory = payload[PAYLOAD_BITS-2];
  assign malformed = fields[CTX_MALFORMED];
  assign need_read = fields[CTX_NEED_READ];
  assign need_write = fields[CTX_NEED_WRITE];

  // Leaf correction
  logic [LEAF_DATA_BITS-1:0] leaf;
  logic                      leaf_corrected;
  logic                      leaf_uncorrectable;

  secded_correct #(
    .DATA_WIDTH(LEAF_DATA_BITS),
    .HAMMING_BITS(LEAF_CHECK_BITS - 1)
  ) u_correct (
    .data(stage9_leaf_data),
    .syndrome(stage9_syndrome),
    .parity(stage9_parity),
    .corrected_data(leaf),
    .corrected(leaf_corrected),
    .uncorrectable(leaf_uncorrectable)
  );

  // Drop class, first cause wins
  logic [2:0] drop_class;

  always_comb begin
    if (malformed) begin
      drop_class = ERR_MALFORMED;
    end else if (!lookup) begin
      drop_class = ERR_NO_WINDOW;
    end else if (dir_error) begin
      drop_class = ERR_DIR_ECC;
    end else if (!dir_hit) begin
      drop_class = ERR_DIR_INVALID;
    end else if (leaf_uncorrectable) begin
      drop_class = ERR_LEAF_ECC;
    end else if (!leaf[LEAF_VALID_BIT]) begin
      drop_class = ERR_LEAF_INVALID;
    end else if ((need_read && !leaf[LEAF_READ_BIT]) || (need_write && !leaf[LEAF_WRITE_BIT])) begin
      drop_class = ERR_PERMISSION;
    end else begin
      drop_class = 3'd0;
    end
  end

  logic drop;
  logic translate;

  assign drop = memory && drop_class != 3'd0;
  assign translate = memory && drop_class == 3'd0;

  // Translated header
  logic [GRANULE_BITS-1:0] target;
  logic                    target_high;
  logic [1:0]              processing_hint;
  logic [127:0]            translated_hdr;

  assign target = leaf[GRANULE_BITS-1:0];
  assign target_high = target[GRANULE_BITS-1:22] != '0;
  assign processing_hint = host_hdr[HDR_FMT_MSB - 2] ? host_hdr[1:0] : host_hdr[33:32];

  always_comb begin
    translated_hdr = host_hdr;
    translated_hdr[HDR_FMT_MSB - 2] = target_high;
    if (target_high) begin
      translated_hdr[63:32] = {12'h000, target[GRANULE_BITS-1:22]};
      translated_hdr[31:0] = {target[21:0], start, processing_hint};
    end else begin
      translated_hdr[63:32] = {target[21:0], start, processing_hint};
      translated_hdr[31:0] = '0;
    end
  end

  assign piece = {
    payload[PAYLOAD_BITS-2:PAYLOAD_DROP],
    drop,
    payload[PAYLOAD_DROP-1:0],
    translate ? translated_hdr : host_hdr
  };

  // Error events
  logic [61:0] host_address;

  assign host_address = host_hdr[HDR_FMT_MSB - 2] ? {host_hdr[63:32], host_hdr[31:2]}
                                                   : {32'h0, host_hdr[63:34]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      err_valid <= 1'b0;
      corrected <= 1'b0;
    end else begin
      err_valid <= stage9_valid && drop;
      corrected <= stage9_valid && leaf_read && leaf_corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (stage9_valid && drop) begin
      err_class <= drop_class;
      err_address <= host_address;
    end
  end

endmodule
