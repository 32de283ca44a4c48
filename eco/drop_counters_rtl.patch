diff -ruN a/rtl/atu_drop_count.sv b/rtl/atu_drop_count.sv
--- a/rtl/atu_drop_count.sv
+++ b/rtl/atu_drop_count.sv
@@ -0,0 +1,47 @@
+// Drop counters of the egress ports, one a port (release 1.3).
+// Counter p counts the pieces that leave egress port p with DROP = 1, as
+// CNT_DROPS counts those of every port. A write clears it, and a drop in the
+// clearing cycle is lost. Each count keeps a flag a nibble that says the
+// nibble is all ones, so that a drop reaches the upper nibbles through one
+// AND gate rather than a carry chain, whose 32 stages missed 900 MHz.
+module atu_drop_count (
+  input  logic             clk,
+  input  logic             rst,
+  input  logic [3:0]       drop_out,
+  input  logic [3:0]       write_clear,
+  output logic [3:0][31:0] count
+);
+
+  for (genvar p = 0; p < 4; p++) begin : g_port
+    logic [7:0][3:0] value;
+    logic [7:0]      full;
+    logic [7:0]      lower_full;
+    logic [7:0]      carry;
+    logic [7:0][3:0] value_next;
+    logic [7:0]      full_next;
+
+    for (genvar n = 0; n < 8; n++) begin : g_nibble
+      if (n == 0) begin : g_first
+        assign lower_full[n] = 1'b1;
+      end else begin : g_upper
+        assign lower_full[n] = &full[n-1:0];
+      end
+      assign carry[n] = drop_out[p] && lower_full[n];
+      assign value_next[n] = value[n] + {3'd0, carry[n]};
+      assign full_next[n] = carry[n] ? value[n] == 4'hE : full[n];
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst || write_clear[p]) begin
+        value <= '0;
+        full <= 8'd0;
+      end else begin
+        value <= value_next;
+        full <= full_next;
+      end
+    end
+
+    assign count[p] = value;
+  end
+
+endmodule
diff -ruN a/rtl/atu_regfile.sv b/rtl/atu_regfile.sv
--- a/rtl/atu_regfile.sv
+++ b/rtl/atu_regfile.sv
@@ -50,6 +50,7 @@
   output logic                        write_cnt_pieces,
   output logic                        write_cnt_drops,
   output logic                        write_cnt_corrected,
+  output logic [3:0]                  write_cnt_drops_port,
   output logic [2:0]                  write_data,
   input  logic [2:0]                  irq_status,
   input  logic [2:0]                  irq_enable,
@@ -57,7 +58,8 @@
   input  logic [63:0]                 err_addr,
   input  logic [31:0]                 cnt_pieces,
   input  logic [31:0]                 cnt_drops,
-  input  logic [31:0]                 cnt_corrected
+  input  logic [31:0]                 cnt_corrected,
+  input  logic [3:0][31:0]            cnt_drops_port
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4154_5501;
@@ -114,6 +116,7 @@
   logic        is_window;
   logic        is_dir;
   logic        is_leaf;
+  logic        is_drop_port;
   logic        bad_access;
   logic [3:0]  global_index;
   logic [1:0]  window_slice;
@@ -184,7 +187,9 @@
   assign is_window = op_addr[15:12] == 4'h1 && window_index < 5'(NUM_WINDOWS) && window_reg <= WIN_CONFIG;
   assign is_dir = op_addr[15:13] == 3'b001;
   assign is_leaf = op_addr[15];
-  assign bad_access = !(is_global || is_window || is_dir || is_leaf) || (op_write && !op_strobe_full);
+  // CNT_DROPS_PORT0 to CNT_DROPS_PORT3, 0x0040 to 0x004C (release 1.3)
+  assign is_drop_port = op_addr[15:4] == 12'h004;
+  assign bad_access = !(is_global || is_drop_port || is_window || is_dir || is_leaf) || (op_write && !op_strobe_full);
 
   assign global_write = execute && !bad_access && is_global && op_write;
   assign load_base_lo = execute && !bad_access && is_window && op_write && window_reg == WIN_BASE_LO;
@@ -346,6 +351,7 @@
       write_cnt_pieces <= 1'b0;
       write_cnt_drops <= 1'b0;
       write_cnt_corrected <= 1'b0;
+      write_cnt_drops_port <= 4'd0;
     end else begin
       write_irq_status <= global_write && global_index == REG_IRQ_STATUS;
       write_irq_enable <= global_write && global_index == REG_IRQ_ENABLE;
@@ -353,6 +359,9 @@
       write_cnt_pieces <= global_write && global_index == REG_CNT_PIECES;
       write_cnt_drops <= global_write && global_index == REG_CNT_DROPS;
       write_cnt_corrected <= global_write && global_index == REG_CNT_CORRECTED;
+      for (int p = 0; p < 4; p++) begin
+        write_cnt_drops_port[p] <= execute && !bad_access && is_drop_port && op_write && op_addr[3:2] == 2'(p);
+      end
     end
   end
 
@@ -362,7 +371,8 @@
   always_ff @(posedge clk) begin
     if (execute) begin
       core_error <= bad_access;
-      core_rdata <= (is_global && !bad_access) ? global_rdata : 32'd0;
+      core_rdata <= (is_global && !bad_access) ? global_rdata
+                    : (is_drop_port && !bad_access) ? cnt_drops_port[op_addr[3:2]] : 32'd0;
     end else if (state == WAIT_SLICE && cfg_done[target]) begin
       core_rdata <= read_high ? cfg_rdata[63:32] : cfg_rdata[31:0];
     end else if (state == WAIT_BANK && table_done[target]) begin
diff -ruN a/rtl/whelk_atu.sv b/rtl/whelk_atu.sv
--- a/rtl/whelk_atu.sv
+++ b/rtl/whelk_atu.sv
@@ -158,6 +158,7 @@
   logic                             write_cnt_pieces;
   logic                             write_cnt_drops;
   logic                             write_cnt_corrected;
+  logic [3:0]                       write_cnt_drops_port;
   logic [2:0]                       write_data;
   logic [2:0]                       irq_status;
   logic [2:0]                       irq_enable;
@@ -166,6 +167,7 @@
   logic [31:0]                      cnt_pieces;
   logic [31:0]                      cnt_drops;
   logic [31:0]                      cnt_corrected;
+  logic [3:0][31:0]                 cnt_drops_port;
   logic                             irq_level;
   logic                             log_valid;
   logic                             uncorrectable;
@@ -568,6 +570,7 @@
     .write_cnt_pieces(write_cnt_pieces),
     .write_cnt_drops(write_cnt_drops),
     .write_cnt_corrected(write_cnt_corrected),
+    .write_cnt_drops_port(write_cnt_drops_port),
     .write_data(write_data),
     .irq_status(irq_status),
     .irq_enable(irq_enable),
@@ -575,7 +578,8 @@
     .err_addr(err_addr),
     .cnt_pieces(cnt_pieces),
     .cnt_drops(cnt_drops),
-    .cnt_corrected(cnt_corrected)
+    .cnt_corrected(cnt_corrected),
+    .cnt_drops_port(cnt_drops_port)
   );
 
   // error log and counters
@@ -609,4 +613,13 @@
     .uncorrectable(uncorrectable)
   );
 
+  // drop counters of each egress port (release 1.3)
+  atu_drop_count u_drop_count (
+    .clk(core_clk),
+    .rst(core_reset),
+    .drop_out(drop_out),
+    .write_clear(write_cnt_drops_port),
+    .count(cnt_drops_port)
+  );
+
 endmodule
