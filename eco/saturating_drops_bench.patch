diff -ruN a/model/atu_model_pkg.sv b/model/atu_model_pkg.sv
--- a/model/atu_model_pkg.sv
+++ b/model/atu_model_pkg.sv
@@ -826,14 +826,24 @@
       drops_port_open[port] = 1'b0;
     endfunction
 
+    // Counts that the bench has deposited in the design
+    function void deposit_drops(bit [SLICES-1:0][31:0] port_count, bit [31:0] total);
+      for (int s = 0; s < SLICES; s++) begin
+        count_drops_port[s] = port_count[s];
+        drops_port_open[s] = 1'b0;
+      end
+      count_drops = total;
+    endfunction
+
     // Side effects of a piece that left egress. Each argument set holds what
     // the results that matched the piece give.
     function void piece_left(int slice, bit drop, bit memory, bit [7:0] classes, int corrected_min,
                              int corrected_max, bit [63:0] err_addr);
       count_pieces++;
+      // a port's own count stops at 0xFFFFFFFF, while CNT_DROPS wraps
       if (drop) begin
         count_drops++;
-        count_drops_port[slice]++;
+        if (count_drops_port[slice] != 32'hFFFF_FFFF) count_drops_port[slice]++;
       end
       corrected_low += 32'(corrected_min);
       corrected_high += 32'(corrected_max);
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,8 +32,9 @@
 
 The files are the RTL in the order of the design description, then
 ``model/fakeram_256x64.sv``, ``model/atu_model_pkg.sv``, ``tb/atu_bench_pkg.sv`` and
-``tb/whelk_atu_tb.sv``. The clock gate's kit cell comes from the kit's models. Every run takes
-under a second in Verilator and under three seconds in the simulator.
+``tb/whelk_atu_tb.sv``, and a saturation run adds its preloader last. The clock gate's kit cell
+comes from the kit's models. Every run on the RTL takes under a second in Verilator and under
+three seconds in the simulator.
 
 Runs
 ----
@@ -113,6 +114,18 @@
        the count passes 0x1000, and each reset alone
        in mid-traffic with an access to a counter in the first cycle after it ends.
      - 3
+   * - drop_saturation
+     - Not among sign-off's runs, since it needs the preloader described below. Every port is
+       taken from a few drops below 0xFFFFFFFF (0xFFFFFFF0, 0xFFFFFF00, 0xFFFFF000 and
+       0xFFFFFFFD) to 0xFFFFFFFF and 200 drops on, and read at 0xFFFFFFFF while those drops
+       leave, while the other ports and CNT_DROPS, which wraps on the way, go on counting. Each
+       counter is then cleared at 0xFFFFFFFF while its port drops a piece in every cycle from
+       the write's transfer to its response, so the clearing cycle holds a drop. The count must
+       restart from 0 and count the drops after it, and the neighbouring port stays at
+       0xFFFFFFFF. Then a clear at rest and a core reset at 0xFFFFFFFF, and eleven near misses
+       on every port (all ones but in one nibble, or in one bit of the top nibble), which must
+       count on.
+     -
    * - core_reset
      - Six core resets at different phases under traffic with valid held on every port, each
        while a leaf read or a window commit is in progress. Checks that no ingress transfer
@@ -140,6 +153,45 @@
        dropped requests.
      -
 
+Saturation runs
+---------------
+
+A per-port drop counter stops at 0xFFFFFFFF from release 1.5, and no run can drop 2^32 pieces,
+so drop_saturation deposits counts near 0xFFFFFFFF through a preloader. ``atu_bench_pkg``
+declares the preloader's class and a handle that is null unless a preloader module is bound
+into the testbench, and the test fails at its start without one. Before each step the bound
+module forces every port's count, its nibble flags and CNT_DROPS to the chosen values for one
+core_clk edge and then releases them, so the design counts on from there. The model takes the
+same values. The runs of sign-off's bench may not reach inside the design, so they are built
+without a preloader and leave this test out.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 34 40
+
+   * - Target
+     - Design and preloader
+     - Passes when
+   * - ``make drop-saturation``
+     - Patched RTL, ``tb/drop_preload.sv``, which forces the counter registers
+     - The run ends in ``BENCH PASS``
+   * - ``make drop-saturation-base``
+     - Release 1.4's RTL, whose counters wrap, with the same preloader
+     - The test refuses it with a ``BENCH FAIL`` line, which the target prints
+   * - ``make drop-saturation-gates``
+     - A top netlist (the resynthesized patched RTL unless ``SATURATION_NETLIST`` names
+       another) with the slice's routed netlist and ``tb/drop_preload_gates.sv``
+     - The run ends in ``BENCH PASS``
+
+The netlist preloader forces the D pin of every counter flop, found by the instance names that
+synthesis keeps from the RTL registers (``\u_drop_count.g_port[0].value[31]$_SDFF_PP0_``, for
+example). The flag of the top nibble has no flop, because nothing reads it. Sign-off's gate
+simulation runs the twelve listed runs on the resynthesized and the final netlist, and none of
+them comes near 0xFFFFFFFF, so it leaves the saturation logic of the netlists out. The proof
+of equivalence between the netlists and the patched RTL covers that logic, and the gate run
+above checks it on the netlist that it is given. The RTL run takes about a second in the
+simulator and the gate run about six.
+
 What is checked
 ---------------
 
@@ -163,8 +215,11 @@
 * How many headers a port takes while its egress is held, and the two-cycle issue pause at a
   window commit.
 * DW3 of a dropped 3DW piece, and the CLASS and SLICE fields of ERR_INFO while VALID is 0.
-* The log and counters around a clear that meets traffic in the same cycle; the runs clear them
-  at rest.
+* The log and the global counters around a clear that meets traffic in the same cycle; the runs
+  clear them at rest.
+* Which cycle's drop a per-port clear loses. The bench knows only that the clearing cycle lies
+  between the write's transfer and its response, so a counter that counted the drop of its
+  clearing cycle would pass, because it behaves as one that clears a cycle earlier.
 * STATUS.IDLE of a slice that is not paused while traffic flows.
 
 Readings of the specification
diff -ruN a/tb/atu_bench_pkg.sv b/tb/atu_bench_pkg.sv
--- a/tb/atu_bench_pkg.sv
+++ b/tb/atu_bench_pkg.sv
@@ -164,6 +164,16 @@
     endfunction
   endclass
 
+  // Backdoor deposit into the drop counters. The runs of the design
+  // description reach nothing inside the design, so the handle stays null
+  // there, and only the project's own saturation run binds a preloader.
+  virtual class drop_preloader;
+    // Each port's count and CNT_DROPS take these values at the next core_clk edge.
+    pure virtual task deposit(bit [3:0][31:0] port_count, bit [31:0] total);
+  endclass
+
+  drop_preloader preloader = null;
+
   // Requests and random numbers. The generator is a plain xorshift, so that
   // every simulator draws the same sequence for a seed.
   class stimulus;
diff -ruN a/tb/drop_preload.sv b/tb/drop_preload.sv
--- a/tb/drop_preload.sv
+++ b/tb/drop_preload.sv
@@ -0,0 +1,62 @@
+// Drop counter preloader of the saturation run, on the RTL.
+module drop_preload (
+  input logic clk
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import atu_bench_pkg::*;
+
+  bit [3:0][31:0] count;
+  bit [3:0][7:0] full;
+  bit [31:0] total;
+
+  // The registers are held through one edge and then count on from the
+  // deposited values, whose nibble flags say which nibbles are all ones.
+  task automatic deposit_counts(bit [3:0][31:0] port_count, bit [31:0] drops);
+    count = port_count;
+    total = drops;
+    for (int p = 0; p < 4; p++) begin
+      for (int n = 0; n < 8; n++) full[p][n] = count[p][4 * n +: 4] == 4'hF;
+    end
+
+    @(negedge clk);
+    force dut.u_drop_count.g_port[0].value = count[0];
+    force dut.u_drop_count.g_port[0].full = full[0];
+    force dut.u_drop_count.g_port[1].value = count[1];
+    force dut.u_drop_count.g_port[1].full = full[1];
+    force dut.u_drop_count.g_port[2].value = count[2];
+    force dut.u_drop_count.g_port[2].full = full[2];
+    force dut.u_drop_count.g_port[3].value = count[3];
+    force dut.u_drop_count.g_port[3].full = full[3];
+    force dut.u_error_log.cnt_drops = total;
+
+    @(posedge clk);
+    #0.1;
+    release dut.u_drop_count.g_port[0].value;
+    release dut.u_drop_count.g_port[0].full;
+    release dut.u_drop_count.g_port[1].value;
+    release dut.u_drop_count.g_port[1].full;
+    release dut.u_drop_count.g_port[2].value;
+    release dut.u_drop_count.g_port[2].full;
+    release dut.u_drop_count.g_port[3].value;
+    release dut.u_drop_count.g_port[3].full;
+    release dut.u_error_log.cnt_drops;
+  endtask
+
+  class rtl_drop_preloader extends drop_preloader;
+    virtual task deposit(bit [3:0][31:0] port_count, bit [31:0] total);
+      deposit_counts(port_count, total);
+    endtask
+  endclass
+
+  initial begin
+    rtl_drop_preloader handle;
+    handle = new();
+    preloader = handle;
+  end
+
+endmodule
+
+bind whelk_atu_tb drop_preload u_drop_preload (.clk(core_clk));
diff -ruN a/tb/drop_preload_gates.sv b/tb/drop_preload_gates.sv
--- a/tb/drop_preload_gates.sv
+++ b/tb/drop_preload_gates.sv
@@ -0,0 +1,432 @@
+// Drop counter preloader of the saturation run, on a gate netlist.
+// The flops keep the register names of the RTL, and full[7], which nothing
+// reads, has no flop.
+module drop_preload_gates (
+  input logic clk
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import atu_bench_pkg::*;
+
+  bit [3:0][31:0] count;
+  bit [3:0][6:0] full;
+  bit [31:0] total;
+
+  // The D pins are held through one edge, so the flops load the deposited
+  // values and count on from there.
+  task automatic deposit_counts(bit [3:0][31:0] port_count, bit [31:0] drops);
+    count = port_count;
+    total = drops;
+    for (int p = 0; p < 4; p++) begin
+      for (int n = 0; n < 7; n++) full[p][n] = count[p][4 * n +: 4] == 4'hF;
+    end
+
+    @(negedge clk);
+    // port 0
+    force dut.\u_drop_count.g_port[0].value[0]$_SDFF_PP0_ .D = count[0][0];
+    force dut.\u_drop_count.g_port[0].value[1]$_SDFF_PP0_ .D = count[0][1];
+    force dut.\u_drop_count.g_port[0].value[2]$_SDFF_PP0_ .D = count[0][2];
+    force dut.\u_drop_count.g_port[0].value[3]$_SDFF_PP0_ .D = count[0][3];
+    force dut.\u_drop_count.g_port[0].value[4]$_SDFF_PP0_ .D = count[0][4];
+    force dut.\u_drop_count.g_port[0].value[5]$_SDFF_PP0_ .D = count[0][5];
+    force dut.\u_drop_count.g_port[0].value[6]$_SDFF_PP0_ .D = count[0][6];
+    force dut.\u_drop_count.g_port[0].value[7]$_SDFF_PP0_ .D = count[0][7];
+    force dut.\u_drop_count.g_port[0].value[8]$_SDFF_PP0_ .D = count[0][8];
+    force dut.\u_drop_count.g_port[0].value[9]$_SDFF_PP0_ .D = count[0][9];
+    force dut.\u_drop_count.g_port[0].value[10]$_SDFF_PP0_ .D = count[0][10];
+    force dut.\u_drop_count.g_port[0].value[11]$_SDFF_PP0_ .D = count[0][11];
+    force dut.\u_drop_count.g_port[0].value[12]$_SDFF_PP0_ .D = count[0][12];
+    force dut.\u_drop_count.g_port[0].value[13]$_SDFF_PP0_ .D = count[0][13];
+    force dut.\u_drop_count.g_port[0].value[14]$_SDFF_PP0_ .D = count[0][14];
+    force dut.\u_drop_count.g_port[0].value[15]$_SDFF_PP0_ .D = count[0][15];
+    force dut.\u_drop_count.g_port[0].value[16]$_SDFF_PP0_ .D = count[0][16];
+    force dut.\u_drop_count.g_port[0].value[17]$_SDFF_PP0_ .D = count[0][17];
+    force dut.\u_drop_count.g_port[0].value[18]$_SDFF_PP0_ .D = count[0][18];
+    force dut.\u_drop_count.g_port[0].value[19]$_SDFF_PP0_ .D = count[0][19];
+    force dut.\u_drop_count.g_port[0].value[20]$_SDFF_PP0_ .D = count[0][20];
+    force dut.\u_drop_count.g_port[0].value[21]$_SDFF_PP0_ .D = count[0][21];
+    force dut.\u_drop_count.g_port[0].value[22]$_SDFF_PP0_ .D = count[0][22];
+    force dut.\u_drop_count.g_port[0].value[23]$_SDFF_PP0_ .D = count[0][23];
+    force dut.\u_drop_count.g_port[0].value[24]$_SDFF_PP0_ .D = count[0][24];
+    force dut.\u_drop_count.g_port[0].value[25]$_SDFF_PP0_ .D = count[0][25];
+    force dut.\u_drop_count.g_port[0].value[26]$_SDFF_PP0_ .D = count[0][26];
+    force dut.\u_drop_count.g_port[0].value[27]$_SDFF_PP0_ .D = count[0][27];
+    force dut.\u_drop_count.g_port[0].value[28]$_SDFF_PP0_ .D = count[0][28];
+    force dut.\u_drop_count.g_port[0].value[29]$_SDFF_PP0_ .D = count[0][29];
+    force dut.\u_drop_count.g_port[0].value[30]$_SDFF_PP0_ .D = count[0][30];
+    force dut.\u_drop_count.g_port[0].value[31]$_SDFF_PP0_ .D = count[0][31];
+    force dut.\u_drop_count.g_port[0].full[0]$_SDFFE_PP0P_ .D = full[0][0];
+    force dut.\u_drop_count.g_port[0].full[1]$_SDFFE_PP0P_ .D = full[0][1];
+    force dut.\u_drop_count.g_port[0].full[2]$_SDFFE_PP0P_ .D = full[0][2];
+    force dut.\u_drop_count.g_port[0].full[3]$_SDFFE_PP0P_ .D = full[0][3];
+    force dut.\u_drop_count.g_port[0].full[4]$_SDFFE_PP0P_ .D = full[0][4];
+    force dut.\u_drop_count.g_port[0].full[5]$_SDFFE_PP0P_ .D = full[0][5];
+    force dut.\u_drop_count.g_port[0].full[6]$_SDFFE_PP0P_ .D = full[0][6];
+    // port 1
+    force dut.\u_drop_count.g_port[1].value[0]$_SDFF_PP0_ .D = count[1][0];
+    force dut.\u_drop_count.g_port[1].value[1]$_SDFF_PP0_ .D = count[1][1];
+    force dut.\u_drop_count.g_port[1].value[2]$_SDFF_PP0_ .D = count[1][2];
+    force dut.\u_drop_count.g_port[1].value[3]$_SDFF_PP0_ .D = count[1][3];
+    force dut.\u_drop_count.g_port[1].value[4]$_SDFF_PP0_ .D = count[1][4];
+    force dut.\u_drop_count.g_port[1].value[5]$_SDFF_PP0_ .D = count[1][5];
+    force dut.\u_drop_count.g_port[1].value[6]$_SDFF_PP0_ .D = count[1][6];
+    force dut.\u_drop_count.g_port[1].value[7]$_SDFF_PP0_ .D = count[1][7];
+    force dut.\u_drop_count.g_port[1].value[8]$_SDFF_PP0_ .D = count[1][8];
+    force dut.\u_drop_count.g_port[1].value[9]$_SDFF_PP0_ .D = count[1][9];
+    force dut.\u_drop_count.g_port[1].value[10]$_SDFF_PP0_ .D = count[1][10];
+    force dut.\u_drop_count.g_port[1].value[11]$_SDFF_PP0_ .D = count[1][11];
+    force dut.\u_drop_count.g_port[1].value[12]$_SDFF_PP0_ .D = count[1][12];
+    force dut.\u_drop_count.g_port[1].value[13]$_SDFF_PP0_ .D = count[1][13];
+    force dut.\u_drop_count.g_port[1].value[14]$_SDFF_PP0_ .D = count[1][14];
+    force dut.\u_drop_count.g_port[1].value[15]$_SDFF_PP0_ .D = count[1][15];
+    force dut.\u_drop_count.g_port[1].value[16]$_SDFF_PP0_ .D = count[1][16];
+    force dut.\u_drop_count.g_port[1].value[17]$_SDFF_PP0_ .D = count[1][17];
+    force dut.\u_drop_count.g_port[1].value[18]$_SDFF_PP0_ .D = count[1][18];
+    force dut.\u_drop_count.g_port[1].value[19]$_SDFF_PP0_ .D = count[1][19];
+    force dut.\u_drop_count.g_port[1].value[20]$_SDFF_PP0_ .D = count[1][20];
+    force dut.\u_drop_count.g_port[1].value[21]$_SDFF_PP0_ .D = count[1][21];
+    force dut.\u_drop_count.g_port[1].value[22]$_SDFF_PP0_ .D = count[1][22];
+    force dut.\u_drop_count.g_port[1].value[23]$_SDFF_PP0_ .D = count[1][23];
+    force dut.\u_drop_count.g_port[1].value[24]$_SDFF_PP0_ .D = count[1][24];
+    force dut.\u_drop_count.g_port[1].value[25]$_SDFF_PP0_ .D = count[1][25];
+    force dut.\u_drop_count.g_port[1].value[26]$_SDFF_PP0_ .D = count[1][26];
+    force dut.\u_drop_count.g_port[1].value[27]$_SDFF_PP0_ .D = count[1][27];
+    force dut.\u_drop_count.g_port[1].value[28]$_SDFF_PP0_ .D = count[1][28];
+    force dut.\u_drop_count.g_port[1].value[29]$_SDFF_PP0_ .D = count[1][29];
+    force dut.\u_drop_count.g_port[1].value[30]$_SDFF_PP0_ .D = count[1][30];
+    force dut.\u_drop_count.g_port[1].value[31]$_SDFF_PP0_ .D = count[1][31];
+    force dut.\u_drop_count.g_port[1].full[0]$_SDFFE_PP0P_ .D = full[1][0];
+    force dut.\u_drop_count.g_port[1].full[1]$_SDFFE_PP0P_ .D = full[1][1];
+    force dut.\u_drop_count.g_port[1].full[2]$_SDFFE_PP0P_ .D = full[1][2];
+    force dut.\u_drop_count.g_port[1].full[3]$_SDFFE_PP0P_ .D = full[1][3];
+    force dut.\u_drop_count.g_port[1].full[4]$_SDFFE_PP0P_ .D = full[1][4];
+    force dut.\u_drop_count.g_port[1].full[5]$_SDFFE_PP0P_ .D = full[1][5];
+    force dut.\u_drop_count.g_port[1].full[6]$_SDFFE_PP0P_ .D = full[1][6];
+    // port 2
+    force dut.\u_drop_count.g_port[2].value[0]$_SDFF_PP0_ .D = count[2][0];
+    force dut.\u_drop_count.g_port[2].value[1]$_SDFF_PP0_ .D = count[2][1];
+    force dut.\u_drop_count.g_port[2].value[2]$_SDFF_PP0_ .D = count[2][2];
+    force dut.\u_drop_count.g_port[2].value[3]$_SDFF_PP0_ .D = count[2][3];
+    force dut.\u_drop_count.g_port[2].value[4]$_SDFF_PP0_ .D = count[2][4];
+    force dut.\u_drop_count.g_port[2].value[5]$_SDFF_PP0_ .D = count[2][5];
+    force dut.\u_drop_count.g_port[2].value[6]$_SDFF_PP0_ .D = count[2][6];
+    force dut.\u_drop_count.g_port[2].value[7]$_SDFF_PP0_ .D = count[2][7];
+    force dut.\u_drop_count.g_port[2].value[8]$_SDFF_PP0_ .D = count[2][8];
+    force dut.\u_drop_count.g_port[2].value[9]$_SDFF_PP0_ .D = count[2][9];
+    force dut.\u_drop_count.g_port[2].value[10]$_SDFF_PP0_ .D = count[2][10];
+    force dut.\u_drop_count.g_port[2].value[11]$_SDFF_PP0_ .D = count[2][11];
+    force dut.\u_drop_count.g_port[2].value[12]$_SDFF_PP0_ .D = count[2][12];
+    force dut.\u_drop_count.g_port[2].value[13]$_SDFF_PP0_ .D = count[2][13];
+    force dut.\u_drop_count.g_port[2].value[14]$_SDFF_PP0_ .D = count[2][14];
+    force dut.\u_drop_count.g_port[2].value[15]$_SDFF_PP0_ .D = count[2][15];
+    force dut.\u_drop_count.g_port[2].value[16]$_SDFF_PP0_ .D = count[2][16];
+    force dut.\u_drop_count.g_port[2].value[17]$_SDFF_PP0_ .D = count[2][17];
+    force dut.\u_drop_count.g_port[2].value[18]$_SDFF_PP0_ .D = count[2][18];
+    force dut.\u_drop_count.g_port[2].value[19]$_SDFF_PP0_ .D = count[2][19];
+    force dut.\u_drop_count.g_port[2].value[20]$_SDFF_PP0_ .D = count[2][20];
+    force dut.\u_drop_count.g_port[2].value[21]$_SDFF_PP0_ .D = count[2][21];
+    force dut.\u_drop_count.g_port[2].value[22]$_SDFF_PP0_ .D = count[2][22];
+    force dut.\u_drop_count.g_port[2].value[23]$_SDFF_PP0_ .D = count[2][23];
+    force dut.\u_drop_count.g_port[2].value[24]$_SDFF_PP0_ .D = count[2][24];
+    force dut.\u_drop_count.g_port[2].value[25]$_SDFF_PP0_ .D = count[2][25];
+    force dut.\u_drop_count.g_port[2].value[26]$_SDFF_PP0_ .D = count[2][26];
+    force dut.\u_drop_count.g_port[2].value[27]$_SDFF_PP0_ .D = count[2][27];
+    force dut.\u_drop_count.g_port[2].value[28]$_SDFF_PP0_ .D = count[2][28];
+    force dut.\u_drop_count.g_port[2].value[29]$_SDFF_PP0_ .D = count[2][29];
+    force dut.\u_drop_count.g_port[2].value[30]$_SDFF_PP0_ .D = count[2][30];
+    force dut.\u_drop_count.g_port[2].value[31]$_SDFF_PP0_ .D = count[2][31];
+    force dut.\u_drop_count.g_port[2].full[0]$_SDFFE_PP0P_ .D = full[2][0];
+    force dut.\u_drop_count.g_port[2].full[1]$_SDFFE_PP0P_ .D = full[2][1];
+    force dut.\u_drop_count.g_port[2].full[2]$_SDFFE_PP0P_ .D = full[2][2];
+    force dut.\u_drop_count.g_port[2].full[3]$_SDFFE_PP0P_ .D = full[2][3];
+    force dut.\u_drop_count.g_port[2].full[4]$_SDFFE_PP0P_ .D = full[2][4];
+    force dut.\u_drop_count.g_port[2].full[5]$_SDFFE_PP0P_ .D = full[2][5];
+    force dut.\u_drop_count.g_port[2].full[6]$_SDFFE_PP0P_ .D = full[2][6];
+    // port 3
+    force dut.\u_drop_count.g_port[3].value[0]$_SDFF_PP0_ .D = count[3][0];
+    force dut.\u_drop_count.g_port[3].value[1]$_SDFF_PP0_ .D = count[3][1];
+    force dut.\u_drop_count.g_port[3].value[2]$_SDFF_PP0_ .D = count[3][2];
+    force dut.\u_drop_count.g_port[3].value[3]$_SDFF_PP0_ .D = count[3][3];
+    force dut.\u_drop_count.g_port[3].value[4]$_SDFF_PP0_ .D = count[3][4];
+    force dut.\u_drop_count.g_port[3].value[5]$_SDFF_PP0_ .D = count[3][5];
+    force dut.\u_drop_count.g_port[3].value[6]$_SDFF_PP0_ .D = count[3][6];
+    force dut.\u_drop_count.g_port[3].value[7]$_SDFF_PP0_ .D = count[3][7];
+    force dut.\u_drop_count.g_port[3].value[8]$_SDFF_PP0_ .D = count[3][8];
+    force dut.\u_drop_count.g_port[3].value[9]$_SDFF_PP0_ .D = count[3][9];
+    force dut.\u_drop_count.g_port[3].value[10]$_SDFF_PP0_ .D = count[3][10];
+    force dut.\u_drop_count.g_port[3].value[11]$_SDFF_PP0_ .D = count[3][11];
+    force dut.\u_drop_count.g_port[3].value[12]$_SDFF_PP0_ .D = count[3][12];
+    force dut.\u_drop_count.g_port[3].value[13]$_SDFF_PP0_ .D = count[3][13];
+    force dut.\u_drop_count.g_port[3].value[14]$_SDFF_PP0_ .D = count[3][14];
+    force dut.\u_drop_count.g_port[3].value[15]$_SDFF_PP0_ .D = count[3][15];
+    force dut.\u_drop_count.g_port[3].value[16]$_SDFF_PP0_ .D = count[3][16];
+    force dut.\u_drop_count.g_port[3].value[17]$_SDFF_PP0_ .D = count[3][17];
+    force dut.\u_drop_count.g_port[3].value[18]$_SDFF_PP0_ .D = count[3][18];
+    force dut.\u_drop_count.g_port[3].value[19]$_SDFF_PP0_ .D = count[3][19];
+    force dut.\u_drop_count.g_port[3].value[20]$_SDFF_PP0_ .D = count[3][20];
+    force dut.\u_drop_count.g_port[3].value[21]$_SDFF_PP0_ .D = count[3][21];
+    force dut.\u_drop_count.g_port[3].value[22]$_SDFF_PP0_ .D = count[3][22];
+    force dut.\u_drop_count.g_port[3].value[23]$_SDFF_PP0_ .D = count[3][23];
+    force dut.\u_drop_count.g_port[3].value[24]$_SDFF_PP0_ .D = count[3][24];
+    force dut.\u_drop_count.g_port[3].value[25]$_SDFF_PP0_ .D = count[3][25];
+    force dut.\u_drop_count.g_port[3].value[26]$_SDFF_PP0_ .D = count[3][26];
+    force dut.\u_drop_count.g_port[3].value[27]$_SDFF_PP0_ .D = count[3][27];
+    force dut.\u_drop_count.g_port[3].value[28]$_SDFF_PP0_ .D = count[3][28];
+    force dut.\u_drop_count.g_port[3].value[29]$_SDFF_PP0_ .D = count[3][29];
+    force dut.\u_drop_count.g_port[3].value[30]$_SDFF_PP0_ .D = count[3][30];
+    force dut.\u_drop_count.g_port[3].value[31]$_SDFF_PP0_ .D = count[3][31];
+    force dut.\u_drop_count.g_port[3].full[0]$_SDFFE_PP0P_ .D = full[3][0];
+    force dut.\u_drop_count.g_port[3].full[1]$_SDFFE_PP0P_ .D = full[3][1];
+    force dut.\u_drop_count.g_port[3].full[2]$_SDFFE_PP0P_ .D = full[3][2];
+    force dut.\u_drop_count.g_port[3].full[3]$_SDFFE_PP0P_ .D = full[3][3];
+    force dut.\u_drop_count.g_port[3].full[4]$_SDFFE_PP0P_ .D = full[3][4];
+    force dut.\u_drop_count.g_port[3].full[5]$_SDFFE_PP0P_ .D = full[3][5];
+    force dut.\u_drop_count.g_port[3].full[6]$_SDFFE_PP0P_ .D = full[3][6];
+    // CNT_DROPS
+    force dut.\u_error_log.cnt_drops[0]$_SDFF_PP0_ .D = total[0];
+    force dut.\u_error_log.cnt_drops[1]$_SDFF_PP0_ .D = total[1];
+    force dut.\u_error_log.cnt_drops[2]$_SDFF_PP0_ .D = total[2];
+    force dut.\u_error_log.cnt_drops[3]$_SDFF_PP0_ .D = total[3];
+    force dut.\u_error_log.cnt_drops[4]$_SDFF_PP0_ .D = total[4];
+    force dut.\u_error_log.cnt_drops[5]$_SDFF_PP0_ .D = total[5];
+    force dut.\u_error_log.cnt_drops[6]$_SDFF_PP0_ .D = total[6];
+    force dut.\u_error_log.cnt_drops[7]$_SDFF_PP0_ .D = total[7];
+    force dut.\u_error_log.cnt_drops[8]$_SDFF_PP0_ .D = total[8];
+    force dut.\u_error_log.cnt_drops[9]$_SDFF_PP0_ .D = total[9];
+    force dut.\u_error_log.cnt_drops[10]$_SDFF_PP0_ .D = total[10];
+    force dut.\u_error_log.cnt_drops[11]$_SDFF_PP0_ .D = total[11];
+    force dut.\u_error_log.cnt_drops[12]$_SDFF_PP0_ .D = total[12];
+    force dut.\u_error_log.cnt_drops[13]$_SDFF_PP0_ .D = total[13];
+    force dut.\u_error_log.cnt_drops[14]$_SDFF_PP0_ .D = total[14];
+    force dut.\u_error_log.cnt_drops[15]$_SDFF_PP0_ .D = total[15];
+    force dut.\u_error_log.cnt_drops[16]$_SDFF_PP0_ .D = total[16];
+    force dut.\u_error_log.cnt_drops[17]$_SDFF_PP0_ .D = total[17];
+    force dut.\u_error_log.cnt_drops[18]$_SDFF_PP0_ .D = total[18];
+    force dut.\u_error_log.cnt_drops[19]$_SDFF_PP0_ .D = total[19];
+    force dut.\u_error_log.cnt_drops[20]$_SDFF_PP0_ .D = total[20];
+    force dut.\u_error_log.cnt_drops[21]$_SDFF_PP0_ .D = total[21];
+    force dut.\u_error_log.cnt_drops[22]$_SDFF_PP0_ .D = total[22];
+    force dut.\u_error_log.cnt_drops[23]$_SDFF_PP0_ .D = total[23];
+    force dut.\u_error_log.cnt_drops[24]$_SDFF_PP0_ .D = total[24];
+    force dut.\u_error_log.cnt_drops[25]$_SDFF_PP0_ .D = total[25];
+    force dut.\u_error_log.cnt_drops[26]$_SDFF_PP0_ .D = total[26];
+    force dut.\u_error_log.cnt_drops[27]$_SDFF_PP0_ .D = total[27];
+    force dut.\u_error_log.cnt_drops[28]$_SDFF_PP0_ .D = total[28];
+    force dut.\u_error_log.cnt_drops[29]$_SDFF_PP0_ .D = total[29];
+    force dut.\u_error_log.cnt_drops[30]$_SDFF_PP0_ .D = total[30];
+    force dut.\u_error_log.cnt_drops[31]$_SDFF_PP0_ .D = total[31];
+
+    @(posedge clk);
+    #0.1;
+    // port 0
+    release dut.\u_drop_count.g_port[0].value[0]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[1]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[2]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[3]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[4]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[5]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[6]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[7]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[8]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[9]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[10]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[11]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[12]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[13]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[14]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[15]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[16]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[17]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[18]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[19]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[20]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[21]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[22]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[23]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[24]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[25]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[26]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[27]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[28]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[29]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[30]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].value[31]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[0].full[0]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[0].full[1]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[0].full[2]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[0].full[3]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[0].full[4]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[0].full[5]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[0].full[6]$_SDFFE_PP0P_ .D;
+    // port 1
+    release dut.\u_drop_count.g_port[1].value[0]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[1]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[2]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[3]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[4]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[5]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[6]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[7]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[8]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[9]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[10]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[11]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[12]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[13]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[14]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[15]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[16]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[17]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[18]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[19]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[20]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[21]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[22]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[23]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[24]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[25]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[26]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[27]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[28]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[29]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[30]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].value[31]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[1].full[0]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[1].full[1]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[1].full[2]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[1].full[3]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[1].full[4]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[1].full[5]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[1].full[6]$_SDFFE_PP0P_ .D;
+    // port 2
+    release dut.\u_drop_count.g_port[2].value[0]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[1]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[2]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[3]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[4]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[5]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[6]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[7]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[8]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[9]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[10]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[11]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[12]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[13]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[14]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[15]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[16]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[17]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[18]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[19]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[20]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[21]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[22]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[23]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[24]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[25]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[26]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[27]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[28]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[29]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[30]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].value[31]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[2].full[0]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[2].full[1]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[2].full[2]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[2].full[3]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[2].full[4]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[2].full[5]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[2].full[6]$_SDFFE_PP0P_ .D;
+    // port 3
+    release dut.\u_drop_count.g_port[3].value[0]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[1]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[2]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[3]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[4]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[5]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[6]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[7]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[8]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[9]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[10]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[11]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[12]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[13]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[14]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[15]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[16]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[17]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[18]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[19]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[20]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[21]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[22]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[23]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[24]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[25]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[26]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[27]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[28]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[29]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[30]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].value[31]$_SDFF_PP0_ .D;
+    release dut.\u_drop_count.g_port[3].full[0]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[3].full[1]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[3].full[2]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[3].full[3]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[3].full[4]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[3].full[5]$_SDFFE_PP0P_ .D;
+    release dut.\u_drop_count.g_port[3].full[6]$_SDFFE_PP0P_ .D;
+    // CNT_DROPS
+    release dut.\u_error_log.cnt_drops[0]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[1]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[2]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[3]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[4]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[5]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[6]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[7]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[8]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[9]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[10]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[11]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[12]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[13]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[14]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[15]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[16]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[17]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[18]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[19]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[20]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[21]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[22]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[23]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[24]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[25]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[26]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[27]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[28]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[29]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[30]$_SDFF_PP0_ .D;
+    release dut.\u_error_log.cnt_drops[31]$_SDFF_PP0_ .D;
+  endtask
+
+  class netlist_drop_preloader extends drop_preloader;
+    virtual task deposit(bit [3:0][31:0] port_count, bit [31:0] total);
+      deposit_counts(port_count, total);
+    endtask
+  endclass
+
+  initial begin
+    netlist_drop_preloader handle;
+    handle = new();
+    preloader = handle;
+  end
+
+endmodule
+
+bind whelk_atu_tb drop_preload_gates u_drop_preload (.clk(core_clk));
diff -ruN a/tb/whelk_atu_tb.sv b/tb/whelk_atu_tb.sv
--- a/tb/whelk_atu_tb.sv
+++ b/tb/whelk_atu_tb.sv
@@ -2303,6 +2303,143 @@
     for (int p = 0; p < 4; p++) ready_percent[p] = 100;
   endtask
 
