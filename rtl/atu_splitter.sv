// Ingress and splitter of one slice.
// Headers are captured in the input register, with one skid entry behind it so that ing_ready can
// leave a flop. The splitter cuts the request at every 1 KB boundary and issues one piece per cycle
// while a context entry is free and no window commit pauses it. Each piece carries its own length,
// byte enables and address in a host-form header, so later stages only choose between that header
// and a translated one.
module atu_splitter
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_q,
  input  logic         test_mode,

  input  logic         ing_valid,
  input  logic         ing_ready,
  input  logic [127:0] ing_hdr,
  input  logic [15:0]  ing_sideband,
  output logic         ready_next,
  output logic         holds_header,

  input  logic         credit_available,
  input  logic         commit_pause,
  input  logic [2:0]   context_index,
  output logic         issue,
  output logic [CONTEXT_BITS-1:0] context_data,

  output logic         match_valid,
  output logic [2:0]   match_context,
  output logic [GRANULE_BITS-1:0] match_granule,
  output logic [15:0]  match_sideband,
  output logic         match_lookup
);

  logic         transfer;
  logic         in_valid;
  logic [127:0] in_hdr;
  logic [15:0]  in_sideband;
  logic         skid_valid;
  logic [127:0] skid_hdr;
  logic [15:0]  skid_sideband;
  logic [1:0]   piece_index;
  logic         in_done;
  logic         input_free;
  logic         input_load;
  logic         skid_load;
  logic         input_clk;
  logic         skid_clk;

  assign transfer = ing_valid && ing_ready;

  // Input register and skid
  assign input_free = !in_valid || in_done;
  assign input_load = input_free && (skid_valid || transfer);
  assign skid_load = transfer && !input_free;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(input_load),
    .test_mode(test_mode),
    .gated_clk(input_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge input_clk) begin
    in_hdr <= skid_valid ? skid_hdr : ing_hdr;
    in_sideband <= skid_valid ? skid_sideband : ing_sideband;
  end

  always_ff @(posedge skid_clk) begin
    skid_hdr <= ing_hdr;
    skid_sideband <= ing_sideband;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      piece_index <= '0;
    end else begin
      in_valid <= !input_free || skid_valid || transfer;
      skid_valid <= (skid_valid && !input_free) || skid_load;
      if (in_done) begin
        piece_index <= '0;
      end else if (issue) begin
        piece_index <= piece_index + 1'b1;
      end
    end
  end

  assign ready_next = !((skid_valid && !input_free) || skid_load);
  assign holds_header = in_valid || skid_valid;

  // Request decode
  logic [2:0]  fmt;
  logic [4:0]  tlp_type;
  logic        four_dw;
  logic        has_data;
  logic [10:0] request_length;
  logic [3:0]  first_be;
  logic [3:0]  last_be;
  logic [63:2] address;
  logic        is_read;
  logic        is_write;
  logic        is_atomic;
  logic        is_fetch_swap;
  logic        is_cas;
  logic        memory;

  assign fmt = in_hdr[HDR_FMT_MSB -: 3];
  assign tlp_type = in_hdr[HDR_TYPE_MSB -: 5];
  assign four_dw = fmt[0];
  assign has_data = fmt[1];
  assign request_length = {in_hdr[HDR_LENGTH_MSB -: 10] == '0, in_hdr[HDR_LENGTH_MSB -: 10]};
  assign first_be = in_hdr[HDR_FIRST_BE_MSB -: 4];
  assign last_be = in_hdr[HDR_LAST_BE_MSB -: 4];
  assign address = four_dw ? {in_hdr[63:32], in_hdr[31:2]} : {32'h0, in_hdr[63:34]};

  assign is_read = !fmt[2] && !fmt[1] && (tlp_type == TYPE_MEM || tlp_type == TYPE_MEM_LOCKED);
  assign is_write = !fmt[2] && fmt[1] && tlp_type == TYPE_MEM;
  assign is_fetch_swap = !fmt[2] && fmt[1] && (tlp_type == TYPE_FETCH_ADD || tlp_type == TYPE_SWAP);
  assign is_cas = !fmt[2] && fmt[1] && tlp_type == TYPE_CAS;
  assign is_atomic = is_fetch_swap || is_cas;
  assign memory = is_read || is_write || is_atomic;

  // Malformed checks
  logic [11:0] page_end;
  logic        crosses_page;
  logic        fetch_swap_ok;
  logic        cas_ok;
  logic        malformed;
  logic        split;

  assign page_end = {2'b00, address[11:2]} + {1'b0, request_length};
  assign crosses_page = page_end > 12'd1024;
  assign fetch_swap_ok = request_length == 11'd1 || (request_length == 11'd2 && !address[2]);
  assign cas_ok = request_length == 11'd2 || (request_length == 11'd4 && !address[2])
               || (request_length == 11'd8 && address[3:2] == 2'b00);
  assign malformed = ((is_read || is_write) && crosses_page)
                  || (is_fetch_swap && !fetch_swap_ok)
                  || (is_cas && !cas_ok);
  assign split = (is_read || is_write) && !malformed;

  // Current piece
  logic [9:0]  last_dw;
  logic [1:0]  piece_granule;
  logic        is_first;
  logic        is_last;
  logic [9:0]  piece_start;
  logic [10:0] piece_length;
  logic        single_dw;
  logic [3:0]  piece_first_be;
  logic [3:0]  piece_last_be;
  logic [9:0]  piece_offset;
  logic [63:2] piece_address;

  assign last_dw = page_end[9:0] - 10'd1;
  assign piece_granule = address[11:10] + piece_index;
  assign is_first = piece_index == 2'd0;
  assign is_last = !split || piece_granule == last_dw[9:8];
  assign piece_start = is_first ? address[11:2] : {piece_granule, 8'h00};

  always_comb begin
    if (!split || (is_first && is_last)) begin
      piece_length = request_length;
    end else if (is_first) begin
      piece_length = 11'd256 - {3'b000, address[9:2]};
    end else if (is_last) begin
      piece_length = {3'b000, last_dw[7:0]} + 11'd1;
    end else begin
      piece_length = 11'd256;
    end
  end

  // A one-DW piece of a cut request carries its BE in First DW BE and none in Last DW BE.
  assign single_dw = piece_length == 11'd1;

  always_comb begin
    if (!split || (is_first && is_last)) begin
      piece_first_be = first_be;
      piece_last_be = last_be;
    end else begin
      piece_first_be = is_first ? first_be : (single_dw ? last_be : 4'hF);
      piece_last_be = single_dw ? 4'h0 : (is_last ? last_be : 4'hF);
    end
  end

  assign piece_offset = piece_start - address[11:2];
  assign piece_address = {address[63:12], piece_start};

  // Host-form header of the piece
  logic [127:0] host_hdr;

  always_comb begin
    host_hdr = in_hdr;
    host_hdr[HDR_LENGTH_MSB -: 10] = piece_length[9:0];
    host_hdr[HDR_LAST_BE_MSB -: 4] = piece_last_be;
    host_hdr[HDR_FIRST_BE_MSB -: 4] = piece_first_be;
    if (four_dw) begin
      host_hdr[63:32] = piece_address[63:32];
      host_hdr[31:2] = piece_address[31:2];
    end else begin
      host_hdr[63:34] = piece_address[31:2];
    end
  end

  // Issue
  assign issue = in_valid && credit_available && !commit_pause;
  assign in_done = issue && is_last;

  assign context_data = {
    host_hdr,
    piece_start[7:0],
    memory,
    is_last,
    has_data ? piece_length : 11'd0,
    piece_offset,
    malformed,
    is_read || is_atomic,
    is_write || is_atomic
  };

  // Match stage register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      match_context <= context_index;
      match_granule <= piece_address[51:10];
      match_sideband <= in_sideband;
      match_lookup <= memory && !malformed && address[63:52] == '0;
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

  skid_free : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    transfer |-> !skid_valid);

endmodule
