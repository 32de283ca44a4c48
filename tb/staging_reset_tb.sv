// Window and table commits around a core reset, driven through the pins.
module staging_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import atu_pkg::*;
  import atu_model_pkg::*;

  localparam real PERIOD_NS = 1.111;
  localparam real DRIVE_DELAY = PERIOD_NS / 5.0;
  localparam int TIMEOUT = 400;
  localparam string BENCH = "staging_reset";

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

  `include "pin_harness.svh"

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

  // Window 0 of slice 1, which a core reset disables
  task automatic leaf_window();
    program_window(1, 0, LEAF_WINDOW_BASE[31:0], LEAF_WINDOW_LIMIT[31:0], 32'd0, 32'h8000_0001);
  endtask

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

endmodule
