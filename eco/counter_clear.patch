Release 1.2 engineering change: CTRL.clear_counters and ID revision 0x01

The counters get a clear of their own in CTRL bit 2, and ID reads 0x4C47_0101 so that software
can tell a block with the clear from release 1.1. In the RTL the clear is a register on clk, set
for one cycle by the write's pulse, ORed with the local reset register in a reset branch that
only the counter registers take. The testbench checks the new ID and gains a test of the clear.

diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv	2026-12-24 06:59:22.109839738 +0000
+++ b/rtl/axil_regs.sv	2026-12-24 06:59:22.263853629 +0000
@@ -2,7 +2,8 @@
 // on clk_cfg, while ERROR, the halt flag, the counters and the control pulses
 // run on clk. Each accepted write flips a toggle on clk_cfg, and the core side
 // turns each flip into a pulse of one clk cycle, because a clk_cfg cycle
-// spans two clk cycles.
+// spans two clk cycles. CTRL.clear_counters zeroes the four counters through
+// their own branch of the clk-side reset.
 module axil_regs
   import levelgen_pkg::*;
 (
@@ -163,6 +164,7 @@
   logic command_toggle_q;
   logic [EVENT_BITS-1:0] error_clear_q;
   logic soft_reset_write_q;
+  logic counter_clear_write_q;
   logic bist_start_write_q;
 
   always_ff @(posedge clk_cfg) begin
@@ -170,11 +172,13 @@
       command_toggle_q <= 1'b0;
       error_clear_q <= '0;
       soft_reset_write_q <= 1'b0;
+      counter_clear_write_q <= 1'b0;
       bist_start_write_q <= 1'b0;
     end else if (write_accept) begin
       command_toggle_q <= ~command_toggle_q;
       error_clear_q <= write_error ? (write_event_data & write_event_strobe) : '0;
       soft_reset_write_q <= write_ctrl & s_axil_wstrb[0] & s_axil_wdata[1];
+      counter_clear_write_q <= write_ctrl & s_axil_wstrb[0] & s_axil_wdata[2];
       bist_start_write_q <= write_bist_ctrl & s_axil_wstrb[0] & s_axil_wdata[0];
     end
   end
@@ -200,6 +204,22 @@
 
   assign command_pulse = command_toggle_q ^ command_seen_q;
 
+  // Counter clear
+  // The clear joins the counters' reset after the local reset register, so it
+  // reaches every counter flop by the path that rst_n takes.
+  logic counter_clear_q;
+  logic counter_reset;
+
+  always_ff @(posedge clk) begin
+    if (clear_q) begin
+      counter_clear_q <= 1'b0;
+    end else begin
+      counter_clear_q <= command_pulse & counter_clear_write_q;
+    end
+  end
+
+  assign counter_reset = clear_q | counter_clear_q;
+
   // Soft reset request and BIST start
   logic soft_reset_request_q;
   logic bist_start_q;
@@ -285,7 +305,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (clear_q) begin
+    if (counter_reset) begin
       batch_in_q <= 1'b0;
       batch_out_q <= 1'b0;
       level_keep_q <= '0;
@@ -325,7 +345,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (clear_q) begin
+    if (counter_reset) begin
       step_q <= '0;
     end else begin
       step_q[COUNT_BATCHES_IN] <= 5'(batch_in_q);
@@ -355,7 +375,7 @@
   logic [COUNTERS-1:0][31:0] counter_value;
 
   always_ff @(posedge clk) begin
-    if (clear_q) begin
+    if (counter_reset) begin
       low_q <= '0;
       low_carry_q <= '0;
       middle_q <= '0;
diff -ru a/rtl/levelgen_pkg.sv b/rtl/levelgen_pkg.sv
--- a/rtl/levelgen_pkg.sv	2026-12-24 06:59:22.110340956 +0000
+++ b/rtl/levelgen_pkg.sv	2026-12-24 06:59:22.263518682 +0000
@@ -36,7 +36,7 @@
   localparam logic [11:0] REG_BIST_PASS = 12'h048;
   localparam logic [11:0] REG_BIST_FAIL = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C47_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C47_0101;
 
   // Memory BIST broadcast, one pipeline register at each tile
   localparam int MACROS = 17;
