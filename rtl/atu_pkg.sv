package atu_pkg;

  // Slice sizing
  localparam int NUM_WINDOWS = 18;
  localparam int WINDOW_BITS = 5;
  localparam int CONTEXT_DEPTH = 8;
  localparam int OUT_QUEUE_DEPTH = 4;
  localparam int NUM_SLICES = 4;

  // Address fields
  localparam int GRANULE_BITS = 42;
  localparam int DOMAIN_BITS = 4;
  localparam int REGION_BITS = 6;
  localparam int BLOCK_BITS = 4;
  localparam int WINDOW_OFFSET_BITS = 12;

  // Table words: data width, check bits (last one is the overall parity)
  localparam int LEAF_DATA_BITS = 45;
  localparam int LEAF_CHECK_BITS = 7;
  localparam int DIR_DATA_BITS = 20;
  localparam int DIR_CHECK_BITS = 6;

  // Window as carried on the configuration bus
  localparam int WINDOW_WORD_BITS = 2 * GRANULE_BITS + 16 + 16 + DOMAIN_BITS + WINDOW_OFFSET_BITS + 1;

  // Configuration bus operations
  localparam logic [1:0] CFG_WINDOW_WRITE = 2'd0;
  localparam logic [1:0] CFG_WINDOW_READ = 2'd1;
  localparam logic [1:0] CFG_LEAF_WRITE = 2'd2;
  localparam logic [1:0] CFG_LEAF_READ = 2'd3;

  // Drop causes, as logged
  localparam logic [2:0] ERR_MALFORMED = 3'd1;
  localparam logic [2:0] ERR_NO_WINDOW = 3'd2;
  localparam logic [2:0] ERR_DIR_ECC = 3'd3;
  localparam logic [2:0] ERR_DIR_INVALID = 3'd4;
  localparam logic [2:0] ERR_LEAF_ECC = 3'd5;
  localparam logic [2:0] ERR_LEAF_INVALID = 3'd6;
  localparam logic [2:0] ERR_PERMISSION = 3'd7;

  // TLP header fields, DW0 in bits 127:96
  localparam int HDR_FMT_MSB = 127;
  localparam int HDR_TYPE_MSB = 124;
  localparam int HDR_LENGTH_MSB = 105;
  localparam int HDR_LAST_BE_MSB = 71;
  localparam int HDR_FIRST_BE_MSB = 67;

  localparam logic [4:0] TYPE_MEM = 5'b00000;
  localparam logic [4:0] TYPE_MEM_LOCKED = 5'b00001;
  localparam logic [4:0] TYPE_FETCH_ADD = 5'b01100;
  localparam logic [4:0] TYPE_SWAP = 5'b01101;
  localparam logic [4:0] TYPE_CAS = 5'b01110;

  // Slice context entry, MSB to LSB: host-form header, piece start [7:0],
  // payload descriptor without DROP, malformed, read needed, write needed
  localparam int PAYLOAD_BITS = 24;
  localparam int PAYLOAD_DROP = 21;
  localparam int CTX_NEED_WRITE = 0;
  localparam int CTX_NEED_READ = 1;
  localparam int CTX_MALFORMED = 2;
  localparam int CTX_PAYLOAD_LSB = 3;
  localparam int CTX_START_LSB = CTX_PAYLOAD_LSB + PAYLOAD_BITS - 1;
  localparam int CTX_HDR_LSB = CTX_START_LSB + 8;
  localparam int CONTEXT_BITS = CTX_HDR_LSB + 128;

  // Leaf word fields
  localparam int LEAF_READ_BIT = 42;
  localparam int LEAF_WRITE_BIT = 43;
  localparam int LEAF_VALID_BIT = 44;

endpackage
