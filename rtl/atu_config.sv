// Configuration bus of one slice and the window commit engine.
// A window write is held in the bus register while the engine measures its size and compares it
// with every other window, one per cycle through the probe port. It then pauses the splitter for two
// cycles, so that no piece is in the match stage, and writes the window with its row and column of
// the size order in one edge. Window reads, leaf writes and leaf reads finish in one or two cycles.
module atu_config
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_q,
  input  logic test_mode,

  input  logic                        cfg_valid,
  input  logic [1:0]                  cfg_op,
  input  logic [9:0]                  cfg_addr,
  input  logic [WINDOW_WORD_BITS-1:0] cfg_wdata,
  output logic                        cfg_done,
  output logic [63:0]                 cfg_rdata,

  output logic                        window_write,
  output logic [WINDOW_BITS-1:0]      window_index,
  output logic [WINDOW_WORD_BITS-1:0] window_data,
  output logic [WINDOW_BITS-1:0]      probe_index,
  input  logic [WINDOW_WORD_BITS-1:0] probe_window,
  output logic                        order_write,
  output logic [NUM_WINDOWS-1:0]      order_beats,
  output logic                        commit_pause,
  input  logic                        match_valid,

  output logic        table_access,
  output logic        table_write,
  output logic [9:0]  table_entry,
  output logic [63:0] table_wdata,
  output logic [1:0]  table_read_bank,
  input  logic [63:0] table_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    PAUSE
  } state_t;

  // Bus register
  logic                        request;
  logic [1:0]                  op;
  logic [9:0]                  addr;
  logic [WINDOW_WORD_BITS-1:0] wdata;
  logic                        wdata_clk;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_mode(test_mode),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= cfg_wdata;
    op <= cfg_op;
    addr <= cfg_addr;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  // Window fields as written
  logic [GRANULE_BITS-1:0] new_base;
  logic [GRANULE_BITS-1:0] new_limit;
  logic [GRANULE_BITS-1:0] probe_base;
  logic [GRANULE_BITS-1:0] probe_limit;

  assign new_base = wdata[0 +: GRANULE_BITS];
  assign new_limit = wdata[GRANULE_BITS +: GRANULE_BITS];

  // Commit engine
  state_t                  state;
  logic [WINDOW_BITS-1:0]  scan_count;
  logic                    pause_second;
  logic [GRANULE_BITS-1:0] new_size;
  logic [GRANULE_BITS-1:0] probe_size;
  logic [WINDOW_BITS-1:0]  compare_index;
  logic                    new_beats;
  logic                    commit_start;

  assign commit_start = request && op == CFG_WINDOW_WRITE;
  assign probe_size = probe_limit - probe_base;
  assign compare_index = scan_count - 1'b1;
  assign new_beats = new_size < probe_size || (new_size == probe_size && addr[4:0] < compare_index);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state <= IDLE;
      scan_count <= '0;
      pause_second <= 1'b0;
    end else begin
      if (state == SCAN) begin
        scan_count <= scan_count + 1'b1;
        if (scan_count == WINDOW_BITS'(NUM_WINDOWS)) begin
          state <= PAUSE;
        end
      end else if (state == PAUSE) begin
        pause_second <= 1'b1;
        if (pause_second) begin
          state <= IDLE;
        end
      end else begin
        if (commit_start) begin
          state <= SCAN;
        end
        scan_count <= '0;
        pause_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      new_size <= new_limit - new_base;
    end
    if (state == SCAN) begin
      probe_base <= probe_window[0 +: GRANULE_BITS];
      probe_limit <= probe_window[GRANULE_BITS +: GRANULE_BITS];
      for (int j = 0; j < NUM_WINDOWS; j++) begin
        if (scan_count != '0 && compare_index == WINDOW_BITS'(j)) begin
          order_beats[j] <= new_beats;
        end
      end
    end
  end

  assign probe_index = state == SCAN ? scan_count : addr[7:3];
  assign commit_pause = state == PAUSE;
  assign window_write = state == PAUSE && pause_second;
  assign window_index = addr[4:0];
  assign window_data = wdata;
  assign order_write = window_write;

  // Leaf table access
  logic read_pending;

  assign table_access = request && (op == CFG_LEAF_WRITE || op == CFG_LEAF_READ);
  assign table_write = op == CFG_LEAF_WRITE;
  assign table_entry = addr;
  assign table_wdata = wdata[63:0];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request && op == CFG_LEAF_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access) begin
      table_read_bank <= addr[1:0];
    end
  end

  // Window register read
  logic [31:0] window_word;

  // Offsets 6 and 7 are refused by the register file and never arrive, so CONFIG takes them.
  always_comb begin
    case (addr[2:0])
      3'd0: window_word = probe_window[31:0];
      3'd1: window_word = {22'h0, probe_window[GRANULE_BITS-1:32]};
      3'd2: window_word = probe_window[GRANULE_BITS +: 32];
      3'd3: window_word = {22'h0, probe_window[2*GRANULE_BITS-1:GRANULE_BITS+32]};
      3'd4: window_word = probe_window[2*GRANULE_BITS +: 32];
      default: window_word = {probe_window[WINDOW_WORD_BITS-1], 3'b000,
                              probe_window[WINDOW_WORD_BITS-2 -: WINDOW_OFFSET_BITS], 12'h000,
                              probe_window[2*GRANULE_BITS+32 +: DOMAIN_BITS]};
    endcase
  end

  // Completion
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= window_write
               || (request && (op == CFG_WINDOW_READ || op == CFG_LEAF_WRITE))
               || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (request && op == CFG_WINDOW_READ) begin
      cfg_rdata <= {32'h0, window_word};
    end else if (read_pending) begin
      cfg_rdata <= table_read_data;
    end
  end

  // Assertions count only after a reset held for two cycles, since a random start is no state of
  // the design and may show a reset for one cycle.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= rst_q;
    if (rst_q && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // Invariants
  one_operation : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    cfg_valid |-> !request && state == IDLE && !read_pending);
  commit_alone : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    window_write |-> !match_valid);

endmodule
