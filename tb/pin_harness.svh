// Clocks, pins, AXI4-Lite master and request helpers of the pin-level testbenches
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
      $display("BENCH FAIL %s at cycle %0d: %s: %s", BENCH, cycle, step, reason);
      $finish;
    end
  endfunction

  // Egress pieces, in order per port

  typedef struct packed {
    int cycle;
    logic [127:0] hdr;
    logic [23:0] payload;
  } piece_seen_t;

  piece_seen_t egress [4][$];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1) begin
        egress[p].push_back({int'(cycle), egr_hdr[p], egr_payload[p]});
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

  // Watchdog
  initial begin
    #(PERIOD_NS * 100000);
    fail("watchdog: run exceeded 100000 cycles");
  end
