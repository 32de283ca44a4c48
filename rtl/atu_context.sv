// Context entries and leaf admission.
// Each issued piece takes one of eight context entries, in order, and the credit counter holds the
// number of free entries, so at most eight pieces sit between issue and admission. Select writes the
// piece's lookup result into its entry, directory responses queue in arrival order, and a piece is
// admitted to the leaf stage from the head once it has passed the directory stages, has its response
// if it asked for one, finds room in the output path and meets no table access on its leaf bank.
module atu_context
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_q,
  input  logic test_mode,

  input  logic                    issue,
  input  logic [CONTEXT_BITS-1:0] context_data,
  output logic [2:0]              context_index,
  output logic                    credit_available,
  output logic                    empty,

  input  logic       selected_valid,
  input  logic [2:0] selected_context,
  input  logic       selected_lookup,
  input  logic [5:0] selected_granule,

  input  logic       dir_rsp_valid,
  input  logic       dir_rsp_hit,
  input  logic [3:0] dir_rsp_block,
  input  logic       dir_rsp_error,

  input  logic [2:0] output_fill,
  input  logic       stage9_valid,
  input  logic [3:0] bank_busy,

  output logic       leaf_request,
  output logic [1:0] leaf_bank,
  output logic [7:0] leaf_address,

  output logic                    stage8_valid,
  output logic [CONTEXT_BITS-1:0] stage8_context,
  output logic                    stage8_lookup,
  output logic                    stage8_dir_hit,
  output logic                    stage8_dir_error,
  output logic                    stage8_leaf_read,
  output logic [1:0]              stage8_bank
);

  localparam int OUTPUT_SLOTS = OUT_QUEUE_DEPTH + 1;

  logic [CONTEXT_BITS-1:0] entry [CONTEXT_DEPTH];
  logic [CONTEXT_DEPTH-1:0] entry_lookup;
  logic [5:0]              entry_granule [CONTEXT_DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              credits;
  logic                    admit;

  // Entries
  for (genvar k = 0; k < CONTEXT_DEPTH; k++) begin : g_entry
    logic                    entry_clk;
    logic [CONTEXT_BITS-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(issue && write_pointer == k),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= context_data;
    end

    assign entry[k] = stored;

    always_ff @(posedge clk) begin
      if (selected_valid && selected_context == k) begin
        entry_lookup[k] <= selected_lookup;
        entry_granule[k] <= selected_granule;
      end
    end
  end

  // Credits and pointers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credits <= 4'(CONTEXT_DEPTH);
    end else begin
      if (issue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (admit) begin
        read_pointer <= read_pointer + 1'b1;
      end
      credits <= credits + 4'(admit) - 4'(issue);
    end
  end

  assign context_index = write_pointer;
  assign credit_available = credits != '0;
  assign empty = credits == 4'(CONTEXT_DEPTH);

  // Directory stages, counted in step with the top's pipeline
  logic [1:0] arrive_pipe;
  logic [3:0] arrived;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      arrive_pipe <= '0;
      arrived <= '0;
    end else begin
      arrive_pipe <= {arrive_pipe[0], selected_valid};
      arrived <= arrived + 4'(arrive_pipe[1]) - 4'(admit);
    end
  end

  // Directory responses
  logic             response_hit [CONTEXT_DEPTH];
  logic [3:0]       response_block [CONTEXT_DEPTH];
  logic             response_error [CONTEXT_DEPTH];
  logic [3:0]       response_write_count;
  logic [3:0]       response_read_count;
  logic [2:0]       response_write_pointer;
  logic [2:0]       response_read_pointer;
  logic             responses_waiting;
  logic             response_pop;

  // The responses arrive from the top with little time left in the cycle, so
  // they only select the next write count here. Fill is the distance between
  // the two counts, whose top bits tell a full queue from an empty one.
  assign response_write_pointer = response_write_count[2:0];
  assign response_read_pointer = response_read_count[2:0];
  assign responses_waiting = response_write_count != response_read_count;

  always_ff @(posedge clk) begin
    if (dir_rsp_valid) begin
      response_hit[response_write_pointer] <= dir_rsp_hit;
      response_block[response_write_pointer] <= dir_rsp_block;
      response_error[response_write_pointer] <= dir_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      response_write_count <= '0;
      response_read_count <= '0;
    end else begin
      if (dir_rsp_valid) begin
        response_write_count <= response_write_count + 1'b1;
      end
      if (response_pop) begin
        response_read_count <= response_read_count + 1'b1;
      end
    end
  end

  // Admission
  logic       head_lookup;
  logic [5:0] head_granule;
  logic       head_hit;
  logic [3:0] head_block;
  logic       head_error;
  logic       head_ready;
  logic       leaf_read;
  logic [2:0] in_flight;
  logic       room;

  assign head_lookup = entry_lookup[read_pointer];
  assign head_granule = entry_granule[read_pointer];
  assign head_hit = response_hit[response_read_pointer];
  assign head_block = response_block[response_read_pointer];
  assign head_error = response_error[response_read_pointer];

  assign head_ready = arrived != '0 && (!head_lookup || responses_waiting);
  assign leaf_read = head_lookup && head_hit && !head_error;

  // Stages 8 and 9 never stall, so a piece is admitted only when the output path has a slot for
  // it after every piece ahead of it has landed.
  assign in_flight = output_fill + 3'(stage8_valid) + 3'(stage9_valid);
  assign room = in_flight < 3'(OUTPUT_SLOTS);

  assign admit = head_ready && room && !(leaf_read && bank_busy[head_granule[1:0]]);
  assign response_pop = admit && head_lookup;

  assign leaf_request = admit && leaf_read;
  assign leaf_bank = head_granule[1:0];
  assign leaf_address = {head_block, head_granule[5:2]};

  // Stage 8 register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      stage8_context <= entry[read_pointer];
      stage8_lookup <= head_lookup;
      stage8_dir_hit <= head_hit;
      stage8_dir_error <= head_error;
      stage8_leaf_read <= leaf_read;
      stage8_bank <= head_granule[1:0];
    end
  end

  // Invariants
  logic [3:0] requests_pending;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      requests_pending <= '0;
    end else begin
      requests_pending <= requests_pending + 4'(selected_valid && selected_lookup) - 4'(dir_rsp_valid);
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

  context_credit : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    issue |-> credit_available);
  context_bound : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    credits <= 4'(CONTEXT_DEPTH));
  response_expected : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    dir_rsp_valid |-> requests_pending != '0);
  response_room : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    dir_rsp_valid |-> 4'(response_write_count - response_read_count) < 4'(CONTEXT_DEPTH) || response_pop);
  arrival_order : assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || !reset_seen)
    arrived <= 4'(CONTEXT_DEPTH) - credits);

endmodule
