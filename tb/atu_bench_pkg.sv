// Scoreboard of the top-level testbench.
package atu_bench_pkg;

  import atu_pkg::*;
  import atu_model_pkg::*;

  class expected_piece;
    request_t request;
    piece_t piece;
    int slice;
    int index;
    longint accept_cycle;
    bit timed;
    atu_tables views [$];

    function new();
      request = '0;
      piece = '0;
      slice = 0;
      index = 0;
      accept_cycle = 0;
      timed = 1'b0;
    endfunction

    function void add_view(atu_tables view);
      foreach (views[i]) begin
        if (views[i] == view) return;
      end
      views.push_back(view);
    endfunction
  endclass

  class atu_scoreboard;
    atu_model model;
    expected_piece expected [SLICES][$];
    string failure;
    int checked [SLICES];
    int accepted [SLICES];

    function new(atu_model model_handle);
      model = model_handle;
      failure = "";
      for (int p = 0; p < SLICES; p++) begin
        checked[p] = 0;
        accepted[p] = 0;
      end
    endfunction

    function void accept(int port, bit [127:0] hdr, bit [15:0] sideband, longint cycle, bit timed);
      request_t request;
      piece_t pieces [4];
      int count;
      expected_piece entry;
      request = parse_request(hdr, sideband);
      count = split_request(request, pieces);
      for (int i = 0; i < count; i++) begin
        entry = new();
        entry.request = request;
        entry.piece = pieces[i];
        entry.slice = port;
        entry.index = i;
        entry.accept_cycle = cycle;
        entry.timed = timed;
        entry.add_view(model.tables);
        if (model.pending != null) entry.add_view(model.pending);
        expected[port].push_back(entry);
      end
      accepted[port]++;
    endfunction

    // A commit has started: every piece still queued may see its result.
    function void commit_started();
      if (model.pending == null) return;
      for (int p = 0; p < SLICES; p++) begin
        foreach (expected[p][i]) begin
          expected[p][i].add_view(model.pending);
        end
      end
    endfunction

    function void flush();
      for (int p = 0; p < SLICES; p++) begin
        expected[p].delete();
      end
    endfunction

    function int queued(int port);
      return expected[port].size();
    endfunction

    function int queued_all();
      int total;
      total = 0;
      for (int p = 0; p < SLICES; p++) total += expected[p].size();
      return total;
    endfunction

    // Every result the piece may have. The window, directory and leaf views
    // are taken in time order, since the lookup reads them in that order.
    function void candidates(expected_piece entry, output result_t list [$]);
      int count;
      list.delete();
      count = entry.views.size();
      if (entry.request.kind == KIND_OTHER || entry.request.malformed) count = 1;
      for (int w = 0; w < count; w++) begin
        for (int d = w; d < count; d++) begin
          for (int l = d; l < count; l++) begin
            list.push_back(translate(entry.request, entry.piece, entry.slice, entry.views[w],
                                     entry.views[d], entry.views[l]));
          end
        end
      end
    endfunction

    // Compare a piece that left egress with the head of its queue and apply
    // its side effects to the model. Returns 0 and sets failure on a mismatch.
    function bit check(int port, logic [127:0] hdr, logic [23:0] payload, output expected_piece head);
      result_t list [$];
      bit matched;
      bit [7:0] classes;
      int corrected;
      int corrected_min;
      int corrected_max;
      bit [63:0] err_addr;

      head = null;
      if (expected[port].size() == 0) begin
        failure = $sformatf("port %0d: piece with no request left egress, hdr %h payload %h", port, hdr, payload);
        return 1'b0;
      end
      head = expected[port].pop_front();
      candidates(head, list);

      matched = 1'b0;
      classes = '0;
      corrected_min = 3;
      corrected_max = 0;
      err_addr = '0;
      foreach (list[i]) begin
        if (list[i].unknown) begin
          failure = $sformatf("port %0d: lookup of request %h reaches a table entry that was never written",
                              port, head.request.hdr);
          return 1'b0;
        end
        if ((((hdr ^ list[i].hdr) & list[i].hdr_mask) === 128'd0) && (payload === list[i].payload)) begin
          matched = 1'b1;
          classes[list[i].drop_class] = 1'b1;
          corrected = int'(list[i].dir_corrected) + int'(list[i].leaf_corrected);
          if (corrected < corrected_min) corrected_min = corrected;
          if (corrected > corrected_max) corrected_max = corrected;
          err_addr = list[i].err_addr;
        end
      end

      if (!matched) begin
        failure = $sformatf("port %0d piece %0d of request %h sideband %h: got hdr %h payload %h, expected hdr %h payload %h (%0d views)",
                            port, head.index, head.request.hdr, head.request.sideband, hdr, payload,
                            list[0].hdr, list[0].payload, head.views.size());
        return 1'b0;
      end
      checked[port]++;
      model.piece_left(port, payload[21], payload[23], classes, corrected_min, corrected_max, err_addr);
      return 1'b1;
    endfunction
  endclass

  // Backdoor deposit into the drop counters. The runs of the design
  // description reach nothing inside the design, so the handle stays null
  // there, and only the project's own saturation run binds a preloader.
  virtual class drop_preloader;
    // Each port's count and CNT_DROPS take these values at the next core_clk edge.
    pure virtual task deposit(bit [3:0][31:0] port_count, bit [31:0] total);
  endclass

  drop_preloader preloader = null;

  // Requests and random numbers. The generator is a plain xorshift, so that
  // every simulator draws the same sequence for a seed.
  class stimulus;
    bit [31:0] state;
    bit [41:0] home_base [4][2];

    function new(int seed);
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
      if (state == 0) state = 32'h1;
      for (int p = 0; p < 4; p++) begin
        home_base[p][0] = '0;
        home_base[p][1] = '0;
      end
    endfunction

    function bit [31:0] rnd();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int rnd_range(int low, int high);
      return low + int'(rnd() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rnd() % 100) < percent;
    endfunction

    function bit [41:0] random_target();
      bit [41:0] target;
      target = {rnd()[9:0], rnd()};
      if (chance(40)) target[41:22] = '0;
      return target;
    endfunction

    // Header of a request; bits that the block keeps are random
    function bit [127:0] make_hdr(bit [2:0] fmt, bit [4:0] kind, bit [63:0] addr, int length,
                                  bit [3:0] first_be, bit [3:0] last_be);
      bit [127:0] hdr;
      hdr = {rnd(), rnd(), rnd(), rnd()};
      hdr[127:125] = fmt;
      hdr[124:120] = kind;
      hdr[105:96] = 10'(length);
      hdr[71:68] = last_be;
      hdr[67:64] = first_be;
      if (fmt[0]) begin
        hdr[63:32] = addr[63:32];
        hdr[31:2] = addr[31:2];
      end else begin
        hdr[63:34] = addr[31:2];
      end
      return hdr;
    endfunction

    function bit [127:0] memory_hdr(kind_t kind, bit four_dw, bit [63:0] addr, int length);
      bit [2:0] fmt;
      bit [4:0] code;
      bit [3:0] first_be;
      bit [3:0] last_be;
      case (kind)
        KIND_MRD: code = TYPE_MEM;
        KIND_MRDLK: code = TYPE_MEM_LOCKED;
        KIND_MWR: code = TYPE_MEM;
        KIND_FETCHADD: code = TYPE_FETCH_ADD;
        KIND_SWAP: code = TYPE_SWAP;
        default: code = TYPE_CAS;
      endcase
      fmt = {1'b0, kind != KIND_MRD && kind != KIND_MRDLK, four_dw};
      first_be = 4'(rnd());
      last_be = (length == 1) ? 4'b0000 : 4'(rnd());
      if (is_atomic(kind)) begin
        first_be = 4'b1111;
        last_be = (length == 1) ? 4'b0000 : 4'b1111;
      end
      if (first_be == 0 && length > 1) first_be = 4'b0001;
      return make_hdr(fmt, code, addr, length, first_be, last_be);
    endfunction

    function bit [127:0] memory_hdr_be(kind_t kind, bit four_dw, bit [63:0] addr, int length, bit [3:0] first_be,
                                       bit [3:0] last_be);
      bit [127:0] hdr;
      hdr = memory_hdr(kind, four_dw, addr, length);
      hdr[71:68] = last_be;
      hdr[67:64] = first_be;
      return hdr;
    endfunction

    // A TLP that is not a memory request
    function bit [127:0] other_hdr();
      bit [2:0] fmt;
      bit [4:0] code;
      case (rnd_range(0, 9))
        0: begin fmt = 3'b000; code = 5'b01010; end
        1: begin fmt = 3'b010; code = 5'b01010; end
        2: begin fmt = 3'b001; code = 5'b10000; end
        3: begin fmt = 3'b011; code = 5'b10011; end
        4: begin fmt = 3'b000; code = 5'b00100; end
        5: begin fmt = 3'b010; code = 5'b00010; end
        6: begin fmt = 3'b100; code = 5'b00000; end
        7: begin fmt = 3'b000; code = 5'b01100; end
        8: begin fmt = 3'b010; code = 5'b00001; end
        default: begin fmt = 3'(rnd() | 32'b100); code = 5'(rnd()); end
      endcase
      return make_hdr(fmt, code, {rnd(), rnd()}, rnd_range(0, 1023), 4'(rnd()), 4'(rnd()));
    endfunction

    // A random request inside one of slice p's two home windows
    function bit [127:0] home_request(int p, int other_percent, int atomic_percent);
      bit [63:0] addr;
      int length;
      int choice;
      kind_t kind;
      bit four_dw;
      if (chance(other_percent)) return other_hdr();
      addr = {12'b0, home_base[p][rnd_range(0, 1)], 10'd0} + 64'(rnd_range(0, 1) * 4096);
      four_dw = chance(40);
      if (chance(atomic_percent)) begin
        choice = rnd_range(0, 2);
        kind = (choice == 0) ? KIND_FETCHADD : (choice == 1) ? KIND_SWAP : KIND_CAS;
        length = (kind == KIND_CAS) ? (2 << rnd_range(0, 2)) : rnd_range(1, 2);
        addr += 64'(rnd_range(0, 255) * 16);
        return memory_hdr(kind, four_dw, addr, length);
      end
      choice = rnd_range(0, 9);
      kind = (choice < 4) ? KIND_MRD : (choice < 5) ? KIND_MRDLK : KIND_MWR;
      case (rnd_range(0, 3))
        0: length = rnd_range(1, 8);
        1: length = rnd_range(1, 300);
        2: length = rnd_range(200, 1024);
        default: length = 1024;
      endcase
      addr += 64'(4 * rnd_range(0, 1024 - length));
      return memory_hdr(kind, four_dw, addr, length);
    endfunction
  endclass

endpackage