+  // Saturation of the per-port drop counters
+  // No run can drop 2^32 pieces, so the counts are deposited a few drops
+  // below 0xFFFFFFFF by the preloader that the saturation run binds. The
+  // runs of the design description have none and leave this test out.
+
+  // Unbroken runs of dropped pieces at each egress port, which show that a
+  // clearing cycle had a drop of its port in it
+  longint drop_run_first [4] = '{default: -10};
+  longint drop_run_last [4] = '{default: -10};
+
+  for (genvar p = 0; p < 4; p++) begin : g_drop_run
+    always @(posedge core_clk) begin
+      if (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1 && egr_payload[p][21] === 1'b1) begin
+        if (drop_run_last[p] != cycle - 1) drop_run_first[p] = cycle;
+        drop_run_last[p] = cycle;
+      end
+    end
+  end
+
+  task automatic preload_drops(input bit [3:0][31:0] port_count, input bit [31:0] total);
+    axi_sync();
+    preloader.deposit(port_count, total);
+    model.deposit_drops(port_count, total);
+  endtask
+
+  // A count that is all ones but in nibble k (k < 7) or in one bit of the
+  // top nibble (k = 7 to 10)
+  function automatic bit [31:0] near_miss(int k);
+    if (k < 7) return ~(32'hF << (4 * k)) | (32'hE << (4 * k));
+    return ~(32'h1 << (28 + k - 7));
+  endfunction
+
+  task automatic run_drop_saturation();
+    bit [3:0][31:0] start;
+    bit [31:0] value;
+    bit [31:0] lost;
+    longint started;
+    longint answered;
+    int other;
+    int needed;
+    logic [1:0] resp;
+
+    if (preloader == null) begin
+      fail("drop_saturation needs the drop counter preloader (tb/drop_preload.sv), which this build lacks");
+      return;
+    end
+    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
+    check_drop_counters();
+
+    // Every port to 0xFFFFFFFF and on. Port p then gets 200 drops more, read
+    // at saturation while they leave, and the other ports and CNT_DROPS,
+    // which wraps on the way, go on counting.
+    start = {32'hFFFF_FFFD, 32'hFFFF_F000, 32'hFFFF_FF00, 32'hFFFF_FFF0};
+    preload_drops(start, 32'hFFFF_FF00);
+    for (int p = 0; p < 4; p++) begin
+      needed = int'(32'hFFFF_FFFF - model.count_drops_port[p]);
+      send_drops(p, needed + 200);
+      for (int q = 0; q < 4; q++) begin
+        if (q != p) send_drops(q, 8 + 2 * q);
+      end
+      started = cycle;
+      while (model.count_drops_port[p] != 32'hFFFF_FFFF) begin
+        @(posedge core_clk);
+        if (cycle - started > 20000) fail($sformatf("port %0d never reached 0xFFFFFFFF", p));
+      end
+      rd_check(drops_port(p));
+      for (int q = 0; q < p; q++) rd_check(drops_port(q));
+      rd_check(drops_port(p));
+      axi_sync();
+      if (drop_run_last[p] < cycle - 2) fail($sformatf("port %0d stopped dropping before its reads at saturation", p));
+      wait_quiet();
+      check_drop_counters();
+    end
+
+    // A clear at 0xFFFFFFFF while its port drops a piece every cycle, so
+    // that the clearing cycle has a drop in it, whichever cycle between the
+    // write's transfer and its response that is. The count restarts from 0
+    // and the neighbouring port stays at 0xFFFFFFFF.
+    for (int p = 0; p < 4; p++) begin
+      other = (p + 1) % 4;
+      preload_drops({4{32'hFFFF_FFFF}}, model.count_drops);
+      send_drops(p, 400);
+      send_drops(other, 400);
+      cycles(40);
+      model.drops_port_open[p] = 1'b1;
+      axi_write(drops_port(p), rnd(), 4'hF, resp);
+      answered = cycle;
+      if (resp !== RESP_OKAY) fail($sformatf("clear of CNT_DROPS_PORT%0d answered %b", p, resp));
+      lost = model.count_drops_port[p];
+      cycles(1);
+      if (drop_run_first[p] > command_accept || drop_run_last[p] < answered) begin
+        fail($sformatf("port %0d missed a drop between edges %0d and %0d of its clear", p, command_accept, answered));
+      end
+      wait_quiet();
+      rd(drops_port(p), value);
+      if (value > model.count_drops_port[p] || value + lost < model.count_drops_port[p]) begin
+        fail($sformatf("CNT_DROPS_PORT%0d reads %h after a clear at 0xFFFFFFFF, expected %0d less at most %0d",
+                       p, value, model.count_drops_port[p], lost));
+      end
+      model.settle_drops_port(p, value);
+      check_drop_counters();
+      send_drops(p, 30);
+      wait_quiet();
+      check_drop_counters();
+    end
+
+    // A clear at rest at 0xFFFFFFFF, then a core reset at 0xFFFFFFFF
+    preload_drops({4{32'hFFFF_FFFF}}, 32'hFFFF_FFFF);
+    wr(drops_port(0), 32'd0);
+    wr(drops_port(2), 32'd0);
+    check_drop_counters();
+    for (int p = 0; p < 4; p++) send_drops(p, 3 + p);
+    wait_quiet();
+    check_drop_counters();
+    preload_drops({4{32'hFFFF_FFFF}}, 32'hFFFF_FFFF);
+    check_drop_counters();
+    #(period_ns * 0.3);
+    core_reset_fall();
+    cycles(8);
+    #(period_ns * 0.6);
+    core_reset_rise();
+    cycles(8);
+    check_drop_counters();
+
+    // Near misses: all ones but in one nibble or in one bit of the top
+    // nibble, so a count that stops there on a flag or bit it ignores shows.
+    // Port p takes case (r + 3 p) mod 11 in round r, so every port takes
+    // every case.
+    for (int r = 0; r < 11; r++) begin
+      for (int p = 0; p < 4; p++) start[p] = near_miss((r + 3 * p) % 11);
+      preload_drops(start, 32'hFFFF_FFFE - 32'(r));
+      for (int p = 0; p < 4; p++) send_drops(p, 1 + p);
+      wait_quiet();
+      check_drop_counters();
+    end
+  endtask
+
   // Register port reset alone, with lookups going on
 
   task automatic run_axi_reset();
@@ -2548,6 +2685,7 @@
       "errors": run_errors();
       "registers": run_registers();
       "drop_ports": run_drop_ports();
+      "drop_saturation": run_drop_saturation();
       "core_reset": run_core_reset();
       "axi_reset": run_axi_reset();
       "pause": run_pause();
