// Reference model of the address translation unit, as seen at its ports and registers.
package atu_model_pkg;

  import atu_pkg::*;

  localparam int SLICES = 4;
  localparam int WINDOWS = NUM_WINDOWS;
  localparam int DIR_WORDS = 1024;
  localparam int LEAF_ENTRIES = 1024;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Register addresses
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_CONFIG_INFO = 16'h000C;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam bit [15:0] REG_ERR_INFO = 16'h0018;
  localparam bit [15:0] REG_ERR_ADDR_LO = 16'h001C;
  localparam bit [15:0] REG_ERR_ADDR_HI = 16'h0020;
  localparam bit [15:0] REG_INJECT_CTRL = 16'h0024;
  localparam bit [15:0] REG_INJECT_LO = 16'h0028;
  localparam bit [15:0] REG_INJECT_HI = 16'h002C;
  localparam bit [15:0] REG_CNT_PIECES = 16'h0030;
  localparam bit [15:0] REG_CNT_DROPS = 16'h0034;
  localparam bit [15:0] REG_CNT_CORRECTED = 16'h0038;
  localparam bit [15:0] REG_CNT_DROPS_PORT0 = 16'h0040;

  localparam bit [31:0] ID_VALUE = 32'h4154_5501;

  // Window register offsets
  localparam bit [4:0] WIN_BASE_LO = 5'h00;
  localparam bit [4:0] WIN_BASE_HI = 5'h04;
  localparam bit [4:0] WIN_LIMIT_LO = 5'h08;
  localparam bit [4:0] WIN_LIMIT_HI = 5'h0C;
  localparam bit [4:0] WIN_MATCH = 5'h10;
  localparam bit [4:0] WIN_CONFIG = 5'h14;

  typedef enum bit [2:0] {
    KIND_OTHER,
    KIND_MRD,
    KIND_MRDLK,
    KIND_MWR,
    KIND_FETCHADD,
    KIND_SWAP,
    KIND_CAS
  } kind_t;

  typedef enum bit [1:0] {
    ECC_CLEAN,
    ECC_CORRECTED,
    ECC_UNCORRECTABLE
  } ecc_status_t;

  typedef struct packed {
    bit [127:0] hdr;
    bit [15:0] sideband;
    kind_t kind;
    bit four_dw;
    bit with_data;
    bit [63:0] addr;
    bit [1:0] ph;
    bit [10:0] length;
    bit malformed;
  } request_t;

  typedef struct packed {
    bit [61:0] start_dw;
    bit [10:0] n;
    bit [3:0] first_be;
    bit [3:0] last_be;
    bit [9:0] offset;
    bit last;
  } piece_t;

  typedef struct packed {
    bit [127:0] hdr;
    bit [127:0] hdr_mask;
    bit [23:0] payload;
    bit [2:0] drop_class;
    bit dir_corrected;
    bit leaf_corrected;
    bit unknown;
    bit [63:0] err_addr;
  } result_t;

  function automatic bit is_atomic(kind_t kind);
    return kind == KIND_FETCHADD || kind == KIND_SWAP || kind == KIND_CAS;
  endfunction

  // Check bits

  // c(i): the (i+1)-th integer from 3 upward that is not a power of two
  function automatic int position_code(int index);
    int value;
    int count;
    value = 3;
    count = 0;
    while (1) begin
      if ((value & (value - 1)) != 0) begin
        if (count == index) begin
          return value;
        end
        count++;
      end
      value++;
    end
  endfunction

  // Hamming bits in [check_bits-1:0], overall parity in [check_bits]
  function automatic bit [6:0] check_code(bit [44:0] data, int data_bits, int check_bits);
    bit [6:0] code;
    bit overall;
    int position;
    code = '0;
    overall = 1'b0;
    for (int i = 0; i < data_bits; i++) begin
      position = position_code(i);
      for (int j = 0; j < check_bits; j++) begin
        if (position[j] && data[i]) begin
          code[j] = ~code[j];
        end
      end
      overall ^= data[i];
    end
    for (int j = 0; j < check_bits; j++) begin
      overall ^= code[j];
    end
    code[check_bits] = overall;
    return code;
  endfunction

  function automatic bit [63:0] encode_word(bit [44:0] data, int data_bits, int check_bits);
    bit [63:0] word;
    bit [6:0] code;
    word = '0;
    code = check_code(data, data_bits, check_bits);
    for (int i = 0; i < data_bits; i++) begin
      word[i] = data[i];
    end
    for (int j = 0; j <= check_bits; j++) begin
      word[data_bits + j] = code[j];
    end
    return word;
  endfunction

  function automatic ecc_status_t decode_word(bit [63:0] word, int data_bits, int check_bits,
                                              output bit [44:0] data);
    bit [6:0] recomputed;
    bit [6:0] syndrome;
    bit parity;
    data = '0;
    syndrome = '0;
    parity = 1'b0;
    for (int i = 0; i < data_bits; i++) begin
      data[i] = word[i];
      parity ^= word[i];
    end
    recomputed = check_code(data, data_bits, check_bits);
    for (int j = 0; j < check_bits; j++) begin
      syndrome[j] = word[data_bits + j] ^ recomputed[j];
    end
    for (int j = 0; j <= check_bits; j++) begin
      parity ^= word[data_bits + j];
    end

    if (!parity) begin
      return (syndrome == 0) ? ECC_CLEAN : ECC_UNCORRECTABLE;
    end
    if (syndrome == 0 || $onehot(syndrome)) begin
      return ECC_CORRECTED;
    end
    for (int i = 0; i < data_bits; i++) begin
      if (position_code(i) == int'(syndrome)) begin
        data[i] = ~data[i];
        return ECC_CORRECTED;
      end
    end
    return ECC_UNCORRECTABLE;
  endfunction

  function automatic bit [63:0] encode_leaf(bit [41:0] target, bit r, bit w, bit v);
    return encode_word({v, w, r, target}, LEAF_DATA_BITS, LEAF_CHECK_BITS - 1);
  endfunction

  function automatic bit [63:0] encode_dir(bit [19:0] fields);
    return encode_word({25'b0, fields}, DIR_DATA_BITS, DIR_CHECK_BITS - 1);
  endfunction

  // Requests and pieces

  function automatic request_t parse_request(bit [127:0] hdr, bit [15:0] sideband);
    request_t request;
    bit [2:0] fmt;
    bit [4:0] kind_field;
    int length;
    fmt = hdr[127:125];
    kind_field = hdr[124:120];

    request = '0;
    request.hdr = hdr;
    request.sideband = sideband;
    request.kind = KIND_OTHER;
    request.four_dw = fmt[0];
    request.with_data = fmt[1];
    request.length = (hdr[105:96] == 0) ? 11'd1024 : {1'b0, hdr[105:96]};
    length = int'(request.length);
    if (fmt[0]) begin
      request.addr = {hdr[63:32], hdr[31:2], 2'b00};
      request.ph = hdr[1:0];
    end else begin
      request.addr = {32'b0, hdr[63:34], 2'b00};
      request.ph = hdr[33:32];
    end

    if (!fmt[2] && !fmt[1]) begin
      if (kind_field == TYPE_MEM) request.kind = KIND_MRD;
      if (kind_field == TYPE_MEM_LOCKED) request.kind = KIND_MRDLK;
    end else if (!fmt[2] && fmt[1]) begin
      if (kind_field == TYPE_MEM) request.kind = KIND_MWR;
      if (kind_field == TYPE_FETCH_ADD) request.kind = KIND_FETCHADD;
      if (kind_field == TYPE_SWAP) request.kind = KIND_SWAP;
      if (kind_field == TYPE_CAS) request.kind = KIND_CAS;
    end

    case (request.kind)
      KIND_MRD, KIND_MRDLK, KIND_MWR: begin
        request.malformed = (int'(request.addr[11:2]) + length) > 1024;
      end
      KIND_FETCHADD, KIND_SWAP: begin
        request.malformed = !(length == 1 || length == 2) || (request.addr[3:0] % (4 * length)) != 0;
      end
      KIND_CAS: begin
        request.malformed = !(length == 2 || length == 4 || length == 8)
                            || (request.addr[3:0] % (2 * length)) != 0;
      end
      default: request.malformed = 1'b0;
    endcase
    return request;
  endfunction

  function automatic int split_request(request_t request, output piece_t pieces [4]);
    bit [61:0] first_dw;
    bit [61:0] end_dw;
    bit [61:0] start;
    bit [61:0] boundary;
    bit [61:0] stop;
    int count;

    for (int i = 0; i < 4; i++) begin
      pieces[i] = '0;
    end
    first_dw = request.addr[63:2];

    // whole request as one piece
    if (request.kind == KIND_OTHER || request.malformed || is_atomic(request.kind)) begin
      pieces[0].start_dw = first_dw;
      pieces[0].n = request.length;
      pieces[0].first_be = request.hdr[67:64];
      pieces[0].last_be = request.hdr[71:68];
      pieces[0].offset = '0;
      pieces[0].last = 1'b1;
      return 1;
    end

    // cut at each 1 KB boundary
    end_dw = first_dw + 62'(request.length);
    start = first_dw;
    count = 0;
    while (start < end_dw) begin
      boundary = {start[61:8] + 54'd1, 8'd0};
      stop = (boundary < end_dw) ? boundary : end_dw;
      pieces[count].start_dw = start;
      pieces[count].n = 11'(stop - start);
      pieces[count].offset = 10'(start - first_dw);
      pieces[count].last = (stop == end_dw);
      count++;
      start = stop;
    end

    if (count == 1) begin
      pieces[0].first_be = request.hdr[67:64];
      pieces[0].last_be = request.hdr[71:68];
      return 1;
    end
    for (int i = 0; i < count; i++) begin
      bit [3:0] first_be;
      bit [3:0] last_be;
      first_be = (i == 0) ? request.hdr[67:64] : 4'b1111;
      last_be = (i == count - 1) ? request.hdr[71:68] : 4'b1111;
      if (pieces[i].n == 1) begin
        pieces[i].first_be = (i == count - 1) ? last_be : first_be;
        pieces[i].last_be = 4'b0000;
      end else begin
        pieces[i].first_be = first_be;
        pieces[i].last_be = last_be;
      end
    end
    return count;
  endfunction

  function automatic bit [23:0] payload_word(bit [9:0] offset, bit [10:0] length, bit drop, bit last,
                                             bit memory);
    return {memory, last, drop, length, offset};
  endfunction

  // Header of a piece with a new length, byte enables and address
  function automatic bit [127:0] piece_header(bit [127:0] hdr, bit four_dw, bit [63:0] addr, bit [1:0] ph,
                                              bit [10:0] n, bit [3:0] first_be, bit [3:0] last_be);
    bit [127:0] result;
    result = hdr;
    result[125] = four_dw;
    result[105:96] = n[9:0];
    result[71:68] = last_be;
    result[67:64] = first_be;
    if (four_dw) begin
      result[63:32] = addr[63:32];
      result[31:0] = {addr[31:2], ph};
    end else begin
      result[63:32] = {addr[31:2], ph};
      result[31:0] = '0;
    end
    return result;
  endfunction

  // Tables: windows, directory and leaf entries as stored

  class atu_tables;
    bit [41:0] base [SLICES][WINDOWS];
    bit [41:0] limit [SLICES][WINDOWS];
    bit [15:0] tag [SLICES][WINDOWS];
    bit [15:0] mask [SLICES][WINDOWS];
    bit [3:0] domain [SLICES][WINDOWS];
    bit [11:0] offset [SLICES][WINDOWS];
    bit enable [SLICES][WINDOWS];
    bit window_known [SLICES][WINDOWS];
    bit [63:0] dir [DIR_WORDS];
    bit dir_known [DIR_WORDS];
    bit [63:0] leaf [SLICES][LEAF_ENTRIES];
    bit leaf_known [SLICES][LEAF_ENTRIES];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          base[s][w] = '0;
          limit[s][w] = '0;
          tag[s][w] = '0;
          mask[s][w] = '0;
          domain[s][w] = '0;
          offset[s][w] = '0;
          enable[s][w] = 1'b0;
          window_known[s][w] = 1'b0;
        end
        for (int e = 0; e < LEAF_ENTRIES; e++) begin
          leaf[s][e] = '0;
          leaf_known[s][e] = 1'b0;
        end
      end
      for (int i = 0; i < DIR_WORDS; i++) begin
        dir[i] = '0;
        dir_known[i] = 1'b0;
      end
    endfunction

    function atu_tables copy();
      atu_tables other;
      other = new();
      other.base = base;
      other.limit = limit;
      other.tag = tag;
      other.mask = mask;
      other.domain = domain;
      other.offset = offset;
      other.enable = enable;
      other.window_known = window_known;
      other.dir = dir;
      other.dir_known = dir_known;
      other.leaf = leaf;
      other.leaf_known = leaf_known;
      return other;
    endfunction
  endclass

  // Winning window of a piece, or -1
  function automatic int select_window(atu_tables view, int slice, bit [63:0] addr, bit [15:0] sideband);
    bit [41:0] granule;
    bit [41:0] size;
    bit [41:0] best_size;
    int best;
    granule = addr[51:10];
    best = -1;
    best_size = '0;
    if (addr[63:52] != 0) begin
      return -1;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      if (view.enable[slice][w] && view.base[slice][w] <= granule && granule <= view.limit[slice][w]
          && ((sideband ^ view.tag[slice][w]) & view.mask[slice][w]) == 0) begin
        size = view.limit[slice][w] - view.base[slice][w];
        if (best < 0 || size < best_size) begin
          best = w;
          best_size = size;
        end
      end
    end
    return best;
  endfunction

  // Expected egress piece. The three views are the windows, directory and leaf
  // tables that the lookup reads, which may come from different commits.
  function automatic result_t translate(request_t request, piece_t piece, int slice, atu_tables windows,
                                        atu_tables directory, atu_tables leaves);
    result_t result;
    bit [63:0] host;
    bit [42:0] sum;
    int winner;
    int index;
    int entry;
    bit [44:0] dir_data;
    bit [44:0] leaf_data;
    ecc_status_t status;
    bit [3:0] block;
    bit need_read;
    bit need_write;
    bit [63:0] target_addr;
    bit [10:0] payload_length;

    result = '0;
    result.hdr_mask = '1;
    host = {piece.start_dw, 2'b00};
    result.err_addr = host;
    payload_length = request.with_data ? piece.n : 11'd0;

    // pass-through
    if (request.kind == KIND_OTHER) begin
      result.hdr = request.hdr;
      result.payload = payload_word(10'd0, payload_length, 1'b0, 1'b1, 1'b0);
      return result;
    end

    // dropped piece as it leaves, replaced below when translated
    result.payload = payload_word(piece.offset, payload_length, 1'b1, piece.last, 1'b1);
    result.hdr = piece_header(request.hdr, request.four_dw, host, request.ph, piece.n, piece.first_be,
                              piece.last_be);
    if (!request.four_dw) begin
      result.hdr[31:0] = request.hdr[31:0];
      result.hdr_mask[31:0] = '0;
    end

    if (request.malformed) begin
      result.hdr = request.hdr;
      result.hdr_mask = '1;
      result.drop_class = ERR_MALFORMED;
      result.err_addr = request.addr;
      return result;
    end

    // window
    winner = select_window(windows, slice, host, request.sideband);
    if (winner < 0) begin
      result.drop_class = ERR_NO_WINDOW;
      return result;
    end
    if (!windows.window_known[slice][winner]) begin
      result.unknown = 1'b1;
      return result;
    end
    sum = {1'b0, host[51:10] - windows.base[slice][winner]} + 43'(windows.offset[slice][winner]);
    if (sum >= 43'd4096) begin
      result.drop_class = ERR_NO_WINDOW;
      return result;
    end

    // directory
    index = {windows.domain[slice][winner], sum[11:6]};
    if (!directory.dir_known[index]) begin
      result.unknown = 1'b1;
      return result;
    end
    status = decode_word(directory.dir[index], DIR_DATA_BITS, DIR_CHECK_BITS - 1, dir_data);
    if (status == ECC_UNCORRECTABLE) begin
      result.drop_class = ERR_DIR_ECC;
      return result;
    end
    result.dir_corrected = (status == ECC_CORRECTED);
    if (!dir_data[5 * slice + 4]) begin
      result.drop_class = ERR_DIR_INVALID;
      return result;
    end
    block = dir_data[5 * slice +: 4];

    // leaf
    entry = {block, sum[5:0]};
    if (!leaves.leaf_known[slice][entry]) begin
      result.unknown = 1'b1;
      return result;
    end
    status = decode_word(leaves.leaf[slice][entry], LEAF_DATA_BITS, LEAF_CHECK_BITS - 1, leaf_data);
    if (status == ECC_UNCORRECTABLE) begin
      result.drop_class = ERR_LEAF_ECC;
      return result;
    end
    result.leaf_corrected = (status == ECC_CORRECTED);
    if (!leaf_data[44]) begin
      result.drop_class = ERR_LEAF_INVALID;
      return result;
    end
    need_read = (request.kind != KIND_MWR);
    need_write = (request.kind != KIND_MRD && request.kind != KIND_MRDLK);
    if ((need_read && !leaf_data[42]) || (need_write && !leaf_data[43])) begin
      result.drop_class = ERR_PERMISSION;
      return result;
    end

    // rewrite
    target_addr = {12'b0, leaf_data[41:0], piece.start_dw[7:0], 2'b00};
    result.hdr = piece_header(request.hdr, target_addr[63:32] != 0, target_addr, request.ph, piece.n,
                              piece.first_be, piece.last_be);
    result.hdr_mask = '1;
    result.payload = payload_word(piece.offset, payload_length, 1'b0, piece.last, 1'b1);
    return result;
  endfunction

  // Registers

  function automatic bit address_listed(bit [15:0] address);
    bit [15:0] a;
    a = {address[15:2], 2'b00};
    if (a <= REG_CNT_CORRECTED) return 1'b1;
    if (a >= REG_CNT_DROPS_PORT0 && a <= REG_CNT_DROPS_PORT0 + 16'hC) return 1'b1;
    if (a >= 16'h1000 && a < 16'h2000) begin
      return int'(a[9:5]) < WINDOWS && a[4:0] <= WIN_CONFIG;
    end
    if (a >= 16'h2000 && a < 16'h4000) return 1'b1;
    if (a >= 16'h8000) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [15:0] window_address(int slice, int window, bit [4:0] offset);
    return 16'h1000 + 16'(slice * 16'h400) + 16'(window * 16'h20) + 16'(offset);
  endfunction

  function automatic bit [15:0] dir_address(int index, bit high);
    return 16'h2000 + 16'(index * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic bit [15:0] leaf_address(int slice, int entry, bit high);
    return 16'h8000 + 16'(slice * 16'h2000) + 16'(entry * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  class atu_model;
    atu_tables tables;
    atu_tables pending;

    bit [3:0] pause;
    bit [2:0] irq_enable;
    bit [2:0] irq_status;
    bit [2:0] irq_maybe;
    bit armed;
    bit [63:0] inject;
    bit [31:0] stage_base_lo;
    bit [31:0] stage_base_hi;
    bit [31:0] stage_limit_lo;
    bit [31:0] stage_limit_hi;
    bit [31:0] stage_match;
    bit [31:0] table_stage;

    // error log: report count since the last clear, and each slice's first report
    int reports;
    bit first_valid [SLICES];
    bit [7:0] first_classes [SLICES];
    bit [63:0] first_addr [SLICES];

    bit [31:0] count_pieces;
    bit [31:0] count_drops;
    bit [31:0] count_drops_port [SLICES];
    // A clear taken during drops leaves the count open until the bench settles it.
    bit        drops_port_open [SLICES];
    bit [31:0] corrected_low;
    bit [31:0] corrected_high;

    function new();
      tables = new();
      pending = null;
      reset_core();
    endfunction

    function void clear_log();
      reports = 0;
      for (int s = 0; s < SLICES; s++) begin
        first_valid[s] = 1'b0;
        first_classes[s] = '0;
        first_addr[s] = '0;
      end
    endfunction

    function void reset_core();
      atu_tables next;
      next = tables.copy();
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          next.enable[s][w] = 1'b0;
        end
      end
      tables = next;
      pending = null;
      pause = '0;
      irq_enable = '0;
      irq_status = '0;
      irq_maybe = '0;
      armed = 1'b0;
      inject = '0;
      // the window and table staging registers keep their contents
      count_pieces = '0;
      count_drops = '0;
      for (int s = 0; s < SLICES; s++) begin
        count_drops_port[s] = '0;
        drops_port_open[s] = 1'b0;
      end
      corrected_low = '0;
      corrected_high = '0;
      clear_log();
    endfunction

    // A commit that a core reset cut may or may not have reached its table.
    function void forget_pending(bit [15:0] address);
      bit [15:0] a;
      atu_tables next;
      a = {address[15:2], 2'b00};
      next = tables.copy();
      if (a >= 16'h1000 && a < 16'h2000) begin
        next.window_known[a[11:10]][a[9:5]] = 1'b0;
      end else if (a >= 16'h2000 && a < 16'h4000) begin
        next.dir_known[a[12:3]] = 1'b0;
      end else if (a >= 16'h8000) begin
        next.leaf_known[a[14:13]][a[12:3]] = 1'b0;
      end
      tables = next;
      pending = null;
    endfunction

    // Register effects of a write taken at its AW and W transfers. A commit
    // is held in pending until its B transfer.
    function bit [1:0] write_begin(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [15:0] a;
      int slice;
      int window;
      int index;
      bit [63:0] word;
      a = {address[15:2], 2'b00};
      if (!address_listed(a) || strobe != 4'hF) begin
        return RESP_SLVERR;
      end

      if (a < 16'h1000) begin
        case (a)
          REG_CTRL: pause = data[3:0];
          REG_IRQ_STATUS: begin
            irq_status &= ~data[2:0];
            irq_maybe &= ~data[2:0];
          end
          REG_IRQ_ENABLE: irq_enable = data[2:0];
          REG_ERR_INFO: clear_log();
          REG_INJECT_CTRL: armed = data[0];
          REG_INJECT_LO: inject[31:0] = data;
          REG_INJECT_HI: inject[63:32] = data;
          REG_CNT_PIECES: count_pieces = '0;
          REG_CNT_DROPS: count_drops = '0;
          REG_CNT_CORRECTED: begin
            corrected_low = '0;
            corrected_high = '0;
          end
          default: begin
            if (a >= REG_CNT_DROPS_PORT0) count_drops_port[a[3:2]] = '0;
          end
        endcase
        return RESP_OKAY;
      end

      if (a < 16'h2000) begin
        slice = a[11:10];
        window = a[9:5];
        case (a[4:0])
          WIN_BASE_LO: stage_base_lo = data;
          WIN_BASE_HI: stage_base_hi = data;
          WIN_LIMIT_LO: stage_limit_lo = data;
          WIN_LIMIT_HI: stage_limit_hi = data;
          WIN_MATCH: stage_match = data;
          default: begin
            pending = tables.copy();
            pending.base[slice][window] = {stage_base_hi[9:0], stage_base_lo};
            pending.limit[slice][window] = {stage_limit_hi[9:0], stage_limit_lo};
            pending.tag[slice][window] = stage_match[15:0];
            pending.mask[slice][window] = stage_match[31:16];
            pending.domain[slice][window] = data[3:0];
            pending.offset[slice][window] = data[27:16];
            pending.enable[slice][window] = data[31];
            pending.window_known[slice][window] = 1'b1;
          end
        endcase
        return RESP_OKAY;
      end

      if (!a[2]) begin
        table_stage = data;
        return RESP_OKAY;
      end

      pending = tables.copy();
      if (a < 16'h4000) begin
        index = a[12:3];
        word = encode_dir(table_stage[19:0]);
        if (armed) word ^= inject;
        pending.dir[index] = word;
        pending.dir_known[index] = 1'b1;
      end else begin
        slice = a[14:13];
        index = a[12:3];
        word = encode_leaf({data[9:0], table_stage}, data[10], data[11], data[12]);
        if (armed) word ^= inject;
        pending.leaf[slice][index] = word;
        pending.leaf_known[slice][index] = 1'b1;
      end
      armed = 1'b0;
      return RESP_OKAY;
    endfunction

    function void write_end();
      if (pending != null) begin
        tables = pending;
      end
      pending = null;
    endfunction

    // Expected read data; mask has the bits that can be predicted now
    function bit [1:0] read_expect(bit [15:0] address, output bit [31:0] data, output bit [31:0] mask);
      bit [15:0] a;
      int slice;
      int window;
      int index;
      bit [63:0] word;
      a = {address[15:2], 2'b00};
      data = '0;
      mask = '1;
      if (!address_listed(a)) begin
        mask = '0;
        return RESP_SLVERR;
      end

      if (a < 16'h1000) begin
        case (a)
          REG_ID: data = ID_VALUE;
          REG_CTRL: data = {28'b0, pause};
          REG_STATUS: mask = '0;
          REG_CONFIG_INFO: data = {20'b0, 4'(SLICES), 8'(WINDOWS)};
          REG_IRQ_STATUS: begin
            data = {29'b0, irq_status};
            mask = {29'h1FFFFFFF, ~irq_maybe};
          end
          REG_IRQ_ENABLE: data = {29'b0, irq_enable};
          REG_INJECT_CTRL: data = {31'b0, armed};
          REG_INJECT_LO: data = inject[31:0];
          REG_INJECT_HI: data = inject[63:32];
          REG_CNT_PIECES: data = count_pieces;
          REG_CNT_DROPS: data = count_drops;
          REG_CNT_CORRECTED: begin
            data = corrected_low;
            if (corrected_low != corrected_high) mask = '0;
          end
          default: begin
            if (a >= REG_CNT_DROPS_PORT0) begin
              data = count_drops_port[a[3:2]];
              if (drops_port_open[a[3:2]]) mask = '0;
            end else begin
              mask = '0;
            end
          end
        endcase
        return RESP_OKAY;
      end

      if (a < 16'h2000) begin
        slice = a[11:10];
        window = a[9:5];
        if (!tables.window_known[slice][window]) begin
          mask = '0;
          return RESP_OKAY;
        end
        case (a[4:0])
          WIN_BASE_LO: data = tables.base[slice][window][31:0];
          WIN_BASE_HI: data = {22'b0, tables.base[slice][window][41:32]};
          WIN_LIMIT_LO: data = tables.limit[slice][window][31:0];
          WIN_LIMIT_HI: data = {22'b0, tables.limit[slice][window][41:32]};
          WIN_MATCH: data = {tables.mask[slice][window], tables.tag[slice][window]};
          default: data = {tables.enable[slice][window], 3'b0, tables.offset[slice][window], 12'b0,
                           tables.domain[slice][window]};
        endcase
        return RESP_OKAY;
      end

      if (a < 16'h4000) begin
        index = a[12:3];
        word = tables.dir[index];
        if (!tables.dir_known[index]) mask = '0;
      end else begin
        slice = a[14:13];
        index = a[12:3];
        word = tables.leaf[slice][index];
        if (!tables.leaf_known[slice][index]) mask = '0;
      end
      data = a[2] ? word[63:32] : word[31:0];
      return RESP_OKAY;
    endfunction

    // A count read while it was open, once the bench has found it in range
    function void settle_drops_port(int port, bit [31:0] value);
      count_drops_port[port] = value;
      drops_port_open[port] = 1'b0;
    endfunction

    // Counts that the bench has deposited in the design
    function void deposit_drops(bit [SLICES-1:0][31:0] port_count, bit [31:0] total);
      for (int s = 0; s < SLICES; s++) begin
        count_drops_port[s] = port_count[s];
        drops_port_open[s] = 1'b0;
      end
      count_drops = total;
    endfunction

    // Side effects of a piece that left egress. Each argument set holds what
    // the results that matched the piece give.
    function void piece_left(int slice, bit drop, bit memory, bit [7:0] classes, int corrected_min,
                             int corrected_max, bit [63:0] err_addr);
      count_pieces++;
      // a port's own count stops at 0xFFFFFFFF, while CNT_DROPS wraps
      if (drop) begin
        count_drops++;
        if (count_drops_port[slice] != 32'hFFFF_FFFF) count_drops_port[slice]++;
      end
      corrected_low += 32'(corrected_min);
      corrected_high += 32'(corrected_max);
      if (corrected_max > 0) begin
        if (corrected_min > 0) irq_status[2] = 1'b1;
        else irq_maybe[2] = 1'b1;
      end
      if (drop && memory) begin
        irq_status[0] = 1'b1;
        if ((classes & ~8'b0010_1000) == 0) irq_status[1] = 1'b1;
        else if ((classes & 8'b0010_1000) != 0) irq_maybe[1] = 1'b1;
        reports++;
        if (!first_valid[slice]) begin
          first_valid[slice] = 1'b1;
          first_classes[slice] = classes;
          first_addr[slice] = err_addr;
        end
      end
    endfunction
  endclass

endpackage
