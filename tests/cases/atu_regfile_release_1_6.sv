// Release 1.6's register file, whose staging registers clear on a core reset, kept as the bad case of the staging reset run
// Register file and command engine of the core domain.
// A command handed over by the AXI front end is copied into core flops and
// decoded here. Global registers and staging registers answer at once, while
// window accesses, leaf accesses and directory accesses go out on the
// configuration bus or to a directory bank and wait for their completion. The
// acknowledge stays up, holding the response, until the front end drops its
// request.
module atu_regfile
  import atu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  // command from the front end
  input  logic                        cmd_request,
  input  logic                        cmd_write,
  input  logic [15:2]                 cmd_addr,
  input  logic [31:0]                 cmd_wdata,
  input  logic                        cmd_strobe_full,
  input  logic                        ready_open,
  output logic                        core_engaged,
  output logic                        core_ack,
  output logic                        core_cut,
  output logic [31:0]                 core_rdata,
  output logic                        core_error,

  // configuration bus
  output logic [3:0]                  cfg_valid,
  output logic [1:0]                  cfg_op,
  output logic [9:0]                  cfg_addr,
  output logic [WINDOW_WORD_BITS-1:0] cfg_wdata,
  input  logic [3:0]                  cfg_done,
  input  logic [63:0]                 cfg_rdata,
  output logic [3:0]                  pause,
  input  logic [3:0]                  idle,

  // directory table access
  output logic [3:0]                  table_valid,
  output logic                        table_write,
  output logic [7:0]                  table_addr,
  output logic [63:0]                 table_wdata,
  input  logic [3:0]                  table_done,
  input  logic [63:0]                 table_rdata,

  // error log registers
  output logic                        write_irq_status,
  output logic                        write_irq_enable,
  output logic                        write_err_info,
  output logic                        write_cnt_pieces,
  output logic                        write_cnt_drops,
  output logic                        write_cnt_corrected,
  output logic [3:0]                  write_cnt_drops_port,
  output logic [2:0]                  write_data,
  input  logic [2:0]                  irq_status,
  input  logic [2:0]                  irq_enable,
  input  logic [31:0]                 err_info,
  input  logic [63:0]                 err_addr,
  input  logic [31:0]                 cnt_pieces,
  input  logic [31:0]                 cnt_drops,
  input  logic [31:0]                 cnt_corrected,
  input  logic [3:0][31:0]            cnt_drops_port
);

  localparam logic [31:0] ID_VALUE = 32'h4154_5501;
  localparam logic [3:0]  PAUSE_HOLD = 4'd4;

  // global register indices, byte address / 4
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_CONFIG_INFO = 4'd3;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd4;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd5;
  localparam logic [3:0] REG_ERR_INFO = 4'd6;
  localparam logic [3:0] REG_ERR_ADDR_LO = 4'd7;
  localparam logic [3:0] REG_ERR_ADDR_HI = 4'd8;
  localparam logic [3:0] REG_INJECT_CTRL = 4'd9;
  localparam logic [3:0] REG_INJECT_LO = 4'd10;
  localparam logic [3:0] REG_INJECT_HI = 4'd11;
  localparam logic [3:0] REG_CNT_PIECES = 4'd12;
  localparam logic [3:0] REG_CNT_DROPS = 4'd13;
  localparam logic [3:0] REG_CNT_CORRECTED = 4'd14;

  // window register indices
  localparam logic [2:0] WIN_BASE_LO = 3'd0;
  localparam logic [2:0] WIN_BASE_HI = 3'd1;
  localparam logic [2:0] WIN_LIMIT_LO = 3'd2;
  localparam logic [2:0] WIN_LIMIT_HI = 3'd3;
  localparam logic [2:0] WIN_MATCH = 3'd4;
  localparam logic [2:0] WIN_CONFIG = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_SLICE,
    WAIT_BANK,
    WAIT_PAUSE,
    ACK
  } state_t;

  state_t      state;
  logic        cut;
  logic [3:0]  hold_count;
  logic [1:0]  target;
  logic        read_high;

  // command copy
  logic        op_write;
  logic [15:2] op_addr;
  logic [31:0] op_wdata;
  logic        op_strobe_full;

  // decode
  logic        is_global;
  logic        is_window;
  logic        is_dir;
  logic        is_leaf;
  logic        is_drop_port;
  logic        bad_access;
  logic [3:0]  global_index;
  logic [1:0]  window_slice;
  logic [4:0]  window_index;
  logic [2:0]  window_reg;
  logic [1:0]  dir_bank;
  logic [7:0]  dir_row;
  logic [1:0]  leaf_slice;
  logic [9:0]  leaf_entry;
  logic        high_half;
  logic [31:0] global_rdata;

  // staging and injection
  logic [31:0] base_lo;
  logic [9:0]  base_hi;
  logic [31:0] limit_lo;
  logic [9:0]  limit_hi;
  logic [31:0] match;
  logic [31:0] table_staging;
  logic        armed;
  logic [31:0] inject_lo;
  logic [31:0] inject_hi;
  logic [63:0] inject_mask;
  logic [63:0] inject_used;

  // stored words
  logic [LEAF_CHECK_BITS-1:0] leaf_check;
  logic [DIR_CHECK_BITS-1:0]  dir_check;
  logic [63:0]                leaf_word;
  logic [63:0]                dir_word;

  // actions of the executing command
  logic        start;
  logic        execute;
  logic        load_base_lo;
  logic        load_base_hi;
  logic        load_limit_lo;
  logic        load_limit_hi;
  logic        load_match;
  logic        load_table_staging;
  logic        load_inject_lo;
  logic        load_inject_hi;
  logic        window_commit;
  logic        window_read;
  logic        leaf_commit;
  logic        leaf_read;
  logic        dir_commit;
  logic        dir_read;
  logic        global_write;
  logic        issue_cfg;
  logic        issue_table;

  // decode
  assign start = state == IDLE && cmd_request && !cut;
  assign execute = state == EXECUTE;

  assign global_index = op_addr[5:2];
  assign window_slice = op_addr[11:10];
  assign window_index = op_addr[9:5];
  assign window_reg = op_addr[4:2];
  assign dir_bank = op_addr[4:3];
  assign dir_row = op_addr[12:5];
  assign leaf_slice = op_addr[14:13];
  assign leaf_entry = op_addr[12:3];
  assign high_half = op_addr[2];

  assign is_global = op_addr[15:6] == 10'd0 && global_index <= REG_CNT_CORRECTED;
  assign is_window = op_addr[15:12] == 4'h1 && window_index < 5'(NUM_WINDOWS) && window_reg <= WIN_CONFIG;
  assign is_dir = op_addr[15:13] == 3'b001;
  assign is_leaf = op_addr[15];
  // CNT_DROPS_PORT0 to CNT_DROPS_PORT3, 0x0040 to 0x004C (release 1.3)
  assign is_drop_port = op_addr[15:4] == 12'h004;
  assign bad_access = !(is_global || is_drop_port || is_window || is_dir || is_leaf) || (op_write && !op_strobe_full);

  assign global_write = execute && !bad_access && is_global && op_write;
  assign load_base_lo = execute && !bad_access && is_window && op_write && window_reg == WIN_BASE_LO;
  assign load_base_hi = execute && !bad_access && is_window && op_write && window_reg == WIN_BASE_HI;
  assign load_limit_lo = execute && !bad_access && is_window && op_write && window_reg == WIN_LIMIT_LO;
  assign load_limit_hi = execute && !bad_access && is_window && op_write && window_reg == WIN_LIMIT_HI;
  assign load_match = execute && !bad_access && is_window && op_write && window_reg == WIN_MATCH;
  assign window_commit = execute && !bad_access && is_window && op_write && window_reg == WIN_CONFIG;
  assign window_read = execute && !bad_access && is_window && !op_write;
  assign load_table_staging = execute && !bad_access && (is_dir || is_leaf) && op_write && !high_half;
  assign dir_commit = execute && !bad_access && is_dir && op_write && high_half;
  assign dir_read = execute && !bad_access && is_dir && !op_write;
  assign leaf_commit = execute && !bad_access && is_leaf && op_write && high_half;
  assign leaf_read = execute && !bad_access && is_leaf && !op_write;
  assign load_inject_lo = global_write && global_index == REG_INJECT_LO;
  assign load_inject_hi = global_write && global_index == REG_INJECT_HI;
  assign issue_cfg = window_commit || window_read || leaf_commit || leaf_read;
  assign issue_table = dir_commit || dir_read;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cut <= 1'b1;
      core_ack <= 1'b0;
    end else begin
      // A command still requested after a core reset was cut by it.
      if (!cmd_request && !ready_open) begin
        cut <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (issue_cfg) begin
            state <= WAIT_SLICE;
          end else if (issue_table) begin
            state <= WAIT_BANK;
          end else if (global_write && global_index == REG_CTRL) begin
            state <= WAIT_PAUSE;
          end else begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end

        WAIT_SLICE: begin
          if (cfg_done[target]) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end

        WAIT_BANK: begin
          if (table_done[target]) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end

        WAIT_PAUSE: begin
          if (hold_count == 4'd0) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end

        default: begin
          if (!cmd_request) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign core_engaged = state != IDLE;
  assign core_cut = cut;

  // The pause must reach the slice's ready flop before the write is answered.
  always_ff @(posedge clk) begin
    if (global_write && global_index == REG_CTRL) begin
      hold_count <= PAUSE_HOLD;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // command copy
  always_ff @(posedge clk) begin
    if (start) begin
      op_write <= cmd_write;
      op_addr <= cmd_addr;
      op_wdata <= cmd_wdata;
      op_strobe_full <= cmd_strobe_full;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cfg) begin
      target <= window_commit || window_read ? window_slice : leaf_slice;
    end else if (issue_table) begin
      target <= dir_bank;
    end
    if (execute) begin
      read_high <= (is_leaf || is_dir) && high_half;
    end
  end

  // global registers
  always_comb begin
    case (global_index)
      REG_ID: global_rdata = ID_VALUE;
      REG_CTRL: global_rdata = {28'd0, pause};
      REG_STATUS: global_rdata = {28'd0, idle};
      REG_CONFIG_INFO: global_rdata = {20'd0, 4'(NUM_SLICES), 8'(NUM_WINDOWS)};
      REG_IRQ_STATUS: global_rdata = {29'd0, irq_status};
      REG_IRQ_ENABLE: global_rdata = {29'd0, irq_enable};
      REG_ERR_INFO: global_rdata = err_info;
      REG_ERR_ADDR_LO: global_rdata = err_addr[31:0];
      REG_ERR_ADDR_HI: global_rdata = err_addr[63:32];
      REG_INJECT_CTRL: global_rdata = {31'd0, armed};
      REG_INJECT_LO: global_rdata = inject_mask[31:0];
      REG_INJECT_HI: global_rdata = inject_mask[63:32];
      REG_CNT_PIECES: global_rdata = cnt_pieces;
      REG_CNT_DROPS: global_rdata = cnt_drops;
      default: global_rdata = cnt_corrected;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pause <= 4'd0;
      armed <= 1'b0;
    end else begin
      if (global_write && global_index == REG_CTRL) begin
        pause <= op_wdata[3:0];
      end
      if (global_write && global_index == REG_INJECT_CTRL) begin
        armed <= op_wdata[0];
      end else if (dir_commit || leaf_commit) begin
        armed <= 1'b0;
      end
    end
  end

  // error log writes
  always_ff @(posedge clk) begin
    if (rst) begin
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_err_info <= 1'b0;
      write_cnt_pieces <= 1'b0;
      write_cnt_drops <= 1'b0;
      write_cnt_corrected <= 1'b0;
      write_cnt_drops_port <= 4'd0;
    end else begin
      write_irq_status <= global_write && global_index == REG_IRQ_STATUS;
      write_irq_enable <= global_write && global_index == REG_IRQ_ENABLE;
      write_err_info <= global_write && global_index == REG_ERR_INFO;
      write_cnt_pieces <= global_write && global_index == REG_CNT_PIECES;
      write_cnt_drops <= global_write && global_index == REG_CNT_DROPS;
      write_cnt_corrected <= global_write && global_index == REG_CNT_CORRECTED;
      for (int p = 0; p < 4; p++) begin
        write_cnt_drops_port[p] <= execute && !bad_access && is_drop_port && op_write && op_addr[3:2] == 2'(p);
      end
    end
  end

  assign write_data = op_wdata[2:0];

  // response
  always_ff @(posedge clk) begin
    if (execute) begin
      core_error <= bad_access;
      core_rdata <= (is_global && !bad_access) ? global_rdata
                    : (is_drop_port && !bad_access) ? cnt_drops_port[op_addr[3:2]] : 32'd0;
    end else if (state == WAIT_SLICE && cfg_done[target]) begin
      core_rdata <= read_high ? cfg_rdata[63:32] : cfg_rdata[31:0];
    end else if (state == WAIT_BANK && table_done[target]) begin
      core_rdata <= read_high ? table_rdata[63:32] : table_rdata[31:0];
    end
  end

  // staging registers, each behind its own clock gate
  logic base_lo_clk;
  logic base_hi_clk;
  logic limit_lo_clk;
  logic limit_hi_clk;
  logic match_clk;
  logic table_staging_clk;
  logic inject_lo_clk;
  logic inject_hi_clk;

  clock_gate u_base_lo_gate (
    .clk(clk),
    .enable(load_base_lo || rst),
    .test_mode(test_mode),
    .gated_clk(base_lo_clk)
  );

  clock_gate u_base_hi_gate (
    .clk(clk),
    .enable(load_base_hi || rst),
    .test_mode(test_mode),
    .gated_clk(base_hi_clk)
  );

  clock_gate u_limit_lo_gate (
    .clk(clk),
    .enable(load_limit_lo || rst),
    .test_mode(test_mode),
    .gated_clk(limit_lo_clk)
  );

  clock_gate u_limit_hi_gate (
    .clk(clk),
    .enable(load_limit_hi || rst),
    .test_mode(test_mode),
    .gated_clk(limit_hi_clk)
  );

  clock_gate u_match_gate (
    .clk(clk),
    .enable(load_match || rst),
    .test_mode(test_mode),
    .gated_clk(match_clk)
  );

  clock_gate u_table_staging_gate (
    .clk(clk),
    .enable(load_table_staging || rst),
    .test_mode(test_mode),
    .gated_clk(table_staging_clk)
  );

  clock_gate u_inject_lo_gate (
    .clk(clk),
    .enable(load_inject_lo || rst),
    .test_mode(test_mode),
    .gated_clk(inject_lo_clk)
  );

  clock_gate u_inject_hi_gate (
    .clk(clk),
    .enable(load_inject_hi || rst),
    .test_mode(test_mode),
    .gated_clk(inject_hi_clk)
  );

  always_ff @(posedge base_lo_clk) begin
    base_lo <= rst ? 32'd0 : op_wdata;
  end

  always_ff @(posedge base_hi_clk) begin
    base_hi <= rst ? 10'd0 : op_wdata[9:0];
  end

  always_ff @(posedge limit_lo_clk) begin
    limit_lo <= rst ? 32'd0 : op_wdata;
  end

  always_ff @(posedge limit_hi_clk) begin
    limit_hi <= rst ? 10'd0 : op_wdata[9:0];
  end

  always_ff @(posedge match_clk) begin
    match <= rst ? 32'd0 : op_wdata;
  end

  always_ff @(posedge table_staging_clk) begin
    table_staging <= rst ? 32'd0 : op_wdata;
  end

  always_ff @(posedge inject_lo_clk) begin
    inject_lo <= rst ? 32'd0 : op_wdata;
  end

  always_ff @(posedge inject_hi_clk) begin
    inject_hi <= rst ? 32'd0 : op_wdata;
  end

  // table words with their check bits and the armed injection
  secded_encode #(
    .DATA_WIDTH(LEAF_DATA_BITS),
    .CHECK_WIDTH(LEAF_CHECK_BITS)
  ) u_leaf_encode (
    .data({op_wdata[12:0], table_staging}),
    .check(leaf_check)
  );

  secded_encode #(
    .DATA_WIDTH(DIR_DATA_BITS),
    .CHECK_WIDTH(DIR_CHECK_BITS)
  ) u_dir_encode (
    .data(table_staging[DIR_DATA_BITS-1:0]),
    .check(dir_check)
  );

  assign inject_mask = {inject_hi, inject_lo};
  assign inject_used = armed ? inject_mask : 64'd0;
  assign leaf_word = {12'd0, leaf_check, op_wdata[12:0], table_staging} ^ inject_used;
  assign dir_word = {38'd0, dir_check, table_staging[DIR_DATA_BITS-1:0]} ^ inject_used;

  // configuration bus command
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(issue_cfg),
    .test_mode(test_mode),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (window_commit) begin
      cfg_op <= CFG_WINDOW_WRITE;
      cfg_addr <= {5'd0, window_index};
      cfg_wdata <= {op_wdata[31], op_wdata[27:16], op_wdata[3:0], match[31:16], match[15:0],
                    limit_hi, limit_lo, base_hi, base_lo};
    end else if (window_read) begin
      cfg_op <= CFG_WINDOW_READ;
      cfg_addr <= {2'd0, window_index, window_reg};
      cfg_wdata <= '0;
    end else if (leaf_commit) begin
      cfg_op <= CFG_LEAF_WRITE;
      cfg_addr <= leaf_entry;
      cfg_wdata <= {(WINDOW_WORD_BITS - 64)'(0), leaf_word};
    end else begin
      cfg_op <= CFG_LEAF_READ;
      cfg_addr <= leaf_entry;
      cfg_wdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        cfg_valid[s] <= ((window_commit || window_read) && window_slice == 2'(s))
                     || ((leaf_commit || leaf_read) && leaf_slice == 2'(s));
      end
    end
  end

  // directory table access
  logic table_clk;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(issue_table),
    .test_mode(test_mode),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_write <= dir_commit;
    table_addr <= dir_row;
    table_wdata <= dir_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        table_valid[b] <= issue_table && dir_bank == 2'(b);
      end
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

  // checks
  cfg_done_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (cfg_done != 4'd0) |-> state == WAIT_SLICE);
  // The read data arrives on chains that pass the one stage or bank with done raised.
  cfg_done_target: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (cfg_done != 4'd0) |-> cfg_done == 4'd1 << target);
  table_done_target: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (table_done != 4'd0) |-> table_done == 4'd1 << target);
  table_done_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (table_done != 4'd0) |-> state == WAIT_BANK);
  no_start_when_cut: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (state == IDLE && cut) |=> state == IDLE);

endmodule
