// Window and table commits around a core reset, driven through the pins.
module staging_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import atu_pkg::*;
  import atu_model_pkg::*;

  localparam real PERIOD_NS = 1.111;
  localparam real DRIVE_DELAY = PERIOD_NS / 5.0;
  localparam int TIMEOUT = 400;

  // Leaf entry 582 of slice 1 (block 9, granule 6). Window 0 of slice 1
  // maps host granule 0xC106 to domain 1, region 0, granule 6, and the
  // directory word of domain 1, region 0 gives slice 1 block 9.
  localparam bit [15:0] LEAF_LO_ADDR = 16'hB230;
  localparam bit [15:0] LEAF_HI_ADDR = 16'hB234;
  localparam bit [31:0] LEAF_LO_DATA = 32'hABCD_EF12;
  localparam bit [31:0] LEAF_HI_DATA = 32'h0000_1C02;
  localparam bit [41:0] LEAF_TARGET = 42'h2_ABCD_EF12;
  localparam bit [63:0] LEAF_HOST = 64'h304_1840;
  localparam bit [63:0] LEAF_TRANSLATED = 64'hAAF_37BC_4840;
  localparam bit [41:0] LEAF_WINDOW_BASE = 42'hC100;
  localparam bit [41:0] LEAF_WINDOW_LIMIT = 42'hC13F;
  localparam int LEAF_DIR_INDEX = 64;
  localparam bit [19:0] LEAF_DIR_FIELDS = 20'h0_0320;

  // Window 4 of slice 2: granules 0x5000 to 0x503F, tag 0x12 under mask
  // 0xFF, domain 3, offset 64, so its pieces read region 1 of domain 3
  localparam bit [15:0] WINDOW_ADDR = 16'h1880;
  localparam bit [31:0] WINDOW_BASE = 32'h5000;
  localparam bit [31:0] WINDOW_LIMIT = 32'h503F;
  localparam bit [31:0] WINDOW_MATCH = 32'h00FF_0012;
  localparam bit [31:0] WINDOW_CONFIG = 32'h8040_0003;
  localparam int WINDOW_DIR_INDEX = 64 * 3 + 1;
  localparam bit [19:0] WINDOW_DIR_FIELDS = 20'h0_5C00;

  // Granule 5 of the window leaves translated through entry 453 (block 7,
  // granule 5). Entry 448 is what a window of base 0 would reach from
  // host address 0x80.
  localparam bit [63:0] WINDOW_HOST = 64'h140_141C;
  localparam bit [63:0] WINDOW_TRANSLATED = 64'h48D_141C;
  localparam bit [41:0] WINDOW_TARGET = 42'h1_2345;
  localparam bit [41:0] STRAY_TARGET = 42'h3000;

  // Clocks and resets

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // Ports

  logic [3:0] ing_valid = '0;
  logic [3:0] ing_ready;
  logic [127:0] ing_hdr [4] = '{default: '0};
  logic [15:0] ing_sideband [4] = '{default: '0};
  logic [3:0] egr_valid;
  logic [3:0] egr_ready = '1;
  logic [127:0] egr_hdr [4];
  logic [23:0] egr_payload [4];

  logic [15:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic [15:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;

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
    .s_axil_bready(1'b1),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .err_log_valid(err_log_valid),
    .err_uncorrectable(err_uncorrectable)
  );

  // Failure

  string step = "power-up";
  bit finished = 1'b0;
  int commands = 0;
  int pieces = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL staging_reset at cycle %0d: %s: %s", cycle, step, reason);
      $finish;
    end
  endfunction

  // Egress pieces, in order per port

  typedef struct packed {
    logic [127:0] hdr;
    logic [23:0] payload;
  } piece_seen_t;

  piece_seen_t egress [4][$];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1) begin
        egress[p].push_back({egr_hdr[p], egr_payload[p]});
      end
    end
  end

  // Core reset
  // The pin falls and rises in mid-cycle and stays low for six core cycles.
  // The task returns at the fourth edge after the rise, the first at which
  // a transfer may complete.

  task automatic core_reset();
    @(posedge core_clk);
    #(PERIOD_NS * 0.4);
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #(PERIOD_NS * 0.4);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // AXI4-Lite master, one command at a time

  event write_taken;

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    longint start;
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    start = cycle;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (awvalid && awready === 1'b1) aw_done = 1'b1;
      if (wvalid && wready === 1'b1) w_done = 1'b1;
      if (cycle - start > TIMEOUT) fail($sformatf("write %h not taken", addr));
      #(DRIVE_DELAY);
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    -> write_taken;
    while (bvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle - start > TIMEOUT) fail($sformatf("write %h not answered", addr));
    end
    resp = bresp;
    commands++;
  endtask

  task automatic axi_read(input bit [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    longint start;
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    araddr = addr;
    arvalid = 1'b1;
    ar_done = 1'b0;
    start = cycle;
    while (!ar_done) begin
      @(posedge axi_clk);
      if (arready === 1'b1) ar_done = 1'b1;
      if (cycle - start > TIMEOUT) fail($sformatf("read %h not taken", addr));
      #(DRIVE_DELAY);
      if (ar_done) arvalid = 1'b0;
    end
    while (rvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle - start > TIMEOUT) fail($sformatf("read %h not answered", addr));
    end
    data = rdata;
    resp = rresp;
    commands++;
  endtask

  task automatic write_okay(input string name, input bit [15:0] addr, input bit [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("%s (%h) write of %h answered %b, not OKAY", name, addr, data, resp));
  endtask

  // The core reset falls in the core cycle after the write's AW and W
  // transfers, long before a commit's response.
  task automatic write_cut(input string name, input bit [15:0] addr, input bit [31:0] data);
    logic [1:0] resp;
    fork
      axi_write(addr, data, resp);
      begin
        @(write_taken);
        core_reset();
      end
    join
    if (resp !== RESP_SLVERR) begin
      fail($sformatf("%s (%h) write of %h cut by a core reset answered %b, not SLVERR", name, addr, data, resp));
    end
  endtask

  task automatic expect_read(input string name, input bit [15:0] addr, input bit [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("%s (%h) read answered %b, not OKAY", name, addr, resp));
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  // Windows and table words

  task automatic window_staging(input int slice, input int window, input bit [31:0] base, input bit [31:0] limit,
                                input bit [31:0] match);
    write_okay("BASE_LO", window_address(slice, window, WIN_BASE_LO), base);
    write_okay("BASE_HI", window_address(slice, window, WIN_BASE_HI), 32'd0);
    write_okay("LIMIT_LO", window_address(slice, window, WIN_LIMIT_LO), limit);
    write_okay("LIMIT_HI", window_address(slice, window, WIN_LIMIT_HI), 32'd0);
    write_okay("MATCH", window_address(slice, window, WIN_MATCH), match);
  endtask

  task automatic program_window(input int slice, input int window, input bit [31:0] base, input bit [31:0] limit,
                                input bit [31:0] match, input bit [31:0] config_data);
    window_staging(slice, window, base, limit, match);
    write_okay("CONFIG", window_address(slice, window, WIN_CONFIG), config_data);
  endtask

  task automatic write_dir(input int index, input bit [19:0] fields);
    write_okay("DIR_LO", dir_address(index, 1'b0), {12'b0, fields});
    write_okay("DIR_HI", dir_address(index, 1'b1), 32'd0);
  endtask

  task automatic write_leaf(input int slice, input int entry, input bit [41:0] target);
    write_okay("LEAF_LO", leaf_address(slice, entry, 1'b0), target[31:0]);
    write_okay("LEAF_HI", leaf_address(slice, entry, 1'b1), {19'b0, 3'b111, target[41:32]});
  endtask

  // Window 0 of slice 1, which a core reset disables
  task automatic leaf_window();
    program_window(1, 0, LEAF_WINDOW_BASE[31:0], LEAF_WINDOW_LIMIT[31:0], 32'd0, 32'h8000_0001);
  endtask

  // Requests

  int tag = 0;

  // One-DW MWr in the 3DW form, with a requester ID and tag that must be kept
  function automatic bit [127:0] mwr_header(bit [63:0] host);
    bit [127:0] hdr;
    hdr = '0;
    hdr[127:125] = 3'b010;
    hdr[124:120] = TYPE_MEM;
    hdr[105:96] = 10'd1;
    hdr[95:80] = 16'h0108;
    hdr[79:72] = 8'(tag);
    hdr[67:64] = 4'hF;
    hdr[63:34] = host[31:2];
    tag++;
    return hdr;
  endfunction

  function automatic logic [63:0] header_address(logic [127:0] hdr);
    return hdr[125] ? {hdr[63:32], hdr[31:2], 2'b00} : {32'b0, hdr[63:34], 2'b00};
  endfunction

  // Sends the MWr on port p and checks the one piece that leaves. A target
  // of zero means the piece must leave dropped at its host address.
  task automatic mwr_check(input int port, input bit [63:0] host, input bit [15:0] sideband,
                           input bit [63:0] target);
    bit [127:0] hdr;
    bit [127:0] expected_hdr;
    bit [23:0] expected_payload;
    piece_seen_t piece;
    longint start;
    bit drop;

    if (egress[port].size() != 0) fail($sformatf("port %0d left a piece with no request", port));
    hdr = mwr_header(host);
    drop = (target == 0);
    if (drop) begin
      expected_hdr = piece_header(hdr, 1'b0, host, 2'b00, 11'd1, 4'hF, 4'h0);
      expected_hdr[31:0] = hdr[31:0];
    end else begin
      expected_hdr = piece_header(hdr, target[63:32] != 0, target, 2'b00, 11'd1, 4'hF, 4'h0);
    end
    expected_payload = payload_word(10'd0, 11'd1, drop, 1'b1, 1'b1);

    @(posedge core_clk);
    #(DRIVE_DELAY);
    ing_valid[port] = 1'b1;
    ing_hdr[port] = hdr;
    ing_sideband[port] = sideband;
    start = cycle;
    do begin
      @(posedge core_clk);
      if (cycle - start > TIMEOUT) fail($sformatf("port %0d does not take the MWr", port));
    end while (ing_ready[port] !== 1'b1);
    #(DRIVE_DELAY);
    ing_valid[port] = 1'b0;

    while (egress[port].size() == 0) begin
      @(posedge core_clk);
      if (cycle - start > TIMEOUT) fail($sformatf("MWr to %h on port %0d never left", host, port));
    end
    piece = egress[port].pop_front();
    pieces++;

    if (piece.payload[21] !== drop || header_address(piece.hdr) !== header_address(expected_hdr)) begin
      fail($sformatf("MWr to %h sideband %h left at %h with DROP %b, expected %h with DROP %b", host, sideband,
                     header_address(piece.hdr), piece.payload[21], header_address(expected_hdr), drop));
    end
    if (piece.hdr !== expected_hdr || piece.payload !== expected_payload) begin
      fail($sformatf("MWr to %h sideband %h left as %h %h, expected %h %h", host, sideband, piece.hdr,
                     piece.payload, expected_hdr, expected_payload));
    end
  endtask

  // Leaf entry
  // Each variant starts from another entry, so that its read-back shows
  // its own commit.

  task automatic leaf_check();
    bit [63:0] word;
    word = encode_leaf(LEAF_TARGET, 1'b1, 1'b1, 1'b1);
    expect_read("LEAF_LO", LEAF_LO_ADDR, LEAF_LO_DATA);
    expect_read("LEAF_HI", LEAF_HI_ADDR, word[63:32]);
    leaf_window();
    mwr_check(1, LEAF_HOST, 16'h0000, LEAF_TRANSLATED);
    $display("staging_reset: %s: pass", step);
  endtask

  task automatic leaf_cut();
    step = "leaf entry, LEAF_HI cut by the reset and repeated";
    write_leaf(1, 582, 42'h1_5555_AAAA);
    write_okay("LEAF_LO", LEAF_LO_ADDR, LEAF_LO_DATA);
    write_cut("LEAF_HI", LEAF_HI_ADDR, LEAF_HI_DATA);
    write_okay("LEAF_HI", LEAF_HI_ADDR, LEAF_HI_DATA);
    leaf_check();
  endtask

  task automatic leaf_between();
    step = "leaf entry, reset between LEAF_LO and LEAF_HI";
    write_leaf(1, 582, 42'h1_5555_AAAA);
    write_okay("LEAF_LO", LEAF_LO_ADDR, LEAF_LO_DATA);
    core_reset();
    write_okay("LEAF_HI", LEAF_HI_ADDR, LEAF_HI_DATA);
    leaf_check();
  endtask

  // Directory word of domain 1, region 0, looked up through the leaf entry

  task automatic dir_check();
    bit [63:0] word;
    word = encode_dir(LEAF_DIR_FIELDS);
    expect_read("DIR_LO", dir_address(LEAF_DIR_INDEX, 1'b0), word[31:0]);
    expect_read("DIR_HI", dir_address(LEAF_DIR_INDEX, 1'b1), word[63:32]);
    leaf_window();
    mwr_check(1, LEAF_HOST, 16'h0000, LEAF_TRANSLATED);
    $display("staging_reset: %s: pass", step);
  endtask

  task automatic dir_cut();
    step = "directory word, DIR_HI cut by the reset and repeated";
    write_dir(LEAF_DIR_INDEX, 20'h0_0060);
    write_okay("DIR_LO", dir_address(LEAF_DIR_INDEX, 1'b0), {12'b0, LEAF_DIR_FIELDS});
    write_cut("DIR_HI", dir_address(LEAF_DIR_INDEX, 1'b1), 32'd0);
    write_okay("DIR_HI", dir_address(LEAF_DIR_INDEX, 1'b1), 32'd0);
    dir_check();
  endtask

  task automatic dir_between();
    step = "directory word, reset between DIR_LO and DIR_HI";
    write_dir(LEAF_DIR_INDEX, 20'h0_0060);
    write_okay("DIR_LO", dir_address(LEAF_DIR_INDEX, 1'b0), {12'b0, LEAF_DIR_FIELDS});
    core_reset();
    write_okay("DIR_HI", dir_address(LEAF_DIR_INDEX, 1'b1), 32'd0);
    dir_check();
  endtask

  // Window 4 of slice 2
  // Host address 0x80 lies in no window that software defined, so it must
  // drop, whatever its sideband.

  task automatic window_check();
    expect_read("BASE_LO", WINDOW_ADDR + WIN_BASE_LO, WINDOW_BASE);
    expect_read("BASE_HI", WINDOW_ADDR + WIN_BASE_HI, 32'd0);
    expect_read("LIMIT_LO", WINDOW_ADDR + WIN_LIMIT_LO, WINDOW_LIMIT);
    expect_read("LIMIT_HI", WINDOW_ADDR + WIN_LIMIT_HI, 32'd0);
    expect_read("MATCH", WINDOW_ADDR + WIN_MATCH, WINDOW_MATCH);
    expect_read("CONFIG", WINDOW_ADDR + WIN_CONFIG, WINDOW_CONFIG);
    mwr_check(2, WINDOW_HOST, 16'h3412, WINDOW_TRANSLATED);
    mwr_check(2, WINDOW_HOST, 16'h3413, 64'd0);
    mwr_check(2, 64'h80, 16'h0012, 64'd0);
    mwr_check(2, 64'h80, 16'h0000, 64'd0);
    mwr_check(2, 64'h141_0000, 16'h0012, 64'd0);
    $display("staging_reset: %s: pass", step);
  endtask

  task automatic window_old();
    program_window(2, 4, 32'h7000, 32'h7003, 32'hFFFF_0000, 32'h0000_0001);
  endtask

  task automatic window_cut();
    step = "window, CONFIG cut by the reset and repeated";
    window_old();
    window_staging(2, 4, WINDOW_BASE, WINDOW_LIMIT, WINDOW_MATCH);
    write_cut("CONFIG", WINDOW_ADDR + WIN_CONFIG, WINDOW_CONFIG);
    write_okay("CONFIG", WINDOW_ADDR + WIN_CONFIG, WINDOW_CONFIG);
    window_check();
  endtask

  task automatic window_between();
    step = "window, reset between MATCH and CONFIG";
    window_old();
    window_staging(2, 4, WINDOW_BASE, WINDOW_LIMIT, WINDOW_MATCH);
    core_reset();
    write_okay("CONFIG", WINDOW_ADDR + WIN_CONFIG, WINDOW_CONFIG);
    window_check();
  endtask

  task automatic window_split();
    step = "window, reset between BASE_HI and LIMIT_LO";
    window_old();
    write_okay("BASE_LO", WINDOW_ADDR + WIN_BASE_LO, WINDOW_BASE);
    write_okay("BASE_HI", WINDOW_ADDR + WIN_BASE_HI, 32'd0);
    core_reset();
    write_okay("LIMIT_LO", WINDOW_ADDR + WIN_LIMIT_LO, WINDOW_LIMIT);
    write_okay("LIMIT_HI", WINDOW_ADDR + WIN_LIMIT_HI, 32'd0);
    write_okay("MATCH", WINDOW_ADDR + WIN_MATCH, WINDOW_MATCH);
    write_okay("CONFIG", WINDOW_ADDR + WIN_CONFIG, WINDOW_CONFIG);
    window_check();
  endtask

  // Main

  initial begin
    // both resets held low for ten core edges
    repeat (10) @(posedge core_clk);
    #(PERIOD_NS / 3.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    // translation set
    step = "set-up";
    write_dir(LEAF_DIR_INDEX, LEAF_DIR_FIELDS);
    write_leaf(1, 582, LEAF_TARGET);
    write_dir(WINDOW_DIR_INDEX, WINDOW_DIR_FIELDS);
    write_leaf(2, 64 * 7 + 5, WINDOW_TARGET);
    write_leaf(2, 64 * 7, STRAY_TARGET);
    leaf_window();

    leaf_cut();
    leaf_between();
    dir_cut();
    dir_between();
    window_cut();
    window_between();
    window_split();

    step = "end";
    repeat (40) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      if (egress[p].size() != 0) fail($sformatf("port %0d left a piece with no request", p));
    end
    $display("checked %0d pieces and %0d register commands in %0d cycles", pieces, commands, cycle);
    if (!finished) begin
      $display("BENCH PASS");
      finished = 1'b1;
      $finish;
    end
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 100000);
    fail("watchdog: run exceeded 100000 cycles");
  end

endmodule
