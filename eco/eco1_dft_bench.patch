ECO 1, TAP unit bench: rst_n low ends test mode, as the specification now says.
Applied to a copy of the checkout by eco/apply.sh.

diff -ruN a/tests/unit/dft/tb_dft_tap.sv b/tests/unit/dft/tb_dft_tap.sv
--- a/tests/unit/dft/tb_dft_tap.sv	2026-12-26 02:03:30.776716839 +0000
+++ b/tests/unit/dft/tb_dft_tap.sv	2026-12-26 02:03:30.902481551 +0000
@@ -122,6 +122,7 @@
   logic [3:0] ref_state = RESET;
   logic [3:0] ref_ir_shift = 4'b0001;
   logic [3:0] ref_instruction = IDCODE;
+  bit         ref_test_mode = 1'b0;
   int         pulse_misses = 0;
   int         control_misses = 0;
   int         test_steps = 0;
@@ -166,7 +167,7 @@
     tdi = tdi_value;
     core_before = core_edges;
     sample_before = sample_edges;
-    test_before = (ref_instruction == SCAN);
+    test_before = ref_test_mode;
     #(TCK_HALF);
     tdo_value = tdo;
     state_before = ref_state;
@@ -178,6 +179,7 @@
     tck = 1'b0;
     if (ref_state == RESET) ref_instruction = IDCODE;
     if (ref_state == UPDATE_IR) ref_instruction = ref_ir_shift;
+    ref_test_mode = (ref_instruction == SCAN) && (ref_test_mode || ref_state == UPDATE_IR);
     #1;
     // test clock pulses and controls against the reference
     if (test_before && ref_instruction == SCAN) begin
@@ -189,8 +191,8 @@
       end
       test_steps++;
     end
-    if (test_mode !== (ref_instruction == SCAN) ||
-        scan_en !== (ref_instruction == SCAN && ref_state == SHIFT_DR) ||
+    if (test_mode !== ref_test_mode ||
+        scan_en !== (ref_test_mode && ref_state == SHIFT_DR) ||
         tdo_en !== (ref_state == SHIFT_IR || ref_state == SHIFT_DR)) begin
       control_misses++;
       $display("MISS controls in state %h: test_mode %b scan_en %b tdo_en %b", ref_state,
@@ -377,11 +379,24 @@
     repeat (8) step(1'b0, 1'b0, unused_bit);
     check(request_pulses == pulses_before + 2, "second request gives a second pulse");
 
-    // SCAN: test mode, resets held inactive, chain through tdo
+    // SCAN: test mode, and rst_n low ends it at once; the instruction stays SCAN
     load(SCAN);
     check(test_mode === 1'b1, "SCAN sets test_mode");
     rst_n = 1'b0;
     #(10);
+    check(test_mode === 1'b0 && core_rst_n === 1'b0 && sample_rst_n === 1'b0 && dut.u_tap.instruction == SCAN,
+          "rst_n low in test mode ends test mode and asserts both resets");
+    ref_test_mode = 1'b0;
+    edges_before = core_edges;
+    #(500);
+    check(core_edges - edges_before >= 68 && core_edges - edges_before <= 69, "core_clk carries clk while rst_n ends test mode");
+    rst_n = 1'b1;
+    #(500);
+    check(test_mode === 1'b0 && core_rst_n === 1'b1 && sample_rst_n === 1'b1, "functional mode after rst_n, SCAN still the instruction");
+
+    // SCAN again: resets held inactive, chain through tdo
+    load(SCAN);
+    check(test_mode === 1'b1, "SCAN sets test_mode again");
     check(core_rst_n === 1'b1 && sample_rst_n === 1'b1, "resets held inactive in test mode");
     edges_before = core_edges;
     #(500);
