diff -ruN a/model/atu_model_pkg.sv b/model/atu_model_pkg.sv
--- a/model/atu_model_pkg.sv
+++ b/model/atu_model_pkg.sv
@@ -27,6 +27,7 @@
   localparam bit [15:0] REG_CNT_PIECES = 16'h0030;
   localparam bit [15:0] REG_CNT_DROPS = 16'h0034;
   localparam bit [15:0] REG_CNT_CORRECTED = 16'h0038;
+  localparam bit [15:0] REG_CNT_DROPS_PORT0 = 16'h0040;
 
   localparam bit [31:0] ID_VALUE = 32'h4154_5501;
 
@@ -529,6 +530,7 @@
     bit [15:0] a;
     a = {address[15:2], 2'b00};
     if (a <= REG_CNT_CORRECTED) return 1'b1;
+    if (a >= REG_CNT_DROPS_PORT0 && a <= REG_CNT_DROPS_PORT0 + 16'hC) return 1'b1;
     if (a >= 16'h1000 && a < 16'h2000) begin
       return int'(a[9:5]) < WINDOWS && a[4:0] <= WIN_CONFIG;
     end
@@ -574,6 +576,9 @@
 
     bit [31:0] count_pieces;
     bit [31:0] count_drops;
+    bit [31:0] count_drops_port [SLICES];
+    // A clear taken during drops leaves the count open until the bench settles it.
+    bit        drops_port_open [SLICES];
     bit [31:0] corrected_low;
     bit [31:0] corrected_high;
 
@@ -616,6 +621,10 @@
       table_stage = '0;
       count_pieces = '0;
       count_drops = '0;
+      for (int s = 0; s < SLICES; s++) begin
+        count_drops_port[s] = '0;
+        drops_port_open[s] = 1'b0;
+      end
       corrected_low = '0;
       corrected_high = '0;
       clear_log();
@@ -669,7 +678,9 @@
             corrected_low = '0;
             corrected_high = '0;
           end
-          default: ;
+          default: begin
+            if (a >= REG_CNT_DROPS_PORT0) count_drops_port[a[3:2]] = '0;
+          end
         endcase
         return RESP_OKAY;
       end
@@ -764,7 +775,14 @@
             data = corrected_low;
             if (corrected_low != corrected_high) mask = '0;
           end
-          default: mask = '0;
+          default: begin
+            if (a >= REG_CNT_DROPS_PORT0) begin
+              data = count_drops_port[a[3:2]];
+              if (drops_port_open[a[3:2]]) mask = '0;
+            end else begin
+              mask = '0;
+            end
+          end
         endcase
         return RESP_OKAY;
       end
@@ -802,12 +820,21 @@
       return RESP_OKAY;
     endfunction
 
+    // A count read while it was open, once the bench has found it in range
+    function void settle_drops_port(int port, bit [31:0] value);
+      count_drops_port[port] = value;
+      drops_port_open[port] = 1'b0;
+    endfunction
+
     // Side effects of a piece that left egress. Each argument set holds what
     // the results that matched the piece give.
     function void piece_left(int slice, bit drop, bit memory, bit [7:0] classes, int corrected_min,
                              int corrected_max, bit [63:0] err_addr);
       count_pieces++;
-      if (drop) count_drops++;
+      if (drop) begin
+        count_drops++;
+        count_drops_port[slice]++;
+      end
       corrected_low += 32'(corrected_min);
       corrected_high += 32'(corrected_max);
       if (corrected_max > 0) begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -103,6 +103,16 @@
        offered together (the write goes first), and a second command held off while BREADY or
        RREADY is low, two window commits included.
      - 10
+   * - drop_ports
+     - Runs after registers in the same run (+also=drop_ports), after a core reset, since the
+       list of runs is full. The per-port drop counters of release 1.3, with no window enabled
+       so that every memory request drops: every port at once and each port alone against CNT_DROPS, a clear of each
+       counter in mid-traffic (the count must lie between the drops after the write's response
+       and those after its transfer, and the neighbouring port's count is kept), SLVERR at
+       0x003C and 0x0050, short strobes on each counter (SLVERR, no clear), 4,200 drops on every port so that
+       the count passes 0x1000, and each reset alone
+       in mid-traffic with an access to a counter in the first cycle after it ends.
+     - 3
    * - core_reset
      - Six core resets at different phases under traffic with valid held on every port, each
        while a leaf read or a window commit is in progress. Checks that no ingress transfer
diff -ruN a/tb/whelk_atu_tb.sv b/tb/whelk_atu_tb.sv
--- a/tb/whelk_atu_tb.sv
+++ b/tb/whelk_atu_tb.sv
@@ -2187,6 +2187,122 @@
     end
   endtask
 
+  // Per-port drop counters
+  // With no window enabled every memory request is dropped, so each port's
+  // drops follow the requests sent to it.
+
+  function automatic bit [15:0] drops_port(int p);
+    return REG_CNT_DROPS_PORT0 + 16'(4 * p);
+  endfunction
+
+  task automatic check_drop_counters();
+    rd_check(REG_CNT_DROPS);
+    for (int p = 0; p < 4; p++) rd_check(drops_port(p));
+    axi_sync();
+  endtask
+
+  function automatic void send_drops(int p, int count);
+    for (int i = 0; i < count; i++) send(p, memory_hdr(KIND_MRD, 1'b0, {32'd0, rnd() & 32'hFFFF_FFFC}, 1), 16'h0, 0);
+  endfunction
+
+  task automatic run_drop_ports();
+    bit [31:0] held [4];
+    bit [31:0] value;
+    bit [31:0] lost;
+    logic [31:0] data;
+    logic [1:0] resp;
+    int other;
+    bit [15:0] unlisted_neighbour [2];
+    unlisted_neighbour = '{16'h003C, 16'h0050};
+    for (int p = 0; p < 4; p++) ready_percent[p] = 90;
+    check_drop_counters();
+
+    // every port at once, then each alone
+    for (int p = 0; p < 4; p++) send_drops(p, 40);
+    wait_quiet();
+    check_drop_counters();
+    for (int p = 0; p < 4; p++) begin
+      if (model.count_drops_port[p] < 40) fail($sformatf("port %0d dropped %0d of 40 pieces", p, model.count_drops_port[p]));
+    end
+    for (int p = 0; p < 4; p++) begin
+      for (int q = 0; q < 4; q++) held[q] = model.count_drops_port[q];
+      send_drops(p, 10 + 5 * p);
+      wait_quiet();
+      check_drop_counters();
+      for (int q = 0; q < 4; q++) begin
+        if (q != p && model.count_drops_port[q] != held[q]) fail($sformatf("port %0d counted drops of port %0d", q, p));
+      end
+    end
+    axi_sync();
+
+    // A clear in mid-traffic loses the drops between the write's transfer and
+    // its clearing cycle, and no more than those before its response. The
+    // neighbouring port keeps every drop, the clearing cycle's too.
+    for (int p = 0; p < 4; p++) begin
+      other = (p + 1) % 4;
+      send_drops(p, 150);
+      send_drops(other, 150);
+      cycles(rnd_range(40, 160));
+      model.drops_port_open[p] = 1'b1;
+      axi_write(drops_port(p), rnd(), 4'hF, resp);
+      if (resp !== RESP_OKAY) fail($sformatf("clear of CNT_DROPS_PORT%0d answered %b", p, resp));
+      lost = model.count_drops_port[p];
+      wait_quiet();
+      rd(drops_port(p), value);
+      if (value > model.count_drops_port[p] || value + lost < model.count_drops_port[p]) begin
+        fail($sformatf("CNT_DROPS_PORT%0d reads %0d after a clear in traffic, expected %0d less at most %0d",
+                       p, value, model.count_drops_port[p], lost));
+      end
+      model.settle_drops_port(p, value);
+      check_drop_counters();
+    end
+    axi_sync();
+
+    // unlisted neighbours and short strobes
+    foreach (unlisted_neighbour[i]) begin
+      axi_read(unlisted_neighbour[i], data, resp);
+      if (resp !== RESP_SLVERR) fail($sformatf("read %h answered %b, not SLVERR", unlisted_neighbour[i], resp));
+      axi_write(unlisted_neighbour[i], rnd(), 4'hF, resp);
+      if (resp !== RESP_SLVERR) fail($sformatf("write %h answered %b, not SLVERR", unlisted_neighbour[i], resp));
+    end
+    for (int p = 0; p < 4; p++) begin
+      axi_write(drops_port(p), 32'd0, 4'h3 << (p % 3), resp);
+      if (resp !== RESP_SLVERR) fail($sformatf("short write to CNT_DROPS_PORT%0d answered %b, not SLVERR", p, resp));
+    end
+    check_drop_counters();
+
+    // Past 0x1000 on every port, so that the carry crosses three nibbles
+    for (int p = 0; p < 4; p++) send_drops(p, 4200);
+    wait_quiet();
+    check_drop_counters();
+
+    // Each reset alone in mid-traffic, and an access in the first cycle after
+    // it to the counter of the one port without traffic, whose value is known
+    for (int p = 0; p < 3; p++) send_drops(p, 120);
+    cycles(rnd_range(60, 120));
+    #(period_ns * 0.3);
+    core_reset_fall();
+    cycles(rnd_range(4, 12));
+    #(period_ns * 0.6);
+    core_reset_rise();
+    rd_check(drops_port(3));
+    wait_quiet();
+    check_drop_counters();
+    for (int p = 0; p < 3; p++) send_drops(p, 40);
+    wait_quiet();
+    for (int p = 1; p < 4; p++) send_drops(p, 120);
+    cycles(rnd_range(60, 120));
+    #(period_ns * 0.5);
+    axi_reset_fall();
+    cycles(rnd_range(6, 16));
+    #(period_ns * 0.25);
+    axi_reset_rise();
+    rd_check(drops_port(0));
+    wait_quiet();
+    check_drop_counters();
+    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
+  endtask
+
   // Register port reset alone, with lookups going on
 
   task automatic run_axi_reset();
@@ -2431,6 +2547,7 @@
       "conflicts": run_conflicts();
       "errors": run_errors();
       "registers": run_registers();
+      "drop_ports": run_drop_ports();
       "core_reset": run_core_reset();
       "axi_reset": run_axi_reset();
       "pause": run_pause();
@@ -2438,6 +2555,21 @@
       default: fail("unknown test");
     endcase
 
+    // A second test after a core reset, where the run list has no room for
+    // a run of its own
+    if ($test$plusargs("also=drop_ports")) begin
+      wait_quiet();
+      check_rest(1'b1);
+      cycles(4);
+      #(period_ns * 0.3);
+      core_reset_fall();
+      cycles(8);
+      #(period_ns * 0.6);
+      core_reset_rise();
+      cycles(8);
+      run_drop_ports();
+    end
+
     wait_quiet();
     check_rest(1'b0);
     $display("checked %0d pieces of %0d requests and %0d register commands in %0d cycles",
