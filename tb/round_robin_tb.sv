// Directory bank arbitration between slices, seen at the egress ports.
module round_robin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import atu_pkg::*;
  import atu_model_pkg::*;

  localparam real PERIOD_NS = 1.111;
  localparam real DRIVE_DELAY = PERIOD_NS / 5.0;
  localparam int TIMEOUT = 400;
  localparam string BENCH = "round_robin";

  // Window 0 of every slice maps host granules 0x100 to 0x13F to domain 1,
  // region b, which directory bank b holds, through its offset of 64 b. The
  // word of region b gives every slice leaf block b + 1, and the entry of
  // that block's granule 0 in slice s points at target granule
  // 0x1000 + 16 b + s, so the pieces of every port and bank differ.
  localparam bit [31:0] WINDOW_BASE = 32'h100;
  localparam bit [31:0] WINDOW_LIMIT = 32'h13F;
  localparam bit [31:0] WINDOW_CONFIG = 32'h8000_0001;
  localparam int DIR_INDEX = 64;
  localparam bit [41:0] TARGET = 42'h1000;
  localparam bit [63:0] HOST = 64'h4_0000;
  localparam int IDLE_LATENCY = 10;

  `include "pin_harness.svh"

  // Streams
  // Each port of a stream offers its MWr headers back to back from one
  // rising edge, to consecutive DWs of the window's first granule.

  int offered [4];
  int accepted [4][$];

  function automatic bit [63:0] piece_host(int index);
    return HOST + 64'(4 * (index % 256));
  endfunction

  task automatic offer(input int port, input int count, input int delay);
    longint start;
    repeat (delay) @(posedge core_clk);
    #(DRIVE_DELAY);
    for (int i = 0; i < count; i++) begin
      ing_valid[port] = 1'b1;
      ing_hdr[port] = mwr_header(piece_host(offered[port]));
      ing_sideband[port] = 16'h0000;
      start = cycle;
      do begin
        @(posedge core_clk);
        if (cycle - start > TIMEOUT) fail($sformatf("port %0d does not take header %0d", port, offered[port]));
      end while (ing_ready[port] !== 1'b1);
      accepted[port].push_back(int'(cycle));
      offered[port]++;
      #(DRIVE_DELAY);
    end
    ing_valid[port] = 1'b0;
  endtask

  // Banks
  // No slice has been granted since the core reset, so the lowest requesting
  // slice goes first, as it would after slice 3.

  int bank;
  int last_port [4] = '{default: 3};

  function automatic bit [41:0] target_granule(int port);
    return TARGET + 42'(16 * bank + port);
  endfunction

  task automatic use_bank(input int number);
    bank = number;
    for (int s = 0; s < 4; s++) begin
      program_window(s, 0, WINDOW_BASE, WINDOW_LIMIT, 32'd0, WINDOW_CONFIG | (32'(64 * bank) << 16));
    end
  endtask

  // Pieces
  // Each piece is compared whole with the header that its port took, with
  // the address translated through the bank's leaf entry for that port.

  bit [127:0] sent [4][$];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ing_valid[p] === 1'b1 && ing_ready[p] === 1'b1) sent[p].push_back(ing_hdr[p]);
    end
  end

  typedef struct {
    int cycle;
    int port;
  } grant_seen_t;

  grant_seen_t order [$];

  task automatic collect(input int counts [4]);
    longint start;
    bit done;
    start = cycle;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int p = 0; p < 4; p++) done &= egress[p].size() >= counts[p];
      if (cycle - start > 4 * TIMEOUT) fail("pieces did not all leave");
    end while (!done);
    repeat (20) @(posedge core_clk);

    order.delete();
    for (int p = 0; p < 4; p++) begin
      if (egress[p].size() != counts[p]) begin
        fail($sformatf("port %0d left %0d pieces, expected %0d", p, egress[p].size(), counts[p]));
      end
      for (int i = 0; i < counts[p]; i++) begin
        piece_seen_t piece;
        bit [127:0] hdr;
        bit [63:0] host;
        bit [63:0] translated;
        bit [127:0] expected_hdr;
        bit [23:0] expected_payload;
        piece = egress[p][i];
        hdr = sent[p][i];
        host = header_address(hdr);
        translated = {12'b0, target_granule(p), host[9:2], 2'b00};
        expected_hdr = piece_header(hdr, 1'b0, translated, 2'b00, 11'd1, 4'hF, 4'h0);
        expected_payload = payload_word(10'd0, 11'd1, 1'b0, 1'b1, 1'b1);
        if (piece.hdr !== expected_hdr || piece.payload !== expected_payload) begin
          fail($sformatf("piece %0d of port %0d left as %h %h, expected %h %h", i, p, piece.hdr, piece.payload,
                         expected_hdr, expected_payload));
        end
        order.push_back('{cycle: piece.cycle, port: p});
        pieces++;
      end
    end
    order.sort with (item.cycle);
  endtask

  task automatic clear_step();
    for (int p = 0; p < 4; p++) begin
      if (egress[p].size() != 0) fail($sformatf("port %0d left a piece with no request", p));
      accepted[p].delete();
      sent[p].delete();
    end
  endtask

  function automatic void release_step();
    for (int p = 0; p < 4; p++) egress[p].delete();
  endfunction

  // Contention
  // The ports in the set all stream into one bank. A piece leaves a cycle
  // later for every cycle it waits for its bank, so the pieces leave in the
  // order of the bank's grants. While every port of the set still has
  // pieces to leave, each slice asks in every cycle, so round robin grants
  // them in turn: one piece a cycle in all, and after port p the next port
  // of the set above p, wrapping from 3 to 0. The first grant follows the
  // bank's last one of the step before, idle cycles in between.

  function automatic int next_port(bit [3:0] ports, int port);
    for (int k = 1; k <= 4; k++) begin
      if (ports[(port + k) % 4]) return (port + k) % 4;
    end
    return port;
  endfunction

  task automatic contend(input int number, input bit [3:0] ports, input int count);
    int counts [4];
    int busy_until;
    int checked;
    step = $sformatf("ports %b on bank %0d", ports, number);
    use_bank(number);
    clear_step();
    foreach (counts[p]) counts[p] = ports[p] ? count : 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      if (ports[port]) begin
        fork
          offer(port, count, 1);
        join_none
      end
    end
    wait fork;
    collect(counts);

    // the turn holds until the first port of the set has left its last piece
    busy_until = order[order.size() - 1].cycle;
    for (int p = 0; p < 4; p++) begin
      if (ports[p] && egress[p][count - 1].cycle < busy_until) busy_until = egress[p][count - 1].cycle;
    end

    if (order[0].port != next_port(ports, last_port[bank])) begin
      fail($sformatf("port %0d left the first piece after the bank last granted port %0d, expected port %0d",
                     order[0].port, last_port[bank], next_port(ports, last_port[bank])));
    end
    checked = 1;
    for (int k = 1; k < order.size() && order[k].cycle <= busy_until; k++) begin
      checked++;
      if (order[k].cycle == order[k - 1].cycle) begin
        fail($sformatf("ports %0d and %0d left a piece in one cycle (%0d) from one bank", order[k - 1].port,
                       order[k].port, order[k].cycle));
      end
      if (order[k].cycle != order[k - 1].cycle + 1) begin
        fail($sformatf("no piece left in cycles %0d to %0d while every port of the set waited for the bank",
                       order[k - 1].cycle + 1, order[k].cycle - 1));
      end
      if (order[k].port != next_port(ports, order[k - 1].port)) begin
        fail($sformatf("port %0d left a piece at cycle %0d after port %0d, expected port %0d", order[k].port,
                       order[k].cycle, order[k - 1].port, next_port(ports, order[k - 1].port)));
      end
    end
    last_port[bank] = order[order.size() - 1].port;
    release_step();
    $display("round_robin: %s: pass, %0d of %0d pieces in turn", step, checked, order.size());
  endtask

  // One header beside a stream
  // Port `single` sends one MWr while port `stream` streams into the same
  // bank. The stream's slice was granted last, so the single piece goes
  // first and leaves at the idle latency, and the stream waits one cycle.

  task automatic beside(input int number, input int stream, input int single);
    int counts [4];
    int latency;
    step = $sformatf("port %0d beside a stream on port %0d, bank %0d", single, stream, number);
    use_bank(number);
    clear_step();
    foreach (counts[p]) counts[p] = 0;
    counts[stream] = 40;
    counts[single] = 1;
    fork
      offer(stream, 40, 1);
      offer(single, 1, 20);
    join
    collect(counts);
    latency = egress[single][0].cycle - accepted[single][0];
    if (latency != IDLE_LATENCY) begin
      fail($sformatf("port %0d's piece left %0d cycles after its ingress transfer, expected %0d", single, latency,
                     IDLE_LATENCY));
    end
    for (int i = 1; i < 40; i++) begin
      if (egress[stream][i].cycle - egress[stream][i - 1].cycle > 2) begin
        fail($sformatf("port %0d's stream stopped for %0d cycles at piece %0d", stream,
                       egress[stream][i].cycle - egress[stream][i - 1].cycle - 1, i));
      end
    end
    last_port[bank] = order[order.size() - 1].port;
    release_step();
    $display("round_robin: %s: pass, latency %0d", step, latency);
  endtask

  // Main

  initial begin
    // both resets held low for ten core edges
    repeat (10) @(posedge core_clk);
    #(PERIOD_NS / 3.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    step = "set-up";
    for (bank = 0; bank < 4; bank++) begin
      write_dir(DIR_INDEX + bank, {4{1'b1, 4'(bank + 1)}});
      for (int s = 0; s < 4; s++) write_leaf(s, 64 * (bank + 1), target_granule(s));
    end

    // Steps on one bank follow each other where the first grant must
    // continue the last step's turn rather than start again from slice 0.
    contend(0, 4'b0011, 24);
    contend(0, 4'b0101, 24);
    contend(1, 4'b1110, 24);
    contend(2, 4'b1111, 32);
    contend(3, 4'b0101, 24);
    contend(3, 4'b1010, 24);
    beside(1, 0, 3);
    beside(2, 3, 0);
    beside(3, 2, 1);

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
