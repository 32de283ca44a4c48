// Error log, event counters and interrupt status of the core domain.
// Every event arrives registered next to the slice or bank that raised it.
// The lowest reporting slice fills an empty log, and every other report
// counts in MORE, which stops at 255. The stages chain their drop addresses in
// two halves, and each half delivers the address of its lowest reporting slice.
module atu_error_log (
  input  logic             clk,
  input  logic             rst,

  // events from the slice stages and banks
  input  logic [3:0]       report,
  input  logic [3:0][2:0]  report_class,
  input  logic [61:0]      report_addr_low,
  input  logic [61:0]      report_addr_high,
  input  logic [3:0]       leaf_fixed,
  input  logic [3:0]       dir_fixed,
  input  logic [3:0]       piece_out,
  input  logic [3:0]       drop_out,

  // register writes
  input  logic             write_irq_status,
  input  logic             write_irq_enable,
  input  logic             write_err_info,
  input  logic             write_cnt_pieces,
  input  logic             write_cnt_drops,
  input  logic             write_cnt_corrected,
  input  logic [2:0]       write_data,

  // register values
  output logic [2:0]       irq_status,
  output logic [2:0]       irq_enable,
  output logic [31:0]      err_info,
  output logic [63:0]      err_addr,
  output logic [31:0]      cnt_pieces,
  output logic [31:0]      cnt_drops,
  output logic [31:0]      cnt_corrected,
  output logic             irq_level,
  output logic             log_valid,
  output logic             uncorrectable
);

  import atu_pkg::ERR_DIR_ECC;
  import atu_pkg::ERR_LEAF_ECC;

  logic [2:0]       pieces_step;
  logic [2:0]       drops_step;
  logic [3:0]       corrected_step;
  logic [1:0]       first_slice;
  logic [3:0]       ecc_drop;

  logic             log_empty;
  logic [3:0]       report_late;
  logic             log_empty_late;
  logic [2:0]       late_count;
  logic [7:0]       more;
  logic [7:0]       more_base;
  logic [8:0]       more_sum;
  logic [2:0]       more_step;
  logic [2:0]       log_class;
  logic [1:0]       log_slice;
  logic [61:0]      log_addr;

  for (genvar s = 0; s < 4; s++) begin : g_ecc
    assign ecc_drop[s] = report[s] && (report_class[s] == ERR_DIR_ECC || report_class[s] == ERR_LEAF_ECC);
  end

  // event counts
  always_comb begin
    pieces_step = 3'd0;
    drops_step = 3'd0;
    corrected_step = 4'd0;
    for (int s = 0; s < 4; s++) begin
      pieces_step = pieces_step + {2'd0, piece_out[s]};
      drops_step = drops_step + {2'd0, drop_out[s]};
      corrected_step = corrected_step + {3'd0, leaf_fixed[s]} + {3'd0, dir_fixed[s]};
    end
  end

  // The reports reach the log over long wires, so MORE counts them one cycle
  // later from registered copies. A clear in that cycle drops them, as it
  // would have without the delay.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_late <= 4'd0;
      log_empty_late <= 1'b0;
    end else begin
      report_late <= report;
      log_empty_late <= log_empty;
    end
  end

  always_comb begin
    late_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      late_count = late_count + {2'd0, report_late[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_cnt_pieces) begin
      cnt_pieces <= 32'd0;
    end else begin
      cnt_pieces <= cnt_pieces + {29'd0, pieces_step};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_cnt_drops) begin
      cnt_drops <= 32'd0;
    end else begin
      cnt_drops <= cnt_drops + {29'd0, drops_step};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_cnt_corrected) begin
      cnt_corrected <= 32'd0;
    end else begin
      cnt_corrected <= cnt_corrected + {28'd0, corrected_step};
    end
  end

  // error log
  always_comb begin
    first_slice = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (report[s]) begin
        first_slice = 2'(s);
      end
    end
  end

  // A clearing write in the same cycle as a report leaves the report logged.
  assign log_empty = !log_valid || write_err_info;
  assign more_base = more;
  assign more_step = (log_empty_late && report_late != '0) ? late_count - 3'd1 : late_count;
  assign more_sum = {1'b0, more_base} + {6'd0, more_step};

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      more <= 8'd0;
    end else begin
      if (report != '0) begin
        log_valid <= 1'b1;
      end else if (write_err_info) begin
        log_valid <= 1'b0;
      end
      if (write_err_info) begin
        more <= 8'd0;
      end else begin
        more <= more_sum[8] ? 8'd255 : more_sum[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_class <= 3'd0;
      log_slice <= 2'd0;
      log_addr <= 62'd0;
    end else if (log_empty && report != '0) begin
      log_class <= report_class[first_slice];
      log_slice <= first_slice;
      log_addr <= report[1:0] != 2'd0 ? report_addr_low : report_addr_high;
    end else if (write_err_info) begin
      log_class <= 3'd0;
      log_slice <= 2'd0;
      log_addr <= 62'd0;
    end
  end

  assign err_info = {16'd0, more, 2'd0, log_slice, log_class, log_valid};
  assign err_addr = {log_addr, 2'b00};

  // interrupt status and enable
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
    end else begin
      irq_status[0] <= (irq_status[0] && !(write_irq_status && write_data[0])) || report != '0;
      irq_status[1] <= (irq_status[1] && !(write_irq_status && write_data[1])) || ecc_drop != '0;
      irq_status[2] <= (irq_status[2] && !(write_irq_status && write_data[2])) || corrected_step != '0;
      if (write_irq_enable) begin
        irq_enable <= write_data;
      end
    end
  end

  assign irq_level = (irq_status & irq_enable) != 3'd0;
  assign uncorrectable = irq_status[1];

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

  more_saturates: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (more == 8'd255 && !write_err_info) |=> more == 8'd255);

endmodule
