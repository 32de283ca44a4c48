// Self-checking top-level testbench of whelk_atu.
module whelk_atu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import atu_pkg::*;
  import atu_model_pkg::*;
  import atu_bench_pkg::*;

  localparam int AXI_TIMEOUT = 4000;
  localparam int PROGRESS_TIMEOUT = 4000;

  // First edges at which outputs are judged. At power-up the outputs of a domain
  // are unknown until the third edge of its clock with the reset held (core edge 3,
  // axi edge 3 at core edge 5), so the bench samples nothing before the edge after.
  localparam longint CORE_SETTLED = 4;
  localparam longint AXI_SETTLED = 7;

  // Clocks and resets

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns;
  real drive_delay;
  int high_ps;
  int low_ps;
  longint cycle = 0;

  // edges are counted by cycle; a reset that falls between edges k and k+1 has fall edge k
  bit core_low = 1'b1;
  longint core_fall = 0;
  longint core_rise = -100;
  bit axi_low = 1'b1;
  longint axi_fall = 0;
  longint axi_rise = -100;

  // Ports

  logic [3:0] ing_valid;
  logic [3:0] ing_ready;
  logic [127:0] ing_hdr [4];
  logic [15:0] ing_sideband [4];
  logic [3:0] egr_valid;
  logic [3:0] egr_ready;
  logic [127:0] egr_hdr [4];
  logic [23:0] egr_payload [4];

  logic [15:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [15:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;

  // values that the bench drives next, applied a fifth of a period after the edge
  logic [3:0] ing_valid_next;
  logic [127:0] ing_hdr_next [4];
  logic [15:0] ing_sideband_next [4];
  logic [3:0] egr_ready_next;
  logic [15:0] awaddr_next;
  logic awvalid_next;
  logic [31:0] wdata_next;
  logic [3:0] wstrb_next;
  logic wvalid_next;
  logic bready_next;
  logic [15:0] araddr_next;
  logic arvalid_next;
  logic rready_next;

  logic irq;
  logic err_log_valid;
  logic err_uncorrectable;
  logic [35:0] scan_out;

  whelk_atu dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_hdr(ing_hdr[0]),
    .ing0_sideband(ing_sideband[0]),
    .egr0_valid(egr_valid[0]),
    .egr0_ready(egr_ready[0]),
    .egr0_hdr(egr_hdr[0]),
    .egr0_payload(egr_payload[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_hdr(ing_hdr[1]),
    .ing1_sideband(ing_sideband[1]),
    .egr1_valid(egr_valid[1]),
    .egr1_ready(egr_ready[1]),
    .egr1_hdr(egr_hdr[1]),
    .egr1_payload(egr_payload[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_hdr(ing_hdr[2]),
    .ing2_sideband(ing_sideband[2]),
    .egr2_valid(egr_valid[2]),
    .egr2_ready(egr_ready[2]),
    .egr2_hdr(egr_hdr[2]),
    .egr2_payload(egr_payload[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_hdr(ing_hdr[3]),
    .ing3_sideband(ing_sideband[3]),
    .egr3_valid(egr_valid[3]),
    .egr3_ready(egr_ready[3]),
    .egr3_hdr(egr_hdr[3]),
    .egr3_payload(egr_payload[3]),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .irq(irq),
    .err_log_valid(err_log_valid),
    .err_uncorrectable(err_uncorrectable)
  );

  // Bench state

  atu_model model;
  atu_scoreboard board;
  stimulus stim;
  string test_name;
  int seed;
  bit trace = 1'b0;
  bit finished = 1'b0;

  typedef struct packed {
    bit [127:0] hdr;
    bit [15:0] sideband;
    bit [15:0] gap;
  } item_t;

  item_t ing_items [4][$];
  item_t next_item [4];
  bit has_next [4];
  int wait_left [4];
  bit timed_phase = 1'b0;
  bit paused_strict [4];
  longint accept_count [4];
  longint last_accept [4];

  int ready_percent [4];
  bit ready_at_negedge = 1'b0;
  bit valid_seen [4];
  longint valid_since [4];
  bit previous_valid [4];
  bit previous_taken [4];
  logic [127:0] previous_hdr [4];
  logic [23:0] previous_payload [4];
  longint egress_count [4];
  longint last_egress = 0;
  int latency_max = 0;
  bit latency_exact = 1'b1;

  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit axi_abort = 1'b0;
  bit orphan_commit = 1'b0;
  bit [15:0] inflight_addr = '0;
  bit inflight_commit = 1'b0;
  longint cycle_limit = 400000;

  // Failure and finish

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, reason);
      $finish;
    end
  endfunction

  // Stimulus comes from a class, whose methods Verilator compiles once

  function automatic bit [31:0] rnd();
    return stim.rnd();
  endfunction

  function automatic int rnd_range(int low, int high);
    return stim.rnd_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stim.chance(percent);
  endfunction

  function automatic bit [41:0] random_target();
    return stim.random_target();
  endfunction

  function automatic bit [127:0] memory_hdr(kind_t kind, bit four_dw, bit [63:0] addr, int length);
    return stim.memory_hdr(kind, four_dw, addr, length);
  endfunction

  function automatic bit [127:0] memory_hdr_be(kind_t kind, bit four_dw, bit [63:0] addr, int length,
                                               bit [3:0] first_be, bit [3:0] last_be);
    return stim.memory_hdr_be(kind, four_dw, addr, length, first_be, last_be);
  endfunction

  function automatic bit [127:0] other_hdr();
    return stim.other_hdr();
  endfunction

  function automatic bit [127:0] home_request(int p, int other_percent, int atomic_percent);
    return stim.home_request(p, other_percent, atomic_percent);
  endfunction

  function automatic bit [63:0] home_addr(int p, int window);
    return {12'b0, stim.home_base[p][window], 10'd0};
  endfunction

  // Reset windows, counted in core edges from the pin edges. Ready outputs are
  // low from the first edge after the fall, the logic clears at the second and
  // leaves reset at the third edge after the rise.

  function automatic longint next_axi_edge(longint at);
    return (at % 2 == 1) ? at + 2 : at + 1;
  endfunction

  function automatic bit ingress_forbidden(longint at);
    return at >= core_fall + 2 && (core_low || at <= core_rise + 3);
  endfunction

  function automatic bit egress_forbidden(longint at);
    return at >= core_fall + 3 && (core_low || at <= core_rise + 3);
  endfunction

  function automatic bit core_reset_maybe(longint at);
    return at >= core_fall + 1 && (core_low || at <= core_rise + 4);
  endfunction

  // the front end holds its ready outputs low from the second axi edge after the core clears
  function automatic bit axi_ready_forbidden(longint at);
    return at >= next_axi_edge(core_fall + 2) + 2 && (core_low || at <= core_rise + 3);
  endfunction

  function automatic bit axi_handshake_forbidden(longint at);
    return at >= next_axi_edge(axi_fall) + 2 && (axi_low || at <= next_axi_edge(axi_rise) + 4);
  endfunction

  function automatic bit axi_outputs_low(longint at);
    return at >= next_axi_edge(axi_fall) + 4 && (axi_low || at <= next_axi_edge(axi_rise) + 4);
  endfunction

  function automatic bit axi_reset_maybe(longint at);
    return at >= next_axi_edge(axi_fall) && (axi_low || at <= next_axi_edge(axi_rise) + 6);
  endfunction

  function automatic bit overlaps(longint first, longint last, longint low, longint high, bit open);
    return last >= low && (open || first <= high);
  endfunction

  // Clock generator: axi_clk rises with every second core_clk edge

  initial begin
    string text;
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    drive_delay = period_ns / 5.0;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Inputs change after the edge, clear of the delta cycles of derived clocks
  // and of a netlist's clock tree. Verilator suspends a process at an
  // intra-assignment delay, so the drivers write the *_next copies instead.
  always @(posedge core_clk) begin
    #(drive_delay);
    ing_valid = ing_valid_next;
    ing_hdr = ing_hdr_next;
    ing_sideband = ing_sideband_next;
    if (!ready_at_negedge) egr_ready = egr_ready_next;
    awaddr = awaddr_next;
    awvalid = awvalid_next;
    wdata = wdata_next;
    wstrb = wstrb_next;
    wvalid = wvalid_next;
    bready = bready_next;
    araddr = araddr_next;
    arvalid = arvalid_next;
    rready = rready_next;
  end

  // Reset drivers

  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    core_low = 1'b1;
    core_fall = cycle;
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    core_low = 1'b0;
    core_rise = cycle;
  endtask

  task automatic axi_reset_fall();
    axi_rst_n = 1'b0;
    axi_low = 1'b1;
    axi_fall = cycle;
    axi_abort = 1'b1;
  endtask

  task automatic axi_reset_rise();
    axi_rst_n = 1'b1;
    axi_low = 1'b0;
    axi_rise = cycle;
  endtask

  // Core reset takes effect: in-flight pieces are gone, and so is the model's state
  always @(posedge core_clk) begin
    if (core_low && cycle == core_fall + 3) begin
      board.flush();
      if (inflight_commit && model.pending != null) begin
        model.forget_pending(inflight_addr);
      end
      model.reset_core();
      for (int p = 0; p < 4; p++) begin
        paused_strict[p] = 1'b0;
        valid_seen[p] = 1'b0;
      end
    end
  end

  // Ingress drivers

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    always @(posedge core_clk) begin
      automatic bit transfer = (ing_valid[p] === 1'b1) && (ing_ready[p] === 1'b1);
      if (cycle >= CORE_SETTLED && !core_reset_maybe(cycle) && $isunknown(ing_ready[p])) begin
        fail($sformatf("ing%0d_ready is unknown", p));
      end
      if (transfer) begin
        if (ingress_forbidden(cycle)) begin
          fail($sformatf("ingress %0d transfer while the core is in reset", p));
        end
        if (paused_strict[p]) begin
          fail($sformatf("ingress %0d transfer while paused", p));
        end
        if (trace) $display("%0d ing%0d %h %h", cycle, p, ing_hdr[p], ing_sideband[p]);
        if (board.queued_all() == 0) last_egress = cycle;
        board.accept(p, ing_hdr[p], ing_sideband[p], cycle, timed_phase);
        accept_count[p]++;
        last_accept[p] = cycle;
      end

      if (ing_valid[p] !== 1'b1 || transfer) begin
        if (!has_next[p] && ing_items[p].size() > 0) begin
          next_item[p] = ing_items[p].pop_front();
          has_next[p] = 1'b1;
          wait_left[p] = int'(next_item[p].gap);
        end
        if (has_next[p] && wait_left[p] == 0) begin
          ing_valid_next[p] = 1'b1;
          ing_hdr_next[p] = next_item[p].hdr;
          ing_sideband_next[p] = next_item[p].sideband;
          has_next[p] = 1'b0;
        end else begin
          if (has_next[p]) wait_left[p]--;
          ing_valid_next[p] = 1'b0;
        end
      end
    end
  end

  // Egress receivers and scoreboard

  function automatic bit choose_ready(int p);
    if (ready_percent[p] >= 100) return 1'b1;
    if (ready_percent[p] <= 0) return 1'b0;
    return chance(ready_percent[p]);
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_egress
    always @(posedge core_clk) begin
      expected_piece head;
      int latency;
      head = null;
      latency = 0;
      if (cycle < CORE_SETTLED) begin
        previous_valid[p] = 1'b0;
        previous_taken[p] = 1'b0;
        egr_ready_next[p] = 1'b0;
      end else begin
        if (egr_valid[p] !== 1'b0 && egr_valid[p] !== 1'b1) begin
          fail($sformatf("egr%0d_valid is unknown", p));
        end
        if (egr_valid[p] === 1'b1) begin
          if (egress_forbidden(cycle)) begin
            fail($sformatf("egr%0d_valid high while the core is in reset", p));
          end
          if (!valid_seen[p]) begin
            valid_seen[p] = 1'b1;
            valid_since[p] = cycle;
          end
        end

        // valid and data hold until the transfer
        if (previous_valid[p] && !previous_taken[p] && !core_reset_maybe(cycle)) begin
          if (egr_valid[p] !== 1'b1 || egr_hdr[p] !== previous_hdr[p] || egr_payload[p] !== previous_payload[p]) begin
            fail($sformatf("egress %0d dropped or changed a piece before its transfer", p));
          end
        end

        if (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1) begin
          if (trace) $display("%0d egr%0d %h %h", cycle, p, egr_hdr[p], egr_payload[p]);
          if (!board.check(p, egr_hdr[p], egr_payload[p], head)) begin
            fail(board.failure);
          end else if (head.timed) begin
            latency = int'(valid_since[p] - head.accept_cycle);
            if (latency > latency_max) latency_max = latency;
            if (latency != 10 + head.index) latency_exact = 1'b0;
          end
          valid_seen[p] = 1'b0;
          egress_count[p]++;
          last_egress = cycle;
        end

        previous_valid[p] = (egr_valid[p] === 1'b1);
        previous_taken[p] = (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1);
        previous_hdr[p] = egr_hdr[p];
        previous_payload[p] = egr_payload[p];
        if (!ready_at_negedge) begin
          egr_ready_next[p] = choose_ready(p);
        end
      end
    end
  end

  // Ready changes in mid-cycle must not reach ing_ready in the same cycle
  always @(negedge core_clk) begin
    logic [3:0] ready_before;
    if (ready_at_negedge) begin
      ready_before = ing_ready;
      for (int p = 0; p < 4; p++) begin
        egr_ready[p] = choose_ready(p);
      end
      #(real'(high_ps) / 4000.0);
      if (ing_ready !== ready_before) begin
        fail("ing_ready follows egr_ready within a cycle");
      end
    end
  end

  // Watchdog

  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
    if (board != null && board.queued_all() > 0 && !core_low && cycle - last_egress > PROGRESS_TIMEOUT) begin
      fail($sformatf("watchdog: no egress piece for %0d cycles with %0d pending", PROGRESS_TIMEOUT,
                     board.queued_all()));
    end
  end

  // AXI checks: no handshake while the logic behind it is in reset, no
  // response without a command, and outputs low while the front end is in reset

  always @(posedge axi_clk) begin
    if (cycle >= AXI_SETTLED && !axi_reset_maybe(cycle) && !core_reset_maybe(cycle)) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid, irq, err_log_valid, err_uncorrectable})) begin
        fail("AXI or interrupt output unknown");
      end
    end
    if ((awvalid && awready === 1'b1) || (wvalid && wready === 1'b1) || (arvalid && arready === 1'b1)) begin
      if (axi_ready_forbidden(cycle)) begin
        fail("AXI handshake while the core is in reset");
      end
      if (axi_handshake_forbidden(cycle)) begin
        fail("AXI handshake while the register port is in reset");
      end
    end
    if (cycle >= AXI_SETTLED && axi_outputs_low(cycle) && (irq !== 1'b0 || err_log_valid !== 1'b0 || err_uncorrectable !== 1'b0)) begin
      fail("irq or err outputs not low while the register port is in reset");
    end
  end

  always @(negedge axi_clk) begin
    if (cycle >= AXI_SETTLED && !axi_reset_maybe(cycle)) begin
      if (bvalid === 1'b1 && !write_outstanding) fail("B response without a write");
      if (rvalid === 1'b1 && !read_outstanding) fail("R response without a read");
    end
  end

  // AXI master, one command at a time

  bit [1:0] command_expected = '0;
  bit [31:0] command_data = '0;
  bit [31:0] command_mask = '0;
  bit command_modelled = 1'b0;
  bit command_cut = 1'b0;
  longint command_accept = 0;

  // A command taken while the core is in reset gets SLVERR. One in progress
  // when the core clears gets SLVERR unless its response was already presented;
  // a response presented while the front end learns of the reset may be either.
  function automatic void command_begin(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strobe);
    command_accept = cycle;
    command_modelled = 1'b0;
    command_cut = ingress_forbidden(cycle);
    command_mask = '0;
    command_data = '0;
    command_expected = RESP_OKAY;
    inflight_commit = 1'b0;
    inflight_addr = addr;
    if (orphan_commit) begin
      model.write_end();
      orphan_commit = 1'b0;
    end
    if (command_cut) begin
      command_expected = RESP_SLVERR;
      return;
    end
    command_modelled = 1'b1;
    if (write) begin
      if ({addr[15:2], 2'b00} == REG_CTRL && strobe == 4'hF) begin
        for (int p = 0; p < 4; p++) begin
          if (!data[p]) paused_strict[p] = 1'b0;
        end
      end
      command_expected = model.write_begin(addr, data, strobe);
      if (model.pending != null) begin
        inflight_commit = 1'b1;
        board.commit_started();
      end
    end else begin
      command_expected = model.read_expect(addr, command_data, command_mask);
    end
  endfunction

  function automatic void command_end(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strobe,
                                      logic [1:0] resp, logic [31:0] read_data);
    longint clear;
    bit sure;
    bit maybe;
    if (trace) begin
      $display("%0d axi %s %h %h resp %b (taken %0d)", cycle, write ? "write" : "read", addr,
               write ? 32'(data) : read_data, resp, command_accept);
    end
    clear = core_fall + 2;
    sure = command_cut;
    maybe = 1'b0;
    if (!command_cut && clear > command_accept && clear < cycle) begin
      if (cycle <= next_axi_edge(clear) + 2) maybe = 1'b1;
      else sure = 1'b1;
    end
    inflight_commit = 1'b0;
    if (sure) begin
      if (resp !== RESP_SLVERR) begin
        fail($sformatf("%s %h cut by a core reset answered %b, not SLVERR", write ? "write" : "read", addr, resp));
      end
      return;
    end
    if (maybe && resp === RESP_SLVERR) begin
      return;
    end
    if (resp !== command_expected) begin
      fail($sformatf("%s %h data %h strobe %b answered %b, expected %b", write ? "write" : "read", addr, data,
                     strobe, resp, command_expected));
    end
    if (write) begin
      if (resp === RESP_OKAY) model.write_end();
      if ({addr[15:2], 2'b00} == REG_CTRL && strobe == 4'hF && resp === RESP_OKAY) begin
        for (int p = 0; p < 4; p++) begin
          if (data[p]) paused_strict[p] = 1'b1;
        end
      end
    end else if (resp === RESP_OKAY && ((read_data ^ command_data) & command_mask) !== 32'd0) begin
      fail($sformatf("read %h returned %h, expected %h under mask %h", addr, read_data, command_data, command_mask));
    end
  endfunction

  // The master serves a queue of commands from one process, so that a call
  // costs a push and, where the caller needs the answer, a wait. The same
  // process also waits for traffic to drain and checks the state at rest.
  localparam bit [1:0] OP_WRITE = 2'd0;
  localparam bit [1:0] OP_READ = 2'd1;
  localparam bit [1:0] OP_QUIET = 2'd2;
  localparam bit [1:0] OP_REST = 2'd3;

  typedef struct packed {
    bit [1:0] op;
    bit [15:0] addr;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [7:0] aw_delay;
    bit [7:0] w_delay;
  } command_t;

  command_t command_queue [$];
  longint commands_issued = 0;
  longint commands_done = 0;
  logic [1:0] last_resp = '0;
  logic [31:0] last_read_data = '0;

  task automatic serve_write(input command_t command, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit accepted;
    longint start;
    resp = 2'bxx;
    @(posedge axi_clk);
    while (axi_low) @(posedge axi_clk);
    axi_abort = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    accepted = 1'b0;
    start = cycle;
    awaddr_next = command.addr;
    wdata_next = command.data;
    wstrb_next = command.strobe;
    if (command.aw_delay == 0) awvalid_next = 1'b1;
    if (command.w_delay == 0) wvalid_next = 1'b1;
    while (1) begin
      @(posedge axi_clk);
      if (axi_abort) begin
        awvalid_next = 1'b0;
        wvalid_next = 1'b0;
        if (accepted && model.pending != null) orphan_commit = 1'b1;
        write_outstanding = 1'b0;
        inflight_commit = 1'b0;
        return;
      end
      if (awvalid && awready === 1'b1) begin
        aw_done = 1'b1;
        awvalid_next = 1'b0;
      end
      if (wvalid && wready === 1'b1) begin
        w_done = 1'b1;
        wvalid_next = 1'b0;
      end
      if (!aw_done && !awvalid && cycle - start >= 2 * longint'(command.aw_delay)) awvalid_next = 1'b1;
      if (!w_done && !wvalid && cycle - start >= 2 * longint'(command.w_delay)) wvalid_next = 1'b1;
      if (accepted && bvalid === 1'b1 && bready) begin
        resp = bresp;
        write_outstanding = 1'b0;
        command_end(1'b1, command.addr, command.data, command.strobe, bresp, 32'd0);
        return;
      end
      if (!accepted && aw_done && w_done) begin
        accepted = 1'b1;
        write_outstanding = 1'b1;
        command_begin(1'b1, command.addr, command.data, command.strobe);
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h timed out", command.addr));
      end
    end
  endtask

  task automatic serve_read(input command_t command, output logic [31:0] data, output logic [1:0] resp);
    bit accepted;
    longint start;
    resp = 2'bxx;
    data = 'x;
    @(posedge axi_clk);
    while (axi_low) @(posedge axi_clk);
    axi_abort = 1'b0;
    accepted = 1'b0;
    start = cycle;
    araddr_next = command.addr;
    arvalid_next = 1'b1;
    while (1) begin
      @(posedge axi_clk);
      if (axi_abort) begin
        arvalid_next = 1'b0;
        read_outstanding = 1'b0;
        return;
      end
      if (accepted && rvalid === 1'b1 && rready) begin
        resp = rresp;
        data = rdata;
        read_outstanding = 1'b0;
        command_end(1'b0, command.addr, 32'd0, 4'hF, rresp, rdata);
        return;
      end
      if (arvalid && arready === 1'b1) begin
        arvalid_next = 1'b0;
        accepted = 1'b1;
        read_outstanding = 1'b1;
        command_begin(1'b0, command.addr, 32'd0, 4'hF);
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h timed out", command.addr));
      end
    end
  endtask

  task automatic server_read(input bit [15:0] addr, output bit [31:0] data);
    command_t command;
    logic [31:0] value;
    logic [1:0] resp;
    command = '0;
    command.op = OP_READ;
    command.addr = addr;
    command.strobe = 4'hF;
    serve_read(command, value, resp);
    data = value;
  endtask

  task automatic server_check(input bit [15:0] addr);
    bit [31:0] data;
    server_read(addr, data);
  endtask

  task automatic server_write(input bit [15:0] addr, input bit [31:0] data);
    command_t command;
    logic [1:0] resp;
    command = '0;
    command.op = OP_WRITE;
    command.addr = addr;
    command.data = data;
    command.strobe = 4'hF;
    serve_write(command, resp);
  endtask

  function automatic bit port_quiet(int p);
    return ing_items[p].size() == 0 && !has_next[p] && ing_valid[p] !== 1'b1 && board.queued(p) == 0;
  endfunction

  task automatic serve_quiet();
    longint start;
    start = cycle;
    while (!(port_quiet(0) && port_quiet(1) && port_quiet(2) && port_quiet(3))) begin
      @(posedge core_clk);
      if (cycle - start > 200000) fail("traffic never drained");
    end
    repeat (24) @(posedge core_clk);
  endtask

  task automatic serve_rest(input bit clear);
    bit [31:0] value;
    bit [31:0] info;
    bit [31:0] addr_low;
    bit [31:0] addr_high;
    bit found;
    int more;
    repeat (8) @(posedge core_clk);
    server_read(REG_STATUS, value);
    if (value[3:0] != 4'hF) fail($sformatf("STATUS reads %h at rest", value));
    server_check(REG_IRQ_STATUS);
    server_read(REG_ERR_INFO, info);
    server_read(REG_ERR_ADDR_LO, addr_low);
    server_read(REG_ERR_ADDR_HI, addr_high);
    if (model.reports == 0) begin
      if (info[0] || info[15:8] != 0) fail($sformatf("ERR_INFO reads %h with nothing reported", info));
    end else begin
      more = (model.reports - 1 > 255) ? 255 : model.reports - 1;
      if (!info[0] || int'(info[15:8]) != more) begin
        fail($sformatf("ERR_INFO reads %h after %0d reports", info, model.reports));
      end
      found = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (model.first_valid[s] && int'(info[5:4]) == s && model.first_classes[s][info[3:1]]
            && model.first_addr[s] == {addr_high, addr_low}) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("error log holds class %0d slice %0d address %h, which no slice reported first",
                       info[3:1], info[5:4], {addr_high, addr_low}));
      end
    end
    server_check(REG_CNT_PIECES);
    server_check(REG_CNT_DROPS);
    server_check(REG_CNT_CORRECTED);
    repeat (6) @(posedge core_clk);
    if ((model.irq_maybe & model.irq_enable) == 0 && irq !== |(model.irq_status & model.irq_enable)) begin
      fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, model.irq_status, model.irq_enable));
    end
    if (err_log_valid !== (model.reports != 0)) fail($sformatf("err_log_valid is %b", err_log_valid));
    if (!model.irq_maybe[1] && err_uncorrectable !== model.irq_status[1]) begin
      fail($sformatf("err_uncorrectable is %b", err_uncorrectable));
    end
    if (clear) begin
      server_write(REG_ERR_INFO, 32'd0);
      server_write(REG_IRQ_STATUS, 32'h7);
      server_write(REG_CNT_PIECES, 32'd0);
      server_write(REG_CNT_DROPS, 32'd0);
      server_write(REG_CNT_CORRECTED, 32'd0);
    end
  endtask


  initial begin
    command_t command;
    logic [1:0] resp;
    logic [31:0] data;
    forever begin
      wait (command_queue.size() > 0);
      command = command_queue[0];
      data = '0;
      resp = '0;
      case (command.op)
        OP_WRITE: serve_write(command, resp);
        OP_READ: serve_read(command, data, resp);
        OP_QUIET: serve_quiet();
        default: serve_rest(command.data[0]);
      endcase
      last_resp = resp;
      last_read_data = data;
      void'(command_queue.pop_front());
      commands_done = commands_done + 1;
    end
  end

  function automatic void axi_push(bit [1:0] op, bit [15:0] addr, bit [31:0] data, bit [3:0] strobe, int aw_delay,
                                   int w_delay);
    command_t command;
    command.op = op;
    command.addr = addr;
    command.data = data;
    command.strobe = strobe;
    command.aw_delay = 8'(aw_delay);
    command.w_delay = 8'(w_delay);
    command_queue.push_back(command);
    commands_issued = commands_issued + 1;
  endfunction

  task automatic axi_sync();
    wait (commands_done == commands_issued);
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
    axi_push(OP_WRITE, addr, data, strobe, aw_delay, w_delay);
    axi_sync();
    resp = last_resp;
  endtask

  task automatic axi_read(input bit [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_push(OP_READ, addr, 32'd0, 4'hF, 0, 0);
    axi_sync();
    data = last_read_data;
    resp = last_resp;
  endtask

  // Register helpers; those without an answer only queue their commands

  function automatic void wr(bit [15:0] addr, bit [31:0] data);
    axi_push(OP_WRITE, addr, data, 4'hF, 0, 0);
  endfunction

  function automatic void rd_check(bit [15:0] addr);
    axi_push(OP_READ, addr, 32'd0, 4'hF, 0, 0);
  endfunction

  task automatic rd(input bit [15:0] addr, output bit [31:0] data);
    axi_push(OP_READ, addr, 32'd0, 4'hF, 0, 0);
    axi_sync();
    data = last_read_data;
  endtask

  task automatic wait_quiet();
    axi_push(OP_QUIET, 16'd0, 32'd0, 4'hF, 0, 0);
    axi_sync();
  endtask

  task automatic check_rest(input bit clear);
    axi_push(OP_REST, 16'd0, {31'd0, clear}, 4'hF, 0, 0);
    axi_sync();
  endtask

  function automatic void program_window(int slice, int window, bit [41:0] base, bit [41:0] limit, bit [15:0] tag,
                                         bit [15:0] mask, bit [3:0] domain, bit [11:0] offset, bit enable);
    wr(window_address(slice, window, WIN_BASE_LO), base[31:0]);
    wr(window_address(slice, window, WIN_BASE_HI), {22'b0, base[41:32]});
    wr(window_address(slice, window, WIN_LIMIT_LO), limit[31:0]);
    wr(window_address(slice, window, WIN_LIMIT_HI), {22'b0, limit[41:32]});
    wr(window_address(slice, window, WIN_MATCH), {mask, tag});
    wr(window_address(slice, window, WIN_CONFIG), {enable, 3'b0, offset, 12'b0, domain});
  endfunction

  function automatic void write_dir(int index, bit [19:0] fields);
    wr(dir_address(index, 1'b0), {12'b0, fields});
    wr(dir_address(index, 1'b1), 32'd0);
  endfunction

  function automatic void write_leaf(int slice, int entry, bit [41:0] target, bit r, bit w, bit v);
    wr(leaf_address(slice, entry, 1'b0), target[31:0]);
    wr(leaf_address(slice, entry, 1'b1), {19'b0, v, w, r, target[41:32]});
  endfunction

  function automatic void arm_injection(bit [63:0] mask);
    wr(REG_INJECT_LO, mask[31:0]);
    wr(REG_INJECT_HI, mask[63:32]);
    wr(REG_INJECT_CTRL, 32'd1);
  endfunction

  function automatic void send(int port, bit [127:0] hdr, bit [15:0] sideband, int gap);
    item_t item;
    item.hdr = hdr;
    item.sideband = sideband;
    item.gap = 16'(gap);
    ing_items[port].push_back(item);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Translation universe shared by most runs: domains 0 to 3, regions 0 to 7,
  // blocks 0 to 3 and granules 0 to 7, every entry written


  function automatic void write_universe(int valid_percent, int permission_percent);
    bit [19:0] fields;
    for (int d = 0; d < 4; d++) begin
      for (int r = 0; r < 8; r++) begin
        for (int s = 0; s < 4; s++) begin
          fields[5 * s +: 4] = 4'(rnd_range(0, 3));
          fields[5 * s + 4] = chance(valid_percent);
        end
        write_dir(64 * d + r, fields);
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int g = 0; g < 8; g++) begin
          write_leaf(s, 64 * b + g, random_target(), chance(permission_percent), chance(permission_percent),
                     chance(valid_percent));
        end
      end
    end
  endfunction

  // Slice p's two home windows map to regions p and p + 4, so port p reads bank p only
  function automatic void home_windows();
    for (int p = 0; p < 4; p++) begin
      stim.home_base[p][0] = 42'h10000 + 42'(p * 42'h1000);
      stim.home_base[p][1] = stim.home_base[p][0] + 42'h100;
      program_window(p, 0, stim.home_base[p][0], stim.home_base[p][0] + 7, 16'h0, 16'h0, 4'(p), 12'(64 * p), 1'b1);
      program_window(p, 1, stim.home_base[p][1], stim.home_base[p][1] + 7, 16'h0, 16'h0, 4'(p), 12'(64 * (p + 4)), 1'b1);
    end
  endfunction

  // Writes the directory word and leaf entry that a lookup would read, where
  // the bench has not written them yet
  task automatic ensure_mapped(input int p, input bit [63:0] addr, input bit [15:0] sideband);
    int winner;
    bit [42:0] sum;
    int index;
    int entry;
    bit [44:0] data;
    bit [19:0] fields;
    ecc_status_t status;
    axi_sync();
    winner = select_window(model.tables, p, addr, sideband);
    if (winner < 0) return;
    sum = {1'b0, addr[51:10] - model.tables.base[p][winner]} + 43'(model.tables.offset[p][winner]);
    if (sum >= 43'd4096) return;
    index = {model.tables.domain[p][winner], sum[11:6]};
    if (!model.tables.dir_known[index]) begin
      fields = 20'(rnd());
      fields[5 * p + 4] = 1'b1;
      write_dir(index, fields);
      axi_sync();
    end
    status = decode_word(model.tables.dir[index], DIR_DATA_BITS, DIR_CHECK_BITS - 1, data);
    if (status == ECC_UNCORRECTABLE || !data[5 * p + 4]) return;
    entry = {data[5 * p +: 4], sum[5:0]};
    if (!model.tables.leaf_known[p][entry]) begin
      write_leaf(p, entry, random_target(), 1'b1, 1'b1, 1'b1);
    end
  endtask

  // Keeps every port's ingress queue filled while the run changes tables
  bit feeding = 1'b0;
  int feed_other = 0;
  int feed_atomic = 0;

  task automatic feed_start();
    feeding = 1'b1;
    fork
      while (feeding) begin
        for (int p = 0; p < 4; p++) begin
          while (ing_items[p].size() < 6 && !paused_strict[p]) begin
            send(p, home_request(p, feed_other, feed_atomic), 16'(rnd()), chance(20) ? rnd_range(1, 6) : 0);
          end
        end
        @(posedge core_clk);
      end
    join_none
  endtask

  task automatic feed_stop();
    feeding = 1'b0;
    @(posedge core_clk);
  endtask

  // Sustained throughput, then latency on idle ports

  task automatic run_workload();
    longint start;
    longint counts [4];
    real worst;
    real rate;
    bit [63:0] addr;
    write_universe(100, 100);
    home_windows();
    axi_sync();

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 700; i++) begin
        send(p, home_request(p, 5, 5), 16'(rnd()), 0);
      end
    end
    cycles(200);
    start = cycle;
    for (int p = 0; p < 4; p++) counts[p] = egress_count[p];
    cycles(1000);
    worst = 2.0;
    for (int p = 0; p < 4; p++) begin
      if (ing_items[p].size() == 0) fail("workload ran out of requests inside the measured window");
      rate = real'(egress_count[p] - counts[p]) / real'(cycle - start);
      if (rate < worst) worst = rate;
    end
    wait_quiet();

    // one request at a time
    timed_phase = 1'b1;
    for (int p = 0; p < 4; p++) begin
      addr = home_addr(p, 0);
      send(p, memory_hdr(KIND_MRD, 1'b0, addr + 64'h40, 1), 16'h0, 0);
      wait_quiet();
      send(p, memory_hdr(KIND_MWR, 1'b1, addr + 64'h400, 16), 16'h0, 0);
      wait_quiet();
      send(p, memory_hdr(KIND_MRD, 1'b0, addr, 1024), 16'h0, 0);
      wait_quiet();
      send(p, memory_hdr(KIND_MWR, 1'b0, addr + 64'h1000, 1024), 16'h0, 0);
      wait_quiet();
      send(p, memory_hdr(KIND_MRD, 1'b1, addr + 64'h1000, 1024), 16'h0, 0);
      wait_quiet();
      send(p, memory_hdr(KIND_MWR, 1'b0, addr + 64'h3F0, 8), 16'h0, 0);
      wait_quiet();
      send(p, memory_hdr(KIND_CAS, 1'b0, addr + 64'h10, 4), 16'h0, 0);
      wait_quiet();
      send(p, other_hdr(), 16'h0, 0);
      wait_quiet();
    end
    timed_phase = 1'b0;

    $display("FIGURE slots_per_port_cycle %0.3f", worst);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (!latency_exact) fail("latency on an idle port is not 10 + i cycles for piece i");
  endtask

  // Splitting, malformed requests, AtomicOps and pass-through

  task automatic run_splits();
    bit [63:0] rw;
    bit [63:0] ro;
    bit [63:0] wo;
    bit [63:0] none;
    bit [63:0] addr;
    bit [63:0] bases [4];
    kind_t atomics [3];
    int length;
    write_universe(100, 100);
    home_windows();

    // read-only (domain 4) and write-only (domain 5) windows on slice 0
    write_dir(64 * 4, {15'b0, 1'b1, 4'd4});
    write_dir(64 * 5, {15'b0, 1'b1, 4'd5});
    for (int g = 0; g < 8; g++) begin
      write_leaf(0, 64 * 4 + g, random_target(), 1'b1, 1'b0, 1'b1);
      write_leaf(0, 64 * 5 + g, random_target(), 1'b0, 1'b1, 1'b1);
    end
    program_window(0, 2, 42'h20000, 42'h20007, 16'h0, 16'h0, 4'd4, 12'd0, 1'b1);
    program_window(0, 3, 42'h20100, 42'h20107, 16'h0, 16'h0, 4'd5, 12'd0, 1'b1);
    rw = home_addr(0, 0);
    ro = {12'b0, 42'h20000, 10'd0};
    wo = {12'b0, 42'h20100, 10'd0};
    none = {12'b0, 42'h30000, 10'd0};
    bases[0] = rw;
    bases[1] = ro;
    bases[2] = wo;
    bases[3] = none;
    axi_sync();
    ready_percent[2] = 60;
    ready_percent[3] = 40;
    for (int p = 1; p < 4; p++) begin
      for (int i = 0; i < 150; i++) send(p, home_request(p, 10, 10), 16'h0, chance(10) ? 3 : 0);
    end

    // the example of the specification and pieces of one DW at the cut
    send(0, memory_hdr_be(KIND_MWR, 1'b0, rw + 64'h3F8, 4, 4'b0011, 4'b1100), 16'h0, 0);
    send(0, memory_hdr_be(KIND_MWR, 1'b0, rw + 64'h3FC, 2, 4'b0110, 4'b1000), 16'h0, 0);
    send(0, memory_hdr_be(KIND_MWR, 1'b1, rw + 64'h7FC, 2, 4'b1110, 4'b0011), 16'h0, 0);
    send(0, memory_hdr_be(KIND_MRD, 1'b0, rw + 64'h3FC, 1, 4'b0100, 4'b0000), 16'h0, 0);
    send(0, memory_hdr_be(KIND_MRD, 1'b0, rw + 64'h3FC, 258, 4'b1000, 4'b0001), 16'h0, 0);
    send(0, other_hdr(), 16'h0, 0);
    send(0, memory_hdr(KIND_MRD, 1'b0, rw, 1024), 16'h0, 0);
    send(0, memory_hdr(KIND_MWR, 1'b1, rw + 64'h1000, 1024), 16'h0, 0);
    send(0, memory_hdr(KIND_MRD, 1'b1, rw + 64'h4, 1023), 16'h0, 0);
    send(0, memory_hdr(KIND_MWR, 1'b0, rw + 64'h1400, 256), 16'h0, 0);
    send(0, memory_hdr(KIND_MRD, 1'b0, rw + 64'h1400, 257), 16'h0, 0);

    // malformed: across 4 KB
    send(0, memory_hdr(KIND_MWR, 1'b0, rw + 64'hFFC, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_MRD, 1'b1, rw + 64'h800, 513), 16'h0, 0);
    send(0, memory_hdr(KIND_MRD, 1'b0, rw + 64'h4, 1024), 16'h0, 0);
    send(0, memory_hdr(KIND_MRDLK, 1'b0, rw + 64'h1FF0, 8), 16'h0, 0);
    send(0, other_hdr(), 16'h0, 0);

    // back to back, every second request across 1 KB
    for (int i = 0; i < 40; i++) begin
      addr = rw + 64'(rnd_range(0, 1) * 4096);
      if (i % 2 == 0) begin
        addr += 64'(1024 * rnd_range(0, 3) + 4 * rnd_range(0, 200));
        send(0, memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, chance(50), addr, rnd_range(1, 50)), 16'h0, 0);
      end else begin
        addr += 64'(1024 * rnd_range(0, 2) + 1024 - 4 * rnd_range(1, 100));
        send(0, memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, chance(50), addr, rnd_range(101, 400)), 16'h0, 0);
      end
    end

    // random lengths and offsets, some across 4 KB
    for (int i = 0; i < 60; i++) begin
      length = chance(50) ? rnd_range(1, 1024) : rnd_range(1, 64);
      addr = rw + 64'(4 * rnd_range(0, 2047));
      send(0, memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, chance(50), addr, length), 16'(rnd()), 0);
      if (chance(25)) send(0, other_hdr(), 16'h0, 0);
    end

    // AtomicOps and MRdLk in read-write, read-only, write-only and no window
    atomics[0] = KIND_FETCHADD;
    atomics[1] = KIND_SWAP;
    atomics[2] = KIND_CAS;
    for (int b = 0; b < 4; b++) begin
      for (int f = 0; f < 2; f++) begin
        for (int k = 0; k < 3; k++) begin
          length = (atomics[k] == KIND_CAS) ? 4 : 2;
          send(0, memory_hdr(atomics[k], f[0], bases[b] + 64'h108, length), 16'h0, 0);
          send(0, memory_hdr(atomics[k], f[0], bases[b] + 64'h204, length / 2), 16'h0, 0);
        end
        send(0, memory_hdr(KIND_MRDLK, f[0], bases[b] + 64'h3F0, 8), 16'h0, 0);
        send(0, memory_hdr(KIND_MRD, f[0], bases[b] + 64'h10, 2), 16'h0, 0);
        send(0, memory_hdr(KIND_MWR, f[0], bases[b] + 64'h10, 2), 16'h0, 0);
        send(0, other_hdr(), 16'h0, 0);
      end
    end

    // AtomicOp lengths and alignment
    send(0, memory_hdr(KIND_CAS, 1'b0, rw + 64'h3FC, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b1, rw + 64'hFFC, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b0, rw + 64'h3F8, 4), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b0, rw + 64'h3F0, 8), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b0, rw + 64'h3F8, 8), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b0, rw + 64'h3FC, 4), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b1, rw + 64'h100, 1), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b0, rw + 64'h100, 16), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b0, rw + 64'h100, 3), 16'h0, 0);
    send(0, memory_hdr(KIND_FETCHADD, 1'b0, rw + 64'hFF8, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_FETCHADD, 1'b0, rw + 64'hFFC, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_FETCHADD, 1'b1, rw + 64'hFFC, 1), 16'h0, 0);
    send(0, memory_hdr(KIND_FETCHADD, 1'b0, rw + 64'h100, 3), 16'h0, 0);
    send(0, memory_hdr(KIND_SWAP, 1'b0, rw + 64'h104, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_SWAP, 1'b1, rw + 64'h100, 1024), 16'h0, 0);
    send(0, memory_hdr(KIND_SWAP, 1'b0, rw + 64'h7F8, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_FETCHADD, 1'b0, none + 64'h104, 2), 16'h0, 0);
    send(0, memory_hdr(KIND_CAS, 1'b1, ro + 64'h3FC, 2), 16'h0, 0);

    // 4 KB completion with data, and a malformed 4 KB write, whose LENGTH is 1,024
    send(0, stim.make_hdr(3'b010, 5'b01010, {rnd(), rnd()}, 0, 4'(rnd()), 4'(rnd())), 16'h0, 0);
    send(0, memory_hdr(KIND_MWR, 1'b0, rw + 64'h400, 1024), 16'h0, 0);
    send(0, memory_hdr(KIND_MWR, 1'b1, rw + 64'h1000, 1024), 16'h0, 0);

    // pass-through of every other kind
    for (int i = 0; i < 30; i++) send(0, other_hdr(), 16'(rnd()), chance(30) ? 1 : 0);
    wait_quiet();
    check_rest(1'b1);
  endtask

  // Window selection: nested, overlapping, tagged and offset windows

  task automatic window_set(input int slice, input int window, output bit [41:0] base, output bit [41:0] limit,
                            output bit [15:0] tag, output bit [15:0] mask, output bit [3:0] domain,
                            output bit [11:0] offset, output bit enable);
    tag = '0;
    mask = '0;
    offset = '0;
    enable = 1'b1;
    domain = 4'(window);
    if (slice == 0 && window < 16) begin
      case (window)
        0: begin base = 42'h1000; limit = 42'h1FFF; domain = 4'd1; end
        1: begin base = 42'h1100; limit = 42'h11FF; domain = 4'd2; end
        2: begin base = 42'h1180; limit = 42'h118F; domain = 4'd3; offset = 12'h40; mask = 16'h0001; end
        3: begin base = 42'h1180; limit = 42'h118F; domain = 4'd4; offset = 12'h80; tag = 16'h0001; mask = 16'h0001; end
        4: begin base = 42'h1150; limit = 42'h1250; domain = 4'd5; end
        5: begin base = 42'h2000; limit = 42'h203F; domain = 4'd6; end
        6: begin base = 42'h3000; limit = 42'h303F; domain = 4'd6; offset = 12'h40; end
        7: begin base = 42'h4000; limit = 42'h4FFF; domain = 4'd7; offset = 12'h800; end
        8: begin base = 42'h0; limit = '1; domain = 4'd8; end
        9: begin base = 42'h5000; limit = 42'h5003; domain = 4'd9; enable = 1'b0; end
        10: begin base = 42'h6010; limit = 42'h6000; domain = 4'd9; end
        11: begin base = '1 - 42'd7; limit = '1; domain = 4'd9; offset = 12'hFC0; end
        12: begin base = 42'h7000; limit = 42'h7000; domain = 4'd10; offset = 12'hFFF; end
        13: begin base = 42'h7000; limit = 42'h7001; domain = 4'd10; offset = 12'hFFF; end
        14: begin base = 42'h1180; limit = 42'h118F; domain = 4'd11; tag = 16'hABCD; mask = 16'hFF00; end
        default: begin base = 42'h1100; limit = 42'h11FF; domain = 4'd12; end
      endcase
      return;
    end
    base = 42'h8000 + 42'(rnd_range(0, 255) * 16);
    case (rnd_range(0, 4))
      0: limit = base;
      1: limit = base + 42'(rnd_range(1, 7));
      2: limit = base + 42'(rnd_range(8, 63));
      3: limit = base + 42'(rnd_range(64, 4095));
      default: limit = base + 42'(rnd_range(0, 20000));
    endcase
    if (chance(30)) begin
      mask = 16'(rnd());
      tag = 16'(rnd());
    end
    domain = 4'(rnd());
    offset = chance(50) ? 12'(64 * rnd_range(0, 63)) : 12'(rnd());
    enable = chance(90);
  endtask

  // A probe of one DW at a granule, sent once its directory word and leaf entry exist
  task automatic window_probe(input int slice, input bit [41:0] granule, input bit [15:0] sideband,
                              inout item_t probes [$]);
    item_t item;
    bit [63:0] addr;
    addr = {12'b0, granule, 8'(rnd()), 2'b00};
    ensure_mapped(slice, addr, sideband);
    item.hdr = memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, addr[63:32] != 0 || chance(30), addr, 1);
    item.sideband = sideband;
    item.gap = '0;
    probes.push_back(item);
  endtask

  task automatic send_probes(input int slice, input item_t probes [$]);
    axi_sync();
    foreach (probes[i]) ing_items[slice].push_back(probes[i]);
  endtask

  // Every tag bit of every window: disjoint windows of four granules, first with
  // the full mask, where one flipped sideband bit must miss, then with a random
  // mask, where flipping every unmasked bit must still hit
  task automatic window_tags();
    bit [41:0] base;
    bit [15:0] tag [4][WINDOWS];
    bit [15:0] mask [4][WINDOWS];
    item_t probes [$];
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          base = 42'h50000 + 42'(s * 42'h1000) + 42'(w * 42'h10);
          tag[s][w] = 16'(rnd());
          mask[s][w] = (round == 0) ? 16'hFFFF : 16'(rnd());
          program_window(s, w, base, base + 3, tag[s][w], mask[s][w], 4'd9, 12'd0, 1'b1);
        end
      end
      axi_sync();
      for (int s = 0; s < 4; s++) begin
        probes.delete();
        for (int w = 0; w < WINDOWS; w++) begin
          base = 42'h50000 + 42'(s * 42'h1000) + 42'(w * 42'h10);
          window_probe(s, base + 42'(rnd_range(0, 3)), tag[s][w] ^ ~mask[s][w], probes);
          for (int b = 0; b < 16; b++) begin
            if (mask[s][w][b]) window_probe(s, base + 42'(rnd_range(0, 3)), tag[s][w] ^ 16'(1 << b), probes);
          end
        end
        send_probes(s, probes);
      end
      wait_quiet();
      check_rest(1'b1);
    end
  endtask

  // Size order: eight nested windows of distinct sizes and an overlapping pair of
  // equal size, committed in random order. At the edges of each nested window every
  // larger one also hits, so a wrong order bit between any two changes the winner.
  task automatic window_order(input int slice, input int round);
    int picked [WINDOWS];
    int swap;
    int other;
    int level;
    int commit [10];
    bit [41:0] center;
    bit [41:0] below;
    bit [41:0] above;
    bit [41:0] size;
    bit [41:0] base [10];
    bit [41:0] limit [10];
    item_t probes [$];

    // ten windows picked at random, the last window in round 0 and window 0 in round 1
    for (int i = 0; i < WINDOWS; i++) picked[i] = i;
    for (int i = WINDOWS - 1; i > 0; i--) begin
      other = rnd_range(0, i);
      swap = picked[i];
      picked[i] = picked[other];
      picked[other] = swap;
    end
    for (int i = 0; i < WINDOWS; i++) begin
      if ((round == 0 && picked[i] == WINDOWS - 1) || (round == 1 && picked[i] == 0)) begin
        other = rnd_range(0, 9);
        picked[i] = picked[other];
        picked[other] = (round == 0) ? WINDOWS - 1 : 0;
      end
    end

    // nested windows from the inside out; in rounds 1 and 2 the outermost one
    // is far larger, so that the high bits of the sizes decide
    center = 42'h70000 + 42'(slice * 42'h1000) + 42'(round * 42'h200);
    below = 0;
    above = 0;
    for (int k = 0; k < 8; k++) begin
      below += 42'(rnd_range(k == 0 ? 0 : 1, 3));
      above += 42'(rnd_range(1, 3));
      base[k] = center - below;
      limit[k] = center + above;
    end
    if (round == 1) limit[7] = center + 42'h2_0000_0000;
    if (round == 2) begin
      base[7] = '0;
      limit[7] = '1;
    end
    size = 42'(rnd_range(3, 12));
    base[8] = center + 42'h100;
    base[9] = base[8] + 42'(rnd_range(1, 3));
    limit[8] = base[8] + size;
    limit[9] = base[9] + size;

    // commit in random order
    for (int i = 0; i < 10; i++) commit[i] = i;
    for (int i = 9; i > 0; i--) begin
      other = rnd_range(0, i);
      swap = commit[i];
      commit[i] = commit[other];
      commit[other] = swap;
    end
    foreach (commit[i]) begin
      level = commit[i];
      program_window(slice, picked[level], base[level], limit[level], 16'(rnd()), 16'h0, 4'(picked[level]),
                     (picked[level] >= 16) ? 12'd64 : 12'd0, 1'b1);
    end
    axi_sync();

    // each window's own edges and the granules just outside them
    probes.delete();
    for (int k = 0; k < 8; k++) begin
      window_probe(slice, base[k], 16'(rnd()), probes);
      window_probe(slice, limit[k], 16'(rnd()), probes);
      window_probe(slice, base[k] - 1, 16'(rnd()), probes);
      window_probe(slice, limit[k] + 1, 16'(rnd()), probes);
    end
    for (bit [41:0] g = base[8] - 1; g <= limit[9] + 1; g++) begin
      window_probe(slice, g, 16'(rnd()), probes);
    end
    send_probes(slice, probes);
  endtask

  task automatic run_windows();
    bit [41:0] base;
    bit [41:0] limit;
    bit [15:0] tag;
    bit [15:0] mask;
    bit [3:0] domain;
    bit [11:0] offset;
    bit enable;
    bit [41:0] points [7];
    bit [63:0] addr;
    bit [15:0] sideband;
    bit [19:0] fields;
    item_t probes [$];
    item_t item;

    // every window of every slice, back to back
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        window_set(s, w, base, limit, tag, mask, domain, offset, enable);
        program_window(s, w, base, limit, tag, mask, domain, offset, enable);
      end
    end

    // probes at each edge and inside, with and without a matching tag
    axi_sync();
    for (int s = 0; s < 4; s++) begin
      probes.delete();
      for (int w = 0; w < WINDOWS; w++) begin
        base = model.tables.base[s][w];
        limit = model.tables.limit[s][w];
        points[0] = base - 1;
        points[1] = base;
        points[2] = base + ((limit - base) >> 1);
        points[3] = limit;
        points[4] = limit + 1;
        points[5] = base + 1;
        points[6] = limit - 1;
        for (int i = 0; i < 7; i++) begin
          for (int t = 0; t < 2; t++) begin
            if (t == 1 && model.tables.mask[s][w] == 0) continue;
            sideband = (t == 0) ? model.tables.tag[s][w] ^ (16'(rnd()) & ~model.tables.mask[s][w])
                                : ~model.tables.tag[s][w];
            addr = {12'b0, points[i], 8'(rnd()), 2'b00};
            if (i == 2 && t == 0 && chance(20)) addr[63:52] = 12'(rnd_range(1, 4095));
            ensure_mapped(s, addr, sideband);
            item.hdr = memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, addr[63:32] != 0 || chance(30), addr, 1);
            item.sideband = sideband;
            item.gap = '0;
            probes.push_back(item);
          end
        end
      end
      axi_sync();
      foreach (probes[i]) ing_items[s].push_back(probes[i]);
    end
    wait_quiet();

    // read back every window
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        for (int r = 0; r < 6; r++) rd_check(window_address(s, w, 5'(4 * r)));
      end
    end
    check_rest(1'b1);

    // directory words of domains 0 to 15, regions 0 and 1, valid for every slice
    for (int d = 0; d < 16; d++) begin
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 4; s++) fields[5 * s +: 5] = {1'b1, 4'(rnd())};
        write_dir(64 * d + r, fields);
      end
    end

    // every tag bit, then the size order in three rounds
    window_tags();
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) window_order(s, round);
      wait_quiet();
      check_rest(1'b1);
    end
  endtask

  // Commits of windows, directory words and leaf entries under traffic

  task automatic run_commits();
    bit [63:0] review;
    bit [19:0] fields;
    bit [41:0] target;
    int entry;
    int slice;
    int action;
    int moved;
    int moved_window;
    write_universe(100, 100);
    home_windows();

    // the review's case: granule 0x96 lies in W2 (0 to 0x3FF, domain 1) and in
    // W3 (0 to 0xFFF, domain 2), and W3 moves away and back
    program_window(0, 2, 42'h0, 42'h3FF, 16'h0, 16'h0, 4'd1, 12'h02A, 1'b1);
    program_window(0, 3, 42'h0, 42'hFFF, 16'h0, 16'h0, 4'd2, 12'h06A, 1'b1);
    review = 64'h25800;
    axi_sync();
    for (int p = 0; p < 4; p++) ready_percent[p] = 70;
    moved = 0;

    for (int i = 0; i < 90; i++) begin
      for (int p = 0; p < 4; p++) begin
        while (ing_items[p].size() < 10) begin
          if (p == 0 && chance(60)) begin
            send(0, memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, chance(30), review + 64'(1024 * rnd_range(0, 7))
                               + 64'(4 * rnd_range(0, 200)), rnd_range(1, 50)), 16'h0, 0);
          end else begin
            send(p, home_request(p, 5, 5), 16'(rnd()), 0);
          end
        end
      end
      cycles(rnd_range(0, 9));
      action = rnd_range(0, 99);
      if (action < 25) begin
        wr(window_address(0, 3, WIN_BASE_LO), moved ? 32'h0 : 32'h18000);
        wr(window_address(0, 3, WIN_LIMIT_LO), moved ? 32'hFFF : 32'h1803F);
        wr(window_address(0, 3, WIN_BASE_HI), 32'h0);
        wr(window_address(0, 3, WIN_LIMIT_HI), 32'h0);
        wr(window_address(0, 3, WIN_MATCH), 32'h0);
        axi_sync();
        cycles(rnd_range(0, 7));
        wr(window_address(0, 3, WIN_CONFIG), {1'b1, 3'b0, 12'h06A, 12'b0, 4'd2});
        moved = !moved;
      end else if (action < 45) begin
        slice = rnd_range(0, 3);
        moved_window = rnd_range(0, 1);
        program_window(slice, moved_window, stim.home_base[slice][moved_window], stim.home_base[slice][moved_window] + 7,
                       16'h0, 16'h0, 4'(rnd_range(0, 3)), 12'(64 * (slice + 4 * moved_window)), chance(85));
        axi_sync();
        if (!model.tables.enable[slice][0] && chance(50)) begin
          program_window(slice, 0, stim.home_base[slice][0], stim.home_base[slice][0] + 7, 16'h0, 16'h0, 4'(slice),
                         12'(64 * slice), 1'b1);
        end
      end else if (action < 70) begin
        fields = 20'(rnd());
        for (int s = 0; s < 4; s++) begin
          fields[5 * s + 3 -: 2] = 2'b00;
          fields[5 * s + 4] = chance(85);
        end
        write_dir(64 * rnd_range(0, 3) + rnd_range(0, 7), fields);
      end else begin
        entry = 64 * rnd_range(0, 3) + rnd_range(0, 7);
        slice = rnd_range(0, 3);
        target = model.tables.leaf[slice][entry][41:0];
        target = chance(50) ? (target & ~(42'(1) << rnd_range(0, 41))) ^ (42'(1) << rnd_range(0, 41)) : ~target;
        write_leaf(slice, entry, target, chance(90), chance(90), chance(90));
      end
      axi_sync();
    end

    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 30; i++) send(p, home_request(p, 5, 5), 16'h0, 0);
      for (int i = 0; i < 8; i++) send(0, memory_hdr(KIND_MRD, 1'b0, review + 64'(1024 * i), 1), 16'h0, 0);
    end
    wait_quiet();
    check_rest(1'b1);
  endtask

  // Directory bank conflicts and random egress back-pressure

  task automatic run_conflicts();
    int rest;
    write_universe(100, 100);

    // ports 0 and 1 read bank 0 only, ports 2 and 3 banks 0 and 1; slices 0 and 1 share words
    for (int p = 0; p < 4; p++) begin
      stim.home_base[p][0] = 42'h40000 + 42'(p * 42'h1000);
      stim.home_base[p][1] = stim.home_base[p][0] + 42'h100;
      program_window(p, 0, stim.home_base[p][0], stim.home_base[p][0] + 7, 16'h0, 16'h0, 4'(p / 2), 12'd0, 1'b1);
      program_window(p, 1, stim.home_base[p][1], stim.home_base[p][1] + 7, 16'h0, 16'h0, 4'(3 - p / 2),
                     (p < 2) ? 12'd256 : 12'd64, 1'b1);
    end

    // ready changes in mid-cycle, then bursts of back-pressure
    axi_sync();
    ready_at_negedge = 1'b1;
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 50;
      for (int i = 0; i < 250; i++) send(p, home_request(p, 5, 5), 16'h0, chance(10) ? rnd_range(1, 4) : 0);
    end
    for (int i = 0; i < 40; i++) begin
      rd_check(dir_address(64 * rnd_range(0, 3) + 4 * rnd_range(0, 1), rnd_range(0, 1)));
      rd_check(leaf_address(rnd_range(0, 3), 64 * rnd_range(0, 3) + rnd_range(0, 7), rnd_range(0, 1)));
    end
    axi_sync();
    ready_at_negedge = 1'b0;
    cycles(2);
    rest = 0;
    while (board.queued_all() > 0 || ing_items[0].size() + ing_items[1].size() + ing_items[2].size()
           + ing_items[3].size() > 0) begin
      for (int p = 0; p < 4; p++) ready_percent[p] = chance(30) ? 0 : 100;
      cycles(rnd_range(5, 60));
      rest++;
      if (rest > 2000) fail("conflicts run never drained");
    end
    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 100; i++) send(p, home_request(p, 0, 0), 16'h0, 0);
    end
    wait_quiet();
    check_rest(1'b1);
  endtask

  // Drops, check bits, error log, interrupt and counters

  task automatic error_case(input int port, input bit [127:0] hdr);
    axi_sync();
    send(port, hdr, 16'h0, 0);
    wait_quiet();
    check_rest(1'b1);
  endtask

  // A single-bit error in every stored bit of both tables, on every slice and in
  // every directory bank. Windows 4 to 7 of each slice reach domains 12 to 15,
  // regions 0 to 27, whose words name leaf block 7 for every slice.
  task automatic every_bit_error();
    bit [41:0] base [4][4];
    int index;
    int slice;
    bit [41:0] granule;

    // leaf entries of block 7, bit j injected into entry j
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 4; q++) begin
        base[s][q] = 42'h200000 + 42'(s * 42'h10000) + 42'(q * 42'h1000);
        program_window(s, 4 + q, base[s][q], base[s][q] + 42'h6FF, 16'h0, 16'h0, 4'(12 + q), 12'd0, 1'b1);
      end
      for (int j = 0; j < 54; j++) begin
        arm_injection(64'h1 << ((j < 53) ? j : 63));
        write_leaf(s, 64 * 7 + j, random_target(), 1'b1, 1'b1, 1'b1);
      end
    end

    // 28 directory words per bank, word k of a bank with bit k injected
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 28; r++) begin
        index = 7 * q + r / 4;
        arm_injection(64'h1 << ((index < 27) ? index : 63));
        write_dir(64 * (12 + q) + r, {4{5'h17}});
      end
    end
    axi_sync();

    // a lookup of every entry, and of every word by the slice whose field holds the bit
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 54; j++) begin
        send(s, memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, chance(30), {12'b0, base[s][0] + 42'(j), 8'(rnd()), 2'b00},
                           1), 16'h0, 0);
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 28; r++) begin
        index = 7 * q + r / 4;
        slice = (index < 20) ? index / 5 : rnd_range(0, 3);
        granule = base[slice][q] + 42'(64 * r + rnd_range(0, 53));
        send(slice, memory_hdr(KIND_MRD, chance(30), {12'b0, granule, 8'(rnd()), 2'b00}, 1), 16'h0, 0);
      end
    end
    wait_quiet();
    check_rest(1'b1);
  endtask

  task automatic run_errors();
    bit [63:0] home;
    bit [63:0] spot;
    bit [63:0] mask;
    bit [31:0] info;
    int dir_bits [8];
    int leaf_bits [11];
    write_universe(100, 100);
    home_windows();
    home = home_addr(0, 0);

    // domain 8 region 0 holds the words under test; W3 runs past 4,096 granules
    program_window(0, 2, 42'h8000, 42'h8007, 16'h0, 16'h0, 4'd8, 12'd0, 1'b1);
    program_window(0, 3, 42'h9000, 42'h9FFF, 16'h0, 16'h0, 4'd8, 12'h800, 1'b1);
    spot = {12'b0, 42'h8000, 10'd0};
    write_dir(512, {15'b0, 1'b1, 4'd6});
    for (int g = 0; g < 8; g++) write_leaf(0, 64 * 6 + g, random_target(), 1'b1, 1'b1, 1'b1);
    check_rest(1'b1);
    wr(REG_IRQ_ENABLE, 32'h7);

    // each class alone
    error_case(0, memory_hdr(KIND_MWR, 1'b0, home + 64'hFFC, 2));
    error_case(1, memory_hdr(KIND_FETCHADD, 1'b1, home_addr(1, 0) + 64'h8, 3));
    error_case(0, memory_hdr(KIND_MRD, 1'b0, 64'h3000_0000, 1));
    error_case(0, memory_hdr(KIND_MRD, 1'b1, home | 64'h0010_0000_0000_0000, 1));
    error_case(0, memory_hdr(KIND_MRD, 1'b0, {12'b0, 42'h9900, 10'h40}, 1));
    arm_injection(64'h3);
    write_dir(512, {15'b0, 1'b1, 4'd6});
    error_case(0, memory_hdr(KIND_MRD, 1'b0, spot + 64'h100, 1));
    write_dir(512, {15'b0, 1'b0, 4'd6});
    error_case(0, memory_hdr(KIND_MWR, 1'b0, spot + 64'h100, 1));
    arm_injection(64'h1 << 12);
    write_dir(512, {15'b0, 1'b0, 4'd6});
    error_case(0, memory_hdr(KIND_MWR, 1'b0, spot + 64'h100, 1));
    write_dir(512, {15'b0, 1'b1, 4'd6});
    arm_injection(64'h0030_0000_0000);
    write_leaf(0, 64 * 6 + 1, random_target(), 1'b1, 1'b1, 1'b1);
    error_case(0, memory_hdr(KIND_MRD, 1'b0, spot + 64'h400, 1));
    write_leaf(0, 64 * 6 + 1, random_target(), 1'b1, 1'b1, 1'b0);
    error_case(0, memory_hdr(KIND_MRD, 1'b1, spot + 64'h400, 1));
    write_leaf(0, 64 * 6 + 1, random_target(), 1'b0, 1'b1, 1'b1);
    error_case(0, memory_hdr(KIND_MRDLK, 1'b0, spot + 64'h400, 1));
    write_leaf(0, 64 * 6 + 1, random_target(), 1'b1, 1'b0, 1'b1);
    error_case(0, memory_hdr(KIND_MWR, 1'b0, spot + 64'h400, 1));
    error_case(0, memory_hdr(KIND_SWAP, 1'b0, spot + 64'h400, 1));
    write_leaf(0, 64 * 6 + 1, random_target(), 1'b0, 1'b1, 1'b1);
    error_case(0, memory_hdr(KIND_CAS, 1'b1, spot + 64'h400, 2));

    // single bits in data, check bits, overall parity and unused bits
    dir_bits = '{0, 4, 19, 20, 24, 25, 26, 63};
    foreach (dir_bits[i]) begin
      arm_injection(64'h1 << dir_bits[i]);
      write_dir(512, {15'b0, 1'b1, 4'd6});
      rd_check(dir_address(512, 1'b0));
      rd_check(dir_address(512, 1'b1));
      error_case(0, memory_hdr(KIND_MRD, 1'b0, spot + 64'h80, 1));
    end
    leaf_bits = '{0, 21, 41, 42, 43, 44, 45, 50, 51, 52, 63};
    foreach (leaf_bits[i]) begin
      arm_injection(64'h1 << leaf_bits[i]);
      write_leaf(0, 64 * 6 + 2, random_target(), 1'b1, 1'b1, 1'b1);
      rd_check(leaf_address(0, 64 * 6 + 2, 1'b0));
      rd_check(leaf_address(0, 64 * 6 + 2, 1'b1));
      error_case(0, memory_hdr(chance(50) ? KIND_MRD : KIND_MWR, 1'b0, spot + 64'h800, 1));
    end

    // random masks of one to three bits, read and looked up together on both tables
    for (int i = 0; i < 12; i++) begin
      mask = '0;
      for (int k = rnd_range(1, 3); k > 0; k--) mask[rnd_range(0, 51)] = 1'b1;
      arm_injection(mask);
      if (i % 2 == 0) write_dir(512, {15'b0, 1'b1, 4'd6});
      else write_leaf(0, 64 * 6 + 3, random_target(), 1'b1, 1'b1, 1'b1);
      axi_sync();
      send(0, memory_hdr(KIND_MRD, 1'b0, spot + 64'hC00, 1), 16'h0, 0);
      send(0, memory_hdr(KIND_MRD, 1'b0, spot + 64'h100, 1), 16'h0, 0);
      wait_quiet();
      check_rest(1'b1);
    end
    every_bit_error();
    arm_injection(64'h0);
    wr(REG_INJECT_CTRL, 32'h0);
    write_dir(512, {15'b0, 1'b1, 4'd6});
    axi_sync();

    // MORE counts and stops at 255
    for (int i = 0; i < 300; i++) send(1, memory_hdr(KIND_MRD, 1'b0, 64'h3000_0000 + 64'(4 * i), 1), 16'h0, 0);
    wait_quiet();
    check_rest(1'b1);

    // reports in one cycle: the lowest slice is logged
    for (int p = 1; p < 4; p++) send(p, memory_hdr(KIND_MWR, 1'b0, home_addr(p, 0) + 64'hFFC, 2), 16'h0, 0);
    wait_quiet();
    rd(REG_ERR_INFO, info);
    if (info[5:4] != 2'd1 || info[15:8] != 8'd2) fail($sformatf("three reports in one cycle logged as %h", info));
    check_rest(1'b1);
    send(2, memory_hdr(KIND_MRD, 1'b0, 64'h3000_0000, 1), 16'h0, 0);
    send(0, memory_hdr(KIND_MRD, 1'b0, 64'h3000_0000, 1), 16'h0, 0);
    wait_quiet();
    rd(REG_ERR_INFO, info);
    if (info[5:4] != 2'd0 || info[15:8] != 8'd1) fail($sformatf("two reports in one cycle logged as %h", info));
    check_rest(1'b1);

    // each interrupt cause alone, enabled and masked
    for (int b = 0; b < 3; b++) begin
      wr(REG_IRQ_ENABLE, 32'(1 << b));
      arm_injection(64'h1 << 5);
      write_dir(512, {15'b0, 1'b1, 4'd6});
      arm_injection(64'h3 << 6);
      write_leaf(0, 64 * 6 + 4, random_target(), 1'b1, 1'b1, 1'b1);
      axi_sync();
      send(0, memory_hdr(KIND_MRD, 1'b0, spot + 64'h1000, 1), 16'h0, 0);
      wait_quiet();
      check_rest(1'b0);
      wr(REG_IRQ_ENABLE, 32'(7 & ~(1 << b)));
      check_rest(1'b0);
      wr(REG_IRQ_STATUS, 32'(1 << b));
      wr(REG_IRQ_ENABLE, 32'h7);
      check_rest(1'b0);
      wr(REG_IRQ_STATUS, 32'h7);
      wr(REG_ERR_INFO, 32'h0);
      check_rest(1'b0);
    end
    write_dir(512, {15'b0, 1'b1, 4'd6});
    axi_sync();

    // counters clear one at a time
    for (int i = 0; i < 20; i++) send(i % 4, home_request(i % 4, 10, 10), 16'h0, 0);
    error_case(0, memory_hdr(KIND_MRD, 1'b0, 64'h3000_0000, 1));
    for (int i = 0; i < 20; i++) send(i % 4, home_request(i % 4, 10, 10), 16'h0, 0);
    wait_quiet();
    wr(REG_CNT_DROPS, 32'h0);
    check_rest(1'b0);
    wr(REG_CNT_PIECES, 32'hFFFF_FFFF);
    check_rest(1'b0);
  endtask

  // Register access rules

  // A second command offered while the first waits for its response is not taken
  task automatic held_response(input bit first_write, input bit [15:0] first_addr, input bit [31:0] first_data,
                               input bit second_write, input bit [15:0] second_addr, input bit [31:0] second_data);
    bit accepted;
    bit aw_done;
    bit w_done;
    bit ar_done;
    longint start;
    axi_sync();
    @(posedge axi_clk);
    bready_next = 1'b0;
    rready_next = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    if (first_write) begin
      awaddr_next = first_addr;
      wdata_next = first_data;
      wstrb_next = 4'hF;
      awvalid_next = 1'b1;
      wvalid_next = 1'b1;
    end else begin
      araddr_next = first_addr;
      arvalid_next = 1'b1;
    end
    start = cycle;
    accepted = 1'b0;
    while (!accepted) begin
      @(posedge axi_clk);
      if (awvalid && awready === 1'b1) begin
        aw_done = 1'b1;
        awvalid_next = 1'b0;
      end
      if (wvalid && wready === 1'b1) begin
        w_done = 1'b1;
        wvalid_next = 1'b0;
      end
      if (arvalid && arready === 1'b1) begin
        arvalid_next = 1'b0;
        accepted = 1'b1;
      end
      if (aw_done && w_done) accepted = 1'b1;
      if (cycle - start > AXI_TIMEOUT) fail("held-response command never taken");
    end
    if (first_write) write_outstanding = 1'b1;
    else read_outstanding = 1'b1;
    command_begin(first_write, first_addr, first_data, 4'hF);

    // offer the second command and hold the first response
    if (second_write) begin
      awaddr_next = second_addr;
      wdata_next = second_data;
      awvalid_next = 1'b1;
      wvalid_next = 1'b1;
    end else begin
      araddr_next = second_addr;
      arvalid_next = 1'b1;
    end
    repeat (24) begin
      @(posedge axi_clk);
      if ((awvalid && awready === 1'b1) || (wvalid && wready === 1'b1) || (arvalid && arready === 1'b1)) begin
        fail("a second command was taken before the first response");
      end
    end
    if ((first_write ? bvalid : rvalid) !== 1'b1) fail("first response not offered after 24 axi cycles");
    bready_next = 1'b1;
    rready_next = 1'b1;
    @(posedge axi_clk);
    if (first_write) begin
      write_outstanding = 1'b0;
      command_end(1'b1, first_addr, first_data, 4'hF, bresp, 32'd0);
    end else begin
      read_outstanding = 1'b0;
      command_end(1'b0, first_addr, 32'd0, 4'hF, rresp, rdata);
    end

    // then the second command runs as usual
    aw_done = !second_write;
    w_done = !second_write;
    ar_done = second_write;
    accepted = 1'b0;
    start = cycle;
    while (1) begin
      if (awvalid && awready === 1'b1) begin
        aw_done = 1'b1;
        awvalid_next = 1'b0;
      end
      if (wvalid && wready === 1'b1) begin
        w_done = 1'b1;
        wvalid_next = 1'b0;
      end
      if (arvalid && arready === 1'b1) begin
        ar_done = 1'b1;
        arvalid_next = 1'b0;
      end
      if (!accepted && aw_done && w_done && ar_done) begin
        accepted = 1'b1;
        if (second_write) write_outstanding = 1'b1;
        else read_outstanding = 1'b1;
        command_begin(second_write, second_addr, second_data, 4'hF);
      end else if (accepted && second_write && bvalid === 1'b1) begin
        write_outstanding = 1'b0;
        command_end(1'b1, second_addr, second_data, 4'hF, bresp, 32'd0);
        break;
      end else if (accepted && !second_write && rvalid === 1'b1) begin
        read_outstanding = 1'b0;
        command_end(1'b0, second_addr, 32'd0, 4'hF, rresp, rdata);
        break;
      end
      @(posedge axi_clk);
      if (cycle - start > AXI_TIMEOUT) fail("second command never finished");
    end
  endtask

  task automatic run_registers();
    logic [1:0] resp;
    logic [31:0] value;
    bit [31:0] data;
    bit [15:0] unlisted [$];
    bit [15:0] writable [$];
    longint read_taken;
    longint response_taken;
    longint start;
    bit aw_done;
    bit w_done;
    bit written;

    rd_check(REG_ID);
    rd_check(REG_CONFIG_INFO);
    rd_check(16'h0001);
    rd_check(16'h0007);
    writable = '{REG_CTRL, REG_IRQ_ENABLE, REG_INJECT_CTRL, REG_INJECT_LO, REG_INJECT_HI};
    foreach (writable[i]) begin
      wr(writable[i], rnd());
      rd_check(writable[i]);
      wr(writable[i], 32'hFFFF_FFFF);
      rd_check(writable[i]);
    end
    wr(REG_INJECT_CTRL, 32'h0);
    wr(REG_CTRL, 32'h0);
    check_rest(1'b1);

    // read-only registers ignore writes
    wr(REG_ID, 32'h0);
    wr(REG_STATUS, 32'h0);
    wr(REG_CONFIG_INFO, 32'h0);
    wr(REG_ERR_ADDR_LO, 32'hFFFF_FFFF);
    wr(REG_ERR_ADDR_HI, 32'hFFFF_FFFF);
    rd_check(REG_ID);
    rd_check(REG_CONFIG_INFO);
    check_rest(1'b0);

    // partial strobes are refused and change nothing
    wr(REG_IRQ_ENABLE, 32'h5);
    axi_write(REG_IRQ_ENABLE, 32'h2, 4'b0111, resp);
    axi_write(REG_CTRL, 32'hF, 4'b0001, resp);
    axi_write(REG_CTRL, 32'hF, 4'b0000, resp);
    rd_check(REG_IRQ_ENABLE);
    rd_check(REG_CTRL);
    wr(REG_IRQ_ENABLE, 32'h0);

    // unlisted addresses
    unlisted = '{16'h003C, 16'h0040, 16'h0FFC, 16'h1018, 16'h101C, 16'h1418, 16'h1FFC, 16'h4000, 16'h7FFC};
    if (WINDOWS < 32) begin
      unlisted.push_back(window_address(0, WINDOWS, WIN_CONFIG));
      unlisted.push_back(window_address(3, WINDOWS, WIN_BASE_LO));
    end
    foreach (unlisted[i]) begin
      axi_read(unlisted[i], value, resp);
      axi_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, resp);
    end

    // windows: staging is shared, reads give the committed window, unlisted bits read 0
    program_window(2, 5, 42'h3_1234_5678, 42'h3_2234_5678, 16'hBEEF, 16'hF0F0, 4'd9, 12'hABC, 1'b1);
    wr(window_address(1, 0, WIN_BASE_LO), 32'h0000_1000);
    wr(window_address(3, 2, WIN_BASE_HI), 32'hFFFF_FC01);
    wr(window_address(0, 7, WIN_LIMIT_LO), 32'h0000_2000);
    wr(window_address(2, 1, WIN_LIMIT_HI), 32'hFFFF_FFFF);
    wr(window_address(1, 9, WIN_MATCH), 32'h1234_5678);
    for (int r = 0; r < 6; r++) rd_check(window_address(2, 5, 5'(4 * r)));
    axi_write(window_address(0, 4, WIN_CONFIG), 32'h8000_0001, 4'b1110, resp);
    wr(window_address(0, 4, WIN_CONFIG), 32'hFFFF_FFFF);
    for (int r = 0; r < 6; r++) rd_check(window_address(0, 4, 5'(4 * r)));
    wr(window_address(0, 4, WIN_CONFIG), 32'h0);

    // tables: one staging word for both, check bits computed, unlisted bits written 0
    wr(dir_address(77, 1'b0), 32'hFFFF_FFFF);
    wr(dir_address(77, 1'b1), 32'hFFFF_FFFF);
    rd_check(dir_address(77, 1'b0));
    rd_check(dir_address(77, 1'b1));
    wr(dir_address(5, 1'b0), 32'h0000_1234);
    wr(leaf_address(2, 999, 1'b1), 32'hFFFF_F5A5);
    rd_check(leaf_address(2, 999, 1'b0));
    rd_check(leaf_address(2, 999, 1'b1));
    write_leaf(1, 3, 42'h3FF_FFFF_FFFF, 1'b1, 1'b1, 1'b1);
    rd_check(leaf_address(1, 3, 1'b0));
    write_leaf(1, 3, 42'h1, 1'b0, 1'b0, 1'b0);
    rd_check(leaf_address(1, 3, 1'b0));
    rd_check(leaf_address(1, 3, 1'b1));
    write_dir(1023, 20'hFFFFF);
    write_dir(1023, 20'h00001);
    rd_check(dir_address(1023, 1'b0));
    axi_write(dir_address(1023, 1'b1), 32'h0, 4'b1011, resp);
    axi_write(leaf_address(1, 3, 1'b1), 32'h1FFF, 4'b0011, resp);
    rd_check(dir_address(1023, 1'b0));
    rd_check(leaf_address(1, 3, 1'b1));
    for (int i = 0; i < 16; i++) begin
      write_dir(rnd_range(0, 1023), 20'(rnd()));
      write_leaf(rnd_range(0, 3), rnd_range(0, 1023), {rnd()[9:0], rnd()}, rnd()[0], rnd()[0], rnd()[0]);
    end
    for (int i = 0; i < 16; i++) begin
      rd_check(dir_address(rnd_range(0, 1023), rnd_range(0, 1)));
    end

    // AW and W apart, in either order
    axi_write(REG_INJECT_LO, 32'h1111_2222, 4'hF, resp, 3, 0);
    axi_write(REG_INJECT_HI, 32'h3333_4444, 4'hF, resp, 0, 3);
    rd_check(REG_INJECT_LO);
    rd_check(REG_INJECT_HI);

    // a write and a read offered together: the write goes first
    axi_sync();
    @(posedge axi_clk);
    awaddr_next = REG_IRQ_ENABLE;
    wdata_next = 32'h6;
    wstrb_next = 4'hF;
    awvalid_next = 1'b1;
    wvalid_next = 1'b1;
    araddr_next = REG_IRQ_ENABLE;
    arvalid_next = 1'b1;
    read_taken = 0;
    response_taken = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    written = 1'b0;
    start = cycle;
    while (response_taken == 0) begin
      @(posedge axi_clk);
      if (arvalid && arready === 1'b1) begin
        read_taken = cycle;
        arvalid_next = 1'b0;
      end
      if (awvalid && awready === 1'b1) begin
        aw_done = 1'b1;
        awvalid_next = 1'b0;
      end
      if (wvalid && wready === 1'b1) begin
        w_done = 1'b1;
        wvalid_next = 1'b0;
      end
      if (aw_done && w_done && !written) begin
        written = 1'b1;
        write_outstanding = 1'b1;
        command_begin(1'b1, REG_IRQ_ENABLE, 32'h6, 4'hF);
      end else if (written && bvalid === 1'b1) begin
        write_outstanding = 1'b0;
        command_end(1'b1, REG_IRQ_ENABLE, 32'h6, 4'hF, bresp, 32'd0);
        response_taken = cycle;
      end
      if (cycle - start > AXI_TIMEOUT) fail("write offered with a read never finished");
    end
    if (read_taken != 0 && read_taken < response_taken) fail("read taken before the waiting write");
    while (read_taken == 0) begin
      @(posedge axi_clk);
      if (arvalid && arready === 1'b1) begin
        read_taken = cycle;
        arvalid_next = 1'b0;
      end
      if (cycle - start > AXI_TIMEOUT) fail("read offered with a write never taken");
    end
    read_outstanding = 1'b1;
    command_begin(1'b0, REG_IRQ_ENABLE, 32'd0, 4'hF);
    while (1) begin
      @(posedge axi_clk);
      if (rvalid === 1'b1) begin
        read_outstanding = 1'b0;
        command_end(1'b0, REG_IRQ_ENABLE, 32'd0, 4'hF, rresp, rdata);
        break;
      end
      if (cycle - start > AXI_TIMEOUT) fail("read offered with a write never answered");
    end
    wr(REG_IRQ_ENABLE, 32'h0);

    // one command at a time, back-to-back window commits included
    held_response(1'b1, REG_INJECT_LO, 32'hA5A5_A5A5, 1'b0, REG_INJECT_LO, 32'h0);
    held_response(1'b0, REG_ID, 32'h0, 1'b1, REG_INJECT_HI, 32'h5A5A_5A5A);
    wr(window_address(1, 1, WIN_BASE_LO), 32'h500);
    wr(window_address(1, 1, WIN_LIMIT_LO), 32'h5FF);
    wr(window_address(1, 1, WIN_BASE_HI), 32'h0);
    wr(window_address(1, 1, WIN_LIMIT_HI), 32'h0);
    wr(window_address(1, 1, WIN_MATCH), 32'h0);
    held_response(1'b1, window_address(1, 1, WIN_CONFIG), 32'h8000_0003, 1'b1, window_address(1, 2, WIN_CONFIG),
                  32'h8001_0004);
    for (int r = 0; r < 6; r++) begin
      rd_check(window_address(1, 1, 5'(4 * r)));
      rd_check(window_address(1, 2, 5'(4 * r)));
    end
    check_rest(1'b1);
  endtask

  // Core reset alone in mid-traffic

  task automatic run_core_reset();
    real phase;
    bit offered [4];
    longint rise;
    int slice;
    write_universe(100, 100);
    home_windows();

    for (int k = 0; k < 6; k++) begin
      slice = k % 4;
      axi_sync();

      // state that the reset clears
      wr(REG_IRQ_ENABLE, 32'h5);
      wr(REG_INJECT_LO, rnd());
      wr(window_address(slice, 0, WIN_MATCH), rnd());
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = 80;
        for (int i = 0; i < 40; i++) send(p, home_request(p, 5, 5), 16'h0, 0);
      end
      axi_sync();
      cycles(rnd_range(10, 40));

      // a leaf read or a window commit in progress when the reset falls
      phase = period_ns * (0.1 + 0.15 * real'(k));
      fork
        begin
          if (k % 2 == 0) rd_check(leaf_address(slice, 64 * rnd_range(0, 3) + rnd_range(0, 7), 1'b1));
          else wr(window_address(slice, 0, WIN_CONFIG), {1'b1, 3'b0, 12'(64 * slice), 12'b0, 4'(slice)});
        end
        begin
          wait (read_outstanding || write_outstanding);
          if (k >= 3) @(posedge core_clk);
          #(phase);
          core_reset_fall();
        end
      join

      // valid stays high on every port through the reset
      fork
        begin
          if (k % 2 == 0) rd_check(REG_ID);
        end
        begin
          cycles(rnd_range(4, 12));
          #(period_ns * (0.9 - 0.15 * real'(k)));
          core_reset_rise();
          rise = core_rise;
          for (int p = 0; p < 4; p++) offered[p] = (ing_valid[p] === 1'b1);
          while (cycle < rise + 5) @(posedge core_clk);
          for (int p = 0; p < 4; p++) begin
            if (offered[p] && last_accept[p] != rise + 4) begin
              fail($sformatf("port %0d took its held header at edge %0d after the core reset rose, not at the fourth",
                             p, last_accept[p] - rise));
            end
          end
        end
      join
      if (k % 2 == 1) rd_check(REG_ID);

      // cleared and kept state
      rd_check(REG_CTRL);
      rd_check(REG_IRQ_ENABLE);
      rd_check(REG_INJECT_LO);
      for (int r = 0; r < 6; r++) rd_check(window_address((slice + 1) % 4, 0, 5'(4 * r)));
      wait_quiet();
      check_rest(1'b1);
      home_windows();
    end
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
      for (int i = 0; i < 20; i++) send(p, home_request(p, 5, 5), 16'h0, 0);
    end
  endtask

  // Per-port drop counters
  // With no window enabled every memory request is dropped, so each port's
  // drops follow the requests sent to it.

  function automatic bit [15:0] drops_port(int p);
    return REG_CNT_DROPS_PORT0 + 16'(4 * p);
  endfunction

  task automatic check_drop_counters();
    rd_check(REG_CNT_DROPS);
    for (int p = 0; p < 4; p++) rd_check(drops_port(p));
    axi_sync();
  endtask

  function automatic void send_drops(int p, int count);
    for (int i = 0; i < count; i++) send(p, memory_hdr(KIND_MRD, 1'b0, {32'd0, rnd() & 32'hFFFF_FFFC}, 1), 16'h0, 0);
  endfunction

  task automatic run_drop_ports();
    bit [31:0] held [4];
    bit [31:0] value;
    bit [31:0] lost;
    logic [31:0] data;
    logic [1:0] resp;
    int other;
    bit [15:0] unlisted_neighbour [2];
    unlisted_neighbour = '{16'h003C, 16'h0050};
    for (int p = 0; p < 4; p++) ready_percent[p] = 90;
    check_drop_counters();

    // every port at once, then each alone
    for (int p = 0; p < 4; p++) send_drops(p, 40);
    wait_quiet();
    check_drop_counters();
    for (int p = 0; p < 4; p++) begin
      if (model.count_drops_port[p] < 40) fail($sformatf("port %0d dropped %0d of 40 pieces", p, model.count_drops_port[p]));
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) held[q] = model.count_drops_port[q];
      send_drops(p, 10 + 5 * p);
      wait_quiet();
      check_drop_counters();
      for (int q = 0; q < 4; q++) begin
        if (q != p && model.count_drops_port[q] != held[q]) fail($sformatf("port %0d counted drops of port %0d", q, p));
      end
    end
    axi_sync();

    // A clear in mid-traffic loses the drops between the write's transfer and
    // its clearing cycle, and no more than those before its response. The
    // neighbouring port keeps every drop, the clearing cycle's too.
    for (int p = 0; p < 4; p++) begin
      other = (p + 1) % 4;
      send_drops(p, 150);
      send_drops(other, 150);
      cycles(rnd_range(40, 160));
      model.drops_port_open[p] = 1'b1;
      axi_write(drops_port(p), rnd(), 4'hF, resp);
      if (resp !== RESP_OKAY) fail($sformatf("clear of CNT_DROPS_PORT%0d answered %b", p, resp));
      lost = model.count_drops_port[p];
      wait_quiet();
      rd(drops_port(p), value);
      if (value > model.count_drops_port[p] || value + lost < model.count_drops_port[p]) begin
        fail($sformatf("CNT_DROPS_PORT%0d reads %0d after a clear in traffic, expected %0d less at most %0d",
                       p, value, model.count_drops_port[p], lost));
      end
      model.settle_drops_port(p, value);
      check_drop_counters();
    end
    axi_sync();

    // unlisted neighbours and short strobes
    foreach (unlisted_neighbour[i]) begin
      axi_read(unlisted_neighbour[i], data, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("read %h answered %b, not SLVERR", unlisted_neighbour[i], resp));
      axi_write(unlisted_neighbour[i], rnd(), 4'hF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write %h answered %b, not SLVERR", unlisted_neighbour[i], resp));
    end
    for (int p = 0; p < 4; p++) begin
      axi_write(drops_port(p), 32'd0, 4'h3 << (p % 3), resp);
      if (resp !== RESP_SLVERR) fail($sformatf("short write to CNT_DROPS_PORT%0d answered %b, not SLVERR", p, resp));
    end
    check_drop_counters();

    // Past 0x1000 on every port, so that the carry crosses three nibbles
    for (int p = 0; p < 4; p++) send_drops(p, 4200);
    wait_quiet();
    check_drop_counters();

    // Each reset alone in mid-traffic, and an access in the first cycle after
    // it to the counter of the one port without traffic, whose value is known
    for (int p = 0; p < 3; p++) send_drops(p, 120);
    cycles(rnd_range(60, 120));
    #(period_ns * 0.3);
    core_reset_fall();
    cycles(rnd_range(4, 12));
    #(period_ns * 0.6);
    core_reset_rise();
    rd_check(drops_port(3));
    wait_quiet();
    check_drop_counters();
    for (int p = 0; p < 3; p++) send_drops(p, 40);
    wait_quiet();
    for (int p = 1; p < 4; p++) send_drops(p, 120);
    cycles(rnd_range(60, 120));
    #(period_ns * 0.5);
    axi_reset_fall();
    cycles(rnd_range(6, 16));
    #(period_ns * 0.25);
    axi_reset_rise();
    rd_check(drops_port(0));
    wait_quiet();
    check_drop_counters();
    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
  endtask

  // Saturation of the per-port drop counters
  // No run can drop 2^32 pieces, so the counts are deposited a few drops
  // below 0xFFFFFFFF by the preloader that the saturation run binds. The
  // runs of the design description have none and leave this test out.

  // Unbroken runs of dropped pieces at each egress port, which show that a
  // clearing cycle had a drop of its port in it
  longint drop_run_first [4] = '{default: -10};
  longint drop_run_last [4] = '{default: -10};

  for (genvar p = 0; p < 4; p++) begin : g_drop_run
    always @(posedge core_clk) begin
      if (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1 && egr_payload[p][21] === 1'b1) begin
        if (drop_run_last[p] != cycle - 1) drop_run_first[p] = cycle;
        drop_run_last[p] = cycle;
      end
    end
  end

  task automatic preload_drops(input bit [3:0][31:0] port_count, input bit [31:0] total);
    axi_sync();
    preloader.deposit(port_count, total);
    model.deposit_drops(port_count, total);
  endtask

  // A count that is all ones but in nibble k (k < 7) or in one bit of the
  // top nibble (k = 7 to 10)
  function automatic bit [31:0] near_miss(int k);
    if (k < 7) return ~(32'hF << (4 * k)) | (32'hE << (4 * k));
    return ~(32'h1 << (28 + k - 7));
  endfunction

  task automatic run_drop_saturation();
    bit [3:0][31:0] start;
    bit [31:0] value;
    bit [31:0] lost;
    longint started;
    longint answered;
    int other;
    int needed;
    logic [1:0] resp;

    if (preloader == null) begin
      fail("drop_saturation needs the drop counter preloader (tb/drop_preload.sv), which this build lacks");
      return;
    end
    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
    check_drop_counters();

    // Every port to 0xFFFFFFFF and on. Port p then gets 200 drops more, read
    // at saturation while they leave, and the other ports and CNT_DROPS,
    // which wraps on the way, go on counting.
    start = {32'hFFFF_FFFD, 32'hFFFF_F000, 32'hFFFF_FF00, 32'hFFFF_FFF0};
    preload_drops(start, 32'hFFFF_FF00);
    for (int p = 0; p < 4; p++) begin
      needed = int'(32'hFFFF_FFFF - model.count_drops_port[p]);
      send_drops(p, needed + 200);
      for (int q = 0; q < 4; q++) begin
        if (q != p) send_drops(q, 8 + 2 * q);
      end
      started = cycle;
      while (model.count_drops_port[p] != 32'hFFFF_FFFF) begin
        @(posedge core_clk);
        if (cycle - started > 20000) fail($sformatf("port %0d never reached 0xFFFFFFFF", p));
      end
      rd_check(drops_port(p));
      for (int q = 0; q < p; q++) rd_check(drops_port(q));
      rd_check(drops_port(p));
      axi_sync();
      if (drop_run_last[p] < cycle - 2) fail($sformatf("port %0d stopped dropping before its reads at saturation", p));
      wait_quiet();
      check_drop_counters();
    end

    // A clear at 0xFFFFFFFF while its port drops a piece every cycle, so
    // that the clearing cycle has a drop in it, whichever cycle between the
    // write's transfer and its response that is. The count restarts from 0
    // and the neighbouring port stays at 0xFFFFFFFF.
    for (int p = 0; p < 4; p++) begin
      other = (p + 1) % 4;
      preload_drops({4{32'hFFFF_FFFF}}, model.count_drops);
      send_drops(p, 400);
      send_drops(other, 400);
      cycles(40);
      model.drops_port_open[p] = 1'b1;
      axi_write(drops_port(p), rnd(), 4'hF, resp);
      answered = cycle;
      if (resp !== RESP_OKAY) fail($sformatf("clear of CNT_DROPS_PORT%0d answered %b", p, resp));
      lost = model.count_drops_port[p];
      cycles(1);
      if (drop_run_first[p] > command_accept || drop_run_last[p] < answered) begin
        fail($sformatf("port %0d missed a drop between edges %0d and %0d of its clear", p, command_accept, answered));
      end
      wait_quiet();
      rd(drops_port(p), value);
      if (value > model.count_drops_port[p] || value + lost < model.count_drops_port[p]) begin
        fail($sformatf("CNT_DROPS_PORT%0d reads %h after a clear at 0xFFFFFFFF, expected %0d less at most %0d",
                       p, value, model.count_drops_port[p], lost));
      end
      model.settle_drops_port(p, value);
      check_drop_counters();
      send_drops(p, 30);
      wait_quiet();
      check_drop_counters();
    end

    // A clear at rest at 0xFFFFFFFF, then a core reset at 0xFFFFFFFF
    preload_drops({4{32'hFFFF_FFFF}}, 32'hFFFF_FFFF);
    wr(drops_port(0), 32'd0);
    wr(drops_port(2), 32'd0);
    check_drop_counters();
    for (int p = 0; p < 4; p++) send_drops(p, 3 + p);
    wait_quiet();
    check_drop_counters();
    preload_drops({4{32'hFFFF_FFFF}}, 32'hFFFF_FFFF);
    check_drop_counters();
    #(period_ns * 0.3);
    core_reset_fall();
    cycles(8);
    #(period_ns * 0.6);
    core_reset_rise();
    cycles(8);
    check_drop_counters();

    // Near misses: all ones but in one nibble or in one bit of the top
    // nibble, so a count that stops there on a flag or bit it ignores shows.
    // Port p takes case (r + 3 p) mod 11 in round r, so every port takes
    // every case.
    for (int r = 0; r < 11; r++) begin
      for (int p = 0; p < 4; p++) start[p] = near_miss((r + 3 * p) % 11);
      preload_drops(start, 32'hFFFF_FFFE - 32'(r));
      for (int p = 0; p < 4; p++) send_drops(p, 1 + p);
      wait_quiet();
      check_drop_counters();
    end
  endtask

  // Register port reset alone, with lookups going on

  task automatic run_axi_reset();
    real phase;
    int slice;
    write_universe(100, 100);
    home_windows();
    axi_sync();
    for (int p = 0; p < 4; p++) ready_percent[p] = 80;
    feed_other = 5;
    feed_atomic = 5;
    feed_start();

    // a logged error with its interrupt enabled, so that irq is high before each reset
    wr(REG_IRQ_ENABLE, 32'h1);
    send(0, memory_hdr(KIND_MRD, 1'b0, 64'h3000_0000, 1), 16'h0, 0);
    cycles(120);

    for (int k = 0; k < 6; k++) begin
      slice = k % 4;
      phase = period_ns * (0.2 + 0.3 * real'(k % 3));
      axi_sync();
      fork
        begin
          if (k % 2 == 0) begin
            rd_check(leaf_address(slice, 64 * rnd_range(0, 3) + rnd_range(0, 7), 1'b0));
          end else begin
            wr(window_address(slice, 1, WIN_BASE_LO), stim.home_base[slice][1][31:0]);
            wr(window_address(slice, 1, WIN_BASE_HI), 32'h0);
            wr(window_address(slice, 1, WIN_LIMIT_LO), stim.home_base[slice][1][31:0] + 32'd7);
            wr(window_address(slice, 1, WIN_LIMIT_HI), 32'h0);
            wr(window_address(slice, 1, WIN_MATCH), 32'h0);
            wr(window_address(slice, 1, WIN_CONFIG), {1'b1, 3'b0, 12'(64 * (slice + 4)), 12'b0, 4'(rnd_range(0, 3))});
          end
        end
        begin
          if (k % 2 == 0) wait (read_outstanding);
          else wait (inflight_commit);
          repeat (k / 2) @(posedge core_clk);
          #(phase);
          axi_reset_fall();
          cycles(rnd_range(6, 16));
          #(phase / 2.0);
          axi_reset_rise();
        end
      join

      // an access in the first axi cycle after the reset, answered once
      if (k % 2 == 0) rd_check(REG_ID);
      else rd_check(window_address(slice, 1, WIN_CONFIG));
      cycles(rnd_range(10, 40));
    end
    feed_stop();
    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
    wait_quiet();
    for (int s = 0; s < 4; s++) rd_check(window_address(s, 1, WIN_CONFIG));
    check_rest(1'b1);
  endtask

  // Pause, drain, change tables, resume

  task automatic run_pause();
    bit [31:0] status;
    bit [44:0] data;
    bit [19:0] fields;
    int index;
    int polls;
    write_universe(100, 100);
    home_windows();
    axi_sync();
    for (int p = 0; p < 4; p++) ready_percent[p] = 70;
    feed_other = 5;
    feed_atomic = 5;
    feed_start();
    cycles(50);

    for (int s = 0; s < 4; s++) begin
      wr(REG_CTRL, 32'(1 << s));
      polls = 0;
      do begin
        rd(REG_STATUS, status);
        polls++;
        if (polls > 200) fail($sformatf("slice %0d never became idle while paused", s));
      end while (!status[s]);
      if (board.queued(s) != 0) fail($sformatf("slice %0d idle with %0d pieces still to leave", s, board.queued(s)));
      for (int i = 0; i < 3; i++) begin
        rd(REG_STATUS, status);
        if (!status[s]) fail($sformatf("slice %0d left idle while paused", s));
      end
      if (ing_valid[s] !== 1'b1) fail($sformatf("port %0d was not offering traffic while paused", s));

      // new domain for window 0, new leaf entries, and the slice's field of the word it now reads
      program_window(s, 0, stim.home_base[s][0], stim.home_base[s][0] + 7, 16'h0, 16'h0, 4'((s + 1) % 4), 12'(64 * s), 1'b1);
      index = 64 * ((s + 1) % 4) + s;
      void'(decode_word(model.tables.dir[index], DIR_DATA_BITS, DIR_CHECK_BITS - 1, data));
      fields = data[19:0];
      fields[5 * s +: 5] = {1'b1, 2'b00, 2'(rnd())};
      write_dir(index, fields);
      for (int g = 0; g < 8; g++) write_leaf(s, 64 * int'(fields[5 * s +: 2]) + g, random_target(), 1'b1, 1'b1, 1'b1);
      wr(REG_CTRL, 32'h0);
      axi_sync();
      cycles(150);
    end
    feed_stop();
    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
  endtask

  // Random traffic, commits, injections, pauses and reads

  task automatic run_random();
    int action;
    int slice;
    int window;
    bit [19:0] fields;
    bit [63:0] mask;
    write_universe(85, 90);
    home_windows();
    axi_sync();
    feed_other = 10;
    feed_atomic = 10;
    for (int p = 0; p < 4; p++) ready_percent[p] = rnd_range(40, 100);
    feed_start();

    for (int i = 0; i < 70; i++) begin
      action = rnd_range(0, 99);
      slice = rnd_range(0, 3);
      window = rnd_range(0, 1);
      if (action < 20) begin
        cycles(rnd_range(0, 40));
      end else if (action < 35) begin
        program_window(slice, window, stim.home_base[slice][window], stim.home_base[slice][window] + 7, 16'(rnd()),
                       chance(20) ? 16'(rnd() & 32'hF) : 16'h0, 4'(rnd_range(0, 3)), 12'(64 * rnd_range(0, 7)),
                       chance(85));
      end else if (action < 50) begin
        fields = 20'(rnd());
        for (int s = 0; s < 4; s++) begin
          fields[5 * s + 3 -: 2] = 2'b00;
          fields[5 * s + 4] = chance(85);
        end
        if (chance(20)) arm_injection(64'h1 << rnd_range(0, 25));
        write_dir(64 * rnd_range(0, 3) + rnd_range(0, 7), fields);
      end else if (action < 65) begin
        mask = '0;
        if (chance(20)) mask[rnd_range(0, 51)] = 1'b1;
        if (chance(5)) mask[rnd_range(0, 51)] = 1'b1;
        if (mask != 0) arm_injection(mask);
        write_leaf(slice, 64 * rnd_range(0, 3) + rnd_range(0, 7), random_target(), chance(90), chance(90), chance(90));
      end else if (action < 80) begin
        case (rnd_range(0, 3))
          0: rd_check(dir_address(64 * rnd_range(0, 3) + rnd_range(0, 7), rnd_range(0, 1)));
          1: rd_check(leaf_address(slice, 64 * rnd_range(0, 3) + rnd_range(0, 7), rnd_range(0, 1)));
          2: rd_check(window_address(slice, window, 5'(4 * rnd_range(0, 5))));
          default: rd_check(16'(4 * rnd_range(0, 10)));
        endcase
      end else if (action < 88) begin
        wr(REG_CTRL, 32'(1 << slice));
        axi_sync();
        cycles(rnd_range(5, 40));
        wr(REG_CTRL, 32'h0);
      end else if (action < 94) begin
        ready_percent[slice] = rnd_range(20, 100);
      end else begin
        for (int n = 0; n < 8; n++) begin
          send(slice, chance(50) ? memory_hdr(KIND_MRD, chance(50), {rnd(), rnd()} & 64'h000F_FFFF_FFFF_FFFC, 4)
                                 : memory_hdr(KIND_MWR, 1'b0, home_addr(slice, 0) + 64'hFF8, 4), 16'h0, 0);
        end
      end
      axi_sync();
    end
    feed_stop();
    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
  endtask


  // Main

  initial begin
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stim = new(seed);

    model = new();
    board = new(model);
    for (int p = 0; p < 4; p++) begin
      ing_valid[p] = 1'b0;
      ing_hdr[p] = '0;
      ing_sideband[p] = '0;
      egr_ready[p] = 1'b0;
      ing_valid_next[p] = 1'b0;
      ing_hdr_next[p] = '0;
      ing_sideband_next[p] = '0;
      egr_ready_next[p] = 1'b0;
      has_next[p] = 1'b0;
      wait_left[p] = 0;
      next_item[p] = '0;
      paused_strict[p] = 1'b0;
      accept_count[p] = 0;
      last_accept[p] = 0;
      ready_percent[p] = 100;
      valid_seen[p] = 1'b0;
      valid_since[p] = 0;
      previous_valid[p] = 1'b0;
      previous_taken[p] = 1'b0;
      previous_hdr[p] = '0;
      previous_payload[p] = '0;
      egress_count[p] = 0;
    end
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b1;
    awaddr_next = '0;
    awvalid_next = 1'b0;
    wdata_next = '0;
    wstrb_next = '0;
    wvalid_next = 1'b0;
    bready_next = 1'b1;
    araddr_next = '0;
    arvalid_next = 1'b0;
    rready_next = 1'b1;

    // both resets held low from time zero for ten core edges
    repeat (10) @(posedge core_clk);
    #(period_ns / 3.0);
    core_reset_rise();
    axi_reset_rise();
    repeat (8) @(posedge core_clk);

    case (test_name)
      "workload": run_workload();
      "splits": run_splits();
      "windows": run_windows();
      "commits": run_commits();
      "conflicts": run_conflicts();
      "errors": run_errors();
      "registers": run_registers();
      "drop_ports": run_drop_ports();
      "drop_saturation": run_drop_saturation();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "pause": run_pause();
      "random": run_random();
      default: fail("unknown test");
    endcase

    // A second test after a core reset, where the run list has no room for
    // a run of its own
    if ($test$plusargs("also=drop_ports")) begin
      wait_quiet();
      check_rest(1'b1);
      cycles(4);
      #(period_ns * 0.3);
      core_reset_fall();
      cycles(8);
      #(period_ns * 0.6);
      core_reset_rise();
      cycles(8);
      run_drop_ports();
    end

    wait_quiet();
    check_rest(1'b0);
    $display("checked %0d pieces of %0d requests and %0d register commands in %0d cycles",
             board.checked[0] + board.checked[1] + board.checked[2] + board.checked[3],
             board.accepted[0] + board.accepted[1] + board.accepted[2] + board.accepted[3], commands_done, cycle);
    if (!finished) begin
      $display("BENCH PASS");
      finished = 1'b1;
      $finish;
    end
  end

endmodule
