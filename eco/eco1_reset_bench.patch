ECO 1, reset bench: no listed miss, no memory test after rst_n from an earlier request, mutants of the change.
Applied to a copy of the checkout by eco/apply.sh.

diff -ruN a/tests/unit/README.rst b/tests/unit/README.rst
--- a/tests/unit/README.rst	2026-12-26 02:04:00.709715433 +0000
+++ b/tests/unit/README.rst	2026-12-26 02:37:31.074163824 +0000
@@ -158,7 +158,9 @@
        ``clk`` periods (0 to 285 ns) after the request rises in ``tck``, which
        covers every cycle of the request and acknowledge in both clocks. The
        handshake must then go idle within 4,000 ``tck`` cycles. After
-       ``trst_n`` every test that started finishes. MBIST_STATUS reads not
+       ``trst_n`` every test that started finishes. After ``rst_n`` no test
+       starts until the next request, since ``rst_n`` drops a request that is
+       still in its handshake. MBIST_STATUS reads not
        busy, no fail, and done only when a test has finished since the last
        ``rst_n``. A new request starts one test, which passes. After the sweep a reset with
        ``done`` set (kept by ``trst_n``, cleared by ``rst_n``), then the case.
@@ -171,10 +173,24 @@
 ``+debug`` adds a trace of the resets, the beats into the core, the read requests
 and the memory-test handshake.
 
+This copy of the bench is ECO 1's (``eco/``): it runs on the RTL with the
+ECO's patch, and its expectations follow the specification as ECO 1 changed
+it. The frozen bench and its three listed misses stand in the checkout.
+
 Results
 ~~~~~~~
 
-Trial U2 on commit 84bf5f3 (the RTL of d09ce0a), ``make -k -C tests/unit/reset``
+ECO 1, trial E1U1: ``make -C tests/unit/reset ci`` on the patched copy passes
+11 of 11 runs with no listed miss (41 s from an empty build folder, two
+threads). Seeds 1 to 16 of ``rst``, ``edge3``, ``both`` and ``trst`` and seeds
+1 to 4 of the three memory-test runs pass, 76 runs. On the frozen RTL the same
+76 runs give 22 failures: ``edge3`` in every seed and ``rst`` in seeds 2, 3, 4,
+5, 9 and 15. In ``mbist_rst-1`` the sweep started 75 tests, 40 finished and 35
+were stopped by ``rst_n``, and no test started after a reset's release from a
+request made before it. On the frozen RTL the frozen bench counted 7 tests
+started after the reset from such requests.
+
+The frozen bench's trial U2 on commit 84bf5f3 (the RTL of d09ce0a), ``make -k -C tests/unit/reset``
 from an empty build folder: 34 s, of which 22 s is the build (two threads).
 
 .. list-table::
@@ -201,10 +217,14 @@
 Misses
 ~~~~~~
 
+With ECO 1 no case is listed (``MISSES`` in ``tests/unit/reset/Makefile`` is
+empty). The three misses below are those of the frozen RTL, which ECO 1
+corrects.
+
 These cases fail and stay in until the design or the specification changes.
 ``make unit-reset`` (in CI) runs every case and passes only when every case
 passes except the listed misses (``MISSES`` in ``tests/unit/reset/Makefile``:
-``rst-2``, ``rst-3``, ``edge3-1``), and each listed miss still fails. A miss
+``rst-2``, ``rst-3``, ``edge3-1`` on the frozen RTL), and each listed miss still fails. A miss
 that starts to pass fails it too, so that its row is taken out. The check was
 seen to fail on a wrong list. With ``MISSES=rst-1`` it printed ``rst-1: PASS, expected
 FAIL`` and ``rst-2: FAIL, expected PASS`` and stopped.
@@ -244,7 +264,9 @@
 ~~~~~~~~~~~~~~~~~~~
 
 In trial U2 (seed 1), ``reset/mutants.sh`` ended as expected for 16 of 16
-changes. Each line is one change to a copy of the RTL, or a wrong
+changes. With ECO 1 (trial E1U3, 14 min 30 s on one thread) it ends as expected
+for 19 of 19: the three-stage row is replaced by the ECO's four rows, and the
+four-stage change's first error is now a word before the decode missing. Each line is one change to a copy of the RTL, or a wrong
 expectation, and the first error the bench printed.
 
 .. list-table::
