ECO 1, RTL: rst_n clears the TAP's test mode and memory-test request; a third reset-synchroniser stage on the sample side.
Applied to a copy of the checkout by eco/apply.sh.

diff -ruN a/rtl/tdec_dft.sv b/rtl/tdec_dft.sv
--- a/rtl/tdec_dft.sv	2026-12-26 02:01:06.747115796 +0000
+++ b/rtl/tdec_dft.sv	2026-12-26 02:01:14.005798292 +0000
@@ -1,6 +1,7 @@
 // Clock roots, reset synchronisers and the test access port. While SCAN is the
 // instruction both clock roots carry tck through a gate that opens only in
 // Capture-DR and Shift-DR, and the synchronised resets are held inactive.
+// rst_n low ends test mode and clears the memory-test request in the TAP.
 // Memory test requests and status cross between tck and clk by a four-phase
 // handshake and two-flop synchronisers.
 module tdec_dft #(
@@ -45,6 +46,7 @@
   ) u_tap (
     .tck               (tck),
     .trst_n            (trst_n),
+    .rst_n             (rst_n),
     .tms               (tms),
     .tdi               (tdi),
     .tdo               (tdo),
@@ -91,7 +93,11 @@
     .rst_n_out (core_rst_n)
   );
 
-  tdec_reset_sync u_sync_sample_reset (
+  // A third stage on the sample side, so that no beat within 3 sample clocks
+  // of release is taken.
+  tdec_reset_sync #(
+    .STAGES (3)
+  ) u_sync_sample_reset (
     .clk       (sample_clk),
     .rst_n     (rst_n),
     .test_mode (test_mode),
diff -ruN a/rtl/tdec_reset_sync.sv b/rtl/tdec_reset_sync.sv
--- a/rtl/tdec_reset_sync.sv	2026-12-26 02:01:06.747527954 +0000
+++ b/rtl/tdec_reset_sync.sv	2026-12-26 02:01:14.005579715 +0000
@@ -1,5 +1,7 @@
-// Reset synchroniser: asynchronous assert, release after two edges; held off in test mode
-module tdec_reset_sync (
+// Reset synchroniser: asynchronous assert, release after STAGES edges; held off in test mode
+module tdec_reset_sync #(
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -8,6 +10,7 @@
 
   logic stage1;
   logic stage2;
+  logic last_stage;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -19,6 +22,23 @@
     end
   end
 
-  assign rst_n_out = stage2 | test_mode;
+  // third stage
+  if (STAGES > 2) begin : g_third_stage
+    logic stage3;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stage3 <= 1'b0;
+      end else begin
+        stage3 <= stage2;
+      end
+    end
+
+    assign last_stage = stage3;
+  end else begin : g_two_stages
+    assign last_stage = stage2;
+  end
+
+  assign rst_n_out = last_stage | test_mode;
 
 endmodule
diff -ruN a/rtl/tdec_tap.sv b/rtl/tdec_tap.sv
--- a/rtl/tdec_tap.sv	2026-12-26 02:01:06.747757806 +0000
+++ b/rtl/tdec_tap.sv	2026-12-26 02:01:14.005988937 +0000
@@ -7,6 +7,7 @@
 ) (
   input  logic             tck,
   input  logic             trst_n,
+  input  logic             rst_n,
   input  logic             tms,
   input  logic             tdi,
   output logic             tdo,
@@ -60,6 +61,7 @@
   logic        select_idcode;
   logic        select_status;
   logic        select_single;
+  logic        control_rst_n;
 
   // state transitions
   always_comb begin
@@ -103,17 +105,30 @@
     end
   end
 
+  // The core's reset pin also clears the two controls that reach the core,
+  // test mode and the memory-test request, so that rst_n acts from any TAP
+  // state. Both take 0 as their next state when rst_n rises, unless SCAN or a
+  // request is loaded in that tck cycle.
+  assign control_rst_n = trst_n && rst_n;
+
   // instruction update, on the falling edge as IEEE 1149.1 requires
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       instruction <= IDCODE;
-      test_mode   <= 1'b0;
     end else if (state == TEST_LOGIC_RESET) begin
       instruction <= IDCODE;
-      test_mode   <= 1'b0;
     end else if (state == UPDATE_IR) begin
       instruction <= instruction_shift;
-      test_mode   <= (instruction_shift == SCAN);
+    end
+  end
+
+  always_ff @(negedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
+      test_mode <= 1'b0;
+    end else if (state == TEST_LOGIC_RESET) begin
+      test_mode <= 1'b0;
+    end else if (state == UPDATE_IR) begin
+      test_mode <= (instruction_shift == SCAN);
     end
   end
 
@@ -155,8 +170,8 @@
   end
 
   // memory test request, held until acknowledged
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
+  always_ff @(posedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
       mbist_request <= 1'b0;
     end else if (mbist_acknowledge) begin
       mbist_request <= 1'b0;
