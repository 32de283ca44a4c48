// Drop counter preloader of the saturation run, on the RTL.
module drop_preload (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import atu_bench_pkg::*;

  bit [3:0][31:0] count;
  bit [3:0][7:0] full;
  bit [31:0] total;

  // The registers are held through one edge and then count on from the
  // deposited values, whose nibble flags say which nibbles are all ones.
  task automatic deposit_counts(bit [3:0][31:0] port_count, bit [31:0] drops);
    count = port_count;
    total = drops;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 8; n++) full[p][n] = count[p][4 * n +: 4] == 4'hF;
    end

    @(negedge clk);
    force dut.u_drop_count.g_port[0].value = count[0];
    force dut.u_drop_count.g_port[0].full = full[0];
    force dut.u_drop_count.g_port[1].value = count[1];
    force dut.u_drop_count.g_port[1].full = full[1];
    force dut.u_drop_count.g_port[2].value = count[2];
    force dut.u_drop_count.g_port[2].full = full[2];
    force dut.u_drop_count.g_port[3].value = count[3];
    force dut.u_drop_count.g_port[3].full = full[3];
    force dut.u_error_log.cnt_drops = total;

    @(posedge clk);
    #0.1;
    release dut.u_drop_count.g_port[0].value;
    release dut.u_drop_count.g_port[0].full;
    release dut.u_drop_count.g_port[1].value;
    release dut.u_drop_count.g_port[1].full;
    release dut.u_drop_count.g_port[2].value;
    release dut.u_drop_count.g_port[2].full;
    release dut.u_drop_count.g_port[3].value;
    release dut.u_drop_count.g_port[3].full;
    release dut.u_error_log.cnt_drops;
  endtask

  class rtl_drop_preloader extends drop_preloader;
    virtual task deposit(bit [3:0][31:0] port_count, bit [31:0] total);
      deposit_counts(port_count, total);
    endtask
  endclass

  initial begin
    rtl_drop_preloader handle;
    handle = new();
    preloader = handle;
  end

endmodule

bind whelk_atu_tb drop_preload u_drop_preload (.clk(core_clk));