@@ -259,9 +281,19 @@
    * - ``tdec_reset_sync``: four stages
      - ``rst``
      - the read of ``THRESH_LO`` on the first open edge missing
-   * - ``tdec_reset_sync``: three stages
+   * - ``tdec_dft``: two stages on the sample side (ECO 1)
      - ``edge3``
-     - none, ``edge3`` passes as expected
+     - a probe beat within 3 sample clocks of release was taken
+   * - ``tdec_tap``: test mode not cleared by ``rst_n`` (ECO 1), seed 3
+     - ``rst``
+     - ``m_axis_tvalid`` 1 at ``clk`` edge 1 of the reset
+   * - ``tdec_tap``: memory-test request not cleared by ``rst_n`` (ECO 1),
+       seed 2
+     - ``rst``
+     - a word before the decode missing
+   * - the same
+     - ``mbist_rst``
+     - a test started after ``rst_n`` by a request made before it
    * - ``tdec_report``: ``m_axis_tvalid`` without reset
      - ``rst``
      - ``m_axis_tvalid`` 1 at ``clk`` edge 1 of the reset
diff -ruN a/tests/unit/reset/Makefile b/tests/unit/reset/Makefile
--- a/tests/unit/reset/Makefile	2026-12-26 02:04:00.707480683 +0000
+++ b/tests/unit/reset/Makefile	2026-12-26 02:04:00.847466890 +0000
@@ -20,8 +20,8 @@
 # run-seed; every run starts from random register and memory contents of its seed
 RUNS := rst-1 rst-2 rst-3 trst-1 both-1 both-2 both-3 mbist_rst-1 mbist_trst-1 mbist_both-1 edge3-1
 
-# listed misses (tests/unit/README.rst): runs that fail on the frozen design
-MISSES := rst-2 rst-3 edge3-1
+# listed misses (tests/unit/README.rst): none with ECO 1's RTL
+MISSES :=
 
 .PHONY: all ci mutants $(RUNS)
 all: $(RUNS)
diff -ruN a/tests/unit/reset/mutants.sh b/tests/unit/reset/mutants.sh
--- a/tests/unit/reset/mutants.sh	2026-12-26 02:04:00.707532329 +0000
+++ b/tests/unit/reset/mutants.sh	2026-12-26 02:04:00.847616758 +0000
@@ -1,8 +1,6 @@
 #!/bin/bash
 # Each check of tb_reset.sv seen to fail: the bench is built on a copy of the RTL with
 # one change (or run with a wrong expectation) and must fail with the named message.
-# sync_three_stages is the exception: it shows that the edge3 miss goes with a
-# third synchroniser stage, and must pass edge3.
 # Usage: mutants.sh [build folder]; logs go to BUILD/mutants.
 set -uo pipefail
 here=$(cd "$(dirname "$0")" && pwd)
@@ -18,11 +16,11 @@
 passed=0
 failed=0
 
-# mutant NAME FILE OLD NEW RUN EXPECT PATTERN: OLD's first occurrence in FILE becomes NEW, and
-# the run must end in BENCH EXPECT with an ERROR line holding PATTERN;
+# mutant NAME FILE OLD NEW RUN EXPECT PATTERN [SEED]: OLD's first occurrence in FILE becomes NEW,
+# and the run (seed 1 unless given) must end in BENCH EXPECT with an ERROR line holding PATTERN;
 # OLD and NEW may hold several parts, separated by '@@', changed in turn
 mutant() {
-  local name=$1 file=$2 old=$3 new=$4 run=$5 expect=$6 pattern=$7
+  local name=$1 file=$2 old=$3 new=$4 run=$5 expect=$6 pattern=$7 seed=${8:-1}
   local dir=$build/$name
   mkdir -p "$dir"
   local files=$rtl
@@ -53,7 +51,7 @@
   fi
   local extra=""
   [ -z "$file" ] && extra=$old
-  "$dir/obj/tb_reset" +run=$run +seed=1 +verilator+rand+reset+2 +verilator+seed+1 $extra > "$dir/$run.log" 2>&1
+  "$dir/obj/tb_reset" +run=$run +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed $extra > "$dir/$run.log" 2>&1
   local verdict
   verdict=$(grep -o "^BENCH \(PASS\|FAIL\)" "$dir/$run.log" | tail -1)
   local first
@@ -68,7 +66,7 @@
 }
 
 # sample port: beats in reset and on the first two edges after release
