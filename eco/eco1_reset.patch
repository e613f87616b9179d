ECO 1, RTL: rst_n clears the TAP's test mode, scan enable, test clock enable and memory-test request, and the tck-side status synchronisers; a third reset-synchroniser stage on the sample side.
Applied to a copy of the checkout by eco/apply.sh.

diff -ruN a/rtl/tdec_dft.sv b/rtl/tdec_dft.sv
--- a/rtl/tdec_dft.sv	2026-12-26 03:09:40.370191174 +0000
+++ b/rtl/tdec_dft.sv	2026-12-26 03:09:51.853463794 +0000
@@ -1,6 +1,7 @@
-// Clock roots, reset synchronisers and the test access port. While SCAN is the
-// instruction both clock roots carry tck through a gate that opens only in
-// Capture-DR and Shift-DR, and the synchronised resets are held inactive.
+// Clock roots, reset synchronisers and the test access port. In test mode,
+// which Update-IR with SCAN sets, both clock roots carry tck through a gate
+// that opens only in Capture-DR and Shift-DR, and the synchronised resets are
+// held inactive. rst_n low ends test mode in any TAP state.
 // Memory test requests and status cross between tck and clk by a four-phase
 // handshake and two-flop synchronisers.
 module tdec_dft #(
@@ -29,6 +30,7 @@
   input  logic [LANES+4:0] mbist_fail
 );
 
+  logic             control_rst_n;
   logic             test_clock_enable;
   logic             test_clk;
   logic             request_tck;
@@ -39,12 +41,18 @@
   logic             done_tck;
   logic [LANES+4:0] fail_tck;
 
+  // The core's reset also clears what the TAP sends to the core and what it
+  // reads back from it, so that rst_n acts in any TAP state and the first
+  // status read after it shows the cleared core.
+  assign control_rst_n = trst_n && rst_n;
+
   // test access port
   tdec_tap #(
     .LANES (LANES)
   ) u_tap (
     .tck               (tck),
     .trst_n            (trst_n),
+    .control_rst_n     (control_rst_n),
     .tms               (tms),
     .tdi               (tdi),
     .tdo               (tdo),
@@ -91,7 +99,11 @@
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
@@ -122,21 +134,21 @@
   // acknowledge and status into tck
   tdec_sync u_sync_acknowledge (
     .clk      (tck),
-    .rst_n    (trst_n),
+    .rst_n    (control_rst_n),
     .data_in  (request_core),
     .data_out (acknowledge_tck)
   );
 
   tdec_sync u_sync_busy (
     .clk      (tck),
-    .rst_n    (trst_n),
+    .rst_n    (control_rst_n),
     .data_in  (mbist_busy),
     .data_out (busy_tck)
   );
 
   tdec_sync u_sync_done (
     .clk      (tck),
-    .rst_n    (trst_n),
+    .rst_n    (control_rst_n),
     .data_in  (mbist_done),
     .data_out (done_tck)
   );
@@ -144,7 +156,7 @@
   for (genvar index = 0; index < LANES + 5; index++) begin : g_fail
     tdec_sync u_sync_fail (
       .clk      (tck),
-      .rst_n    (trst_n),
+      .rst_n    (control_rst_n),
       .data_in  (mbist_fail[index]),
       .data_out (fail_tck[index])
     );
diff -ruN a/rtl/tdec_reset_sync.sv b/rtl/tdec_reset_sync.sv
--- a/rtl/tdec_reset_sync.sv	2026-12-26 03:09:40.370211330 +0000
+++ b/rtl/tdec_reset_sync.sv	2026-12-26 03:09:40.377058284 +0000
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
--- a/rtl/tdec_tap.sv	2026-12-26 03:09:40.370157471 +0000
+++ b/rtl/tdec_tap.sv	2026-12-26 03:12:33.661048702 +0000
@@ -7,6 +7,7 @@
 ) (
   input  logic             tck,
   input  logic             trst_n,
+  input  logic             control_rst_n,
   input  logic             tms,
   input  logic             tdi,
   output logic             tdo,
@@ -107,13 +108,24 @@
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
+  // Test mode, scan enable, the test clock enable and the memory-test request
+  // reach the core, so the core's reset clears them too (control_rst_n).
+  // Each has 0 as its next state when rst_n rises, unless SCAN or a request
+  // is loaded in that tck cycle.
+  always_ff @(negedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
+      test_mode <= 1'b0;
+    end else if (state == TEST_LOGIC_RESET) begin
+      test_mode <= 1'b0;
+    end else if (state == UPDATE_IR) begin
+      test_mode <= (instruction_shift == SCAN);
     end
   end
 
@@ -155,8 +167,8 @@
   end
 
   // memory test request, held until acknowledged
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
+  always_ff @(posedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
       mbist_request <= 1'b0;
     end else if (mbist_acknowledge) begin
       mbist_request <= 1'b0;
@@ -165,13 +177,11 @@
     end
   end
 
-  // pin and core controls on the falling edge
+  // pin controls on the falling edge
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       tdo               <= 1'b0;
       tdo_en            <= 1'b0;
-      scan_en           <= 1'b0;
-      test_clock_enable <= 1'b0;
     end else begin
       if (state == SHIFT_IR) begin
         tdo <= instruction_shift[0];
@@ -181,6 +191,15 @@
         tdo <= data_shift[0];
       end
       tdo_en            <= (state == SHIFT_IR) || (state == SHIFT_DR);
+    end
+  end
+
+  // core controls on the falling edge
+  always_ff @(negedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
+      scan_en           <= 1'b0;
+      test_clock_enable <= 1'b0;
+    end else begin
       scan_en           <= test_mode && (state == SHIFT_DR);
       test_clock_enable <= test_mode && ((state == SHIFT_DR) || (state == CAPTURE_DR));
     end