-mutant sync_one_stage rtl/tdec_reset_sync.sv "stage2 <= stage1;" "stage2 <= 1'b1;" \
+mutant sync_one_stage rtl/tdec_reset_sync.sv "stage2 <= stage1;@@stage3 <= stage2;" "stage2 <= 1'b1;@@stage3 <= 1'b1;" \
   rst FAIL "probe beat sent in reset"
 # the first beat that the port must take
 mutant sync_four_stages rtl/tdec_reset_sync.sv "logic stage2;@@stage1 <= 1'b0;@@stage1 <= 1'b1;" \
@@ -80,13 +78,26 @@
       stage0 <= stage00;
       stage1 <= stage0;" \
   rst FAIL "missing"
-# the edge3 miss and a third stage
-mutant sync_three_stages rtl/tdec_reset_sync.sv "logic stage2;@@stage1 <= 1'b0;@@stage1 <= 1'b1;" \
-  "logic stage2;
-  logic stage0;@@stage1 <= 1'b0;
-      stage0 <= 1'b0;@@stage0 <= 1'b1;
-      stage1 <= stage0;" \
-  edge3 PASS ""
+# the beat on the 3rd sample edge after release: two stages on the sample side
+mutant sample_sync_two_stages rtl/tdec_dft.sv ".STAGES (3)" ".STAGES (2)" \
+  edge3 FAIL "probe beat sent in reset or within 3 sample clocks of release was taken"
+# rst_n in test mode: the TAP powers up in SCAN in seed 3
+mutant test_mode_kept_by_rst rtl/tdec_tap.sv "always_ff @(negedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
+      test_mode" "always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      test_mode" rst FAIL "m_axis_tvalid 1 at clk edge 1 of the reset" 3
+# a memory-test request across rst_n: powered up at 1 in seed 2, and in the handshake sweep
+mutant request_kept_by_rst rtl/tdec_tap.sv "always_ff @(posedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
+      mbist_request" "always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      mbist_request" rst FAIL "words before the decode missing" 2
+mutant request_kept_by_rst_sweep rtl/tdec_tap.sv "always_ff @(posedge tck or negedge control_rst_n) begin
+    if (!control_rst_n) begin
+      mbist_request" "always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      mbist_request" mbist_rst FAIL "tests started after rst_n by a request made before it"
 # report port held at 0 in reset
 mutant report_valid_no_reset rtl/tdec_report.sv "      m_axis_tvalid <= 1'b0;
 " "" rst FAIL "m_axis_tvalid 1 at clk edge"
diff -ruN a/tests/unit/reset/tb_reset.sv b/tests/unit/reset/tb_reset.sv
--- a/tests/unit/reset/tb_reset.sv	2026-12-26 02:04:00.707562402 +0000
+++ b/tests/unit/reset/tb_reset.sv	2026-12-26 02:19:54.058504065 +0000
@@ -615,10 +615,18 @@
   int tests_started = 0;
   int tests_finished = 0;
   int tests_aborted = 0;
+  int tests_since_release = 0;
   bit finished_since_rst = 1'b0;
 
   always @(posedge dut.mbist_busy) begin
     tests_started++;
+    tests_since_release++;
+  end
+
+  // rst_n drops a request that is still in its handshake: no test starts after release
+  // until a new request
+  always @(posedge rst_n) begin
+    tests_since_release = 0;
   end
 
   // a test finishes when done rises; one that busy leaves in reset is stopped
@@ -701,8 +709,10 @@
       if (kind == KIND_TRST) begin
         check(tests_finished == tests_started, $sformatf("%s: %0d tests started, %0d finished", label,
                                                          tests_started, tests_finished));
-      end else if (tests_started > started_at_reset) begin
-        restarted++;
+      end else begin
+        restarted += tests_since_release;
+        check(tests_since_release == 0, $sformatf("%s: %0d tests started after rst_n by a request made before it",
+                                                  label, tests_since_release));
       end
       read_status({label, ", after the reset"});
       // the handshake works again
