#!/bin/bash
# Each check of tb_reset.sv seen to fail: the bench is built on a copy of the RTL with
# one change (or run with a wrong expectation) and must fail with the named message.
# Usage: mutants.sh [build folder]; logs go to BUILD/mutants.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/reset}/mutants
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))")
cells="tests/unit/top/sg13g2_slgcp_1.sv tests/unit/top/sg13g2_mux2_2.sv"
macros="$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

passed=0
failed=0

# mutant NAME FILE OLD NEW RUN EXPECT PATTERN [SEED]: OLD's first occurrence in FILE becomes NEW,
# and the run (seed 1 unless given) must end in BENCH EXPECT with an ERROR line holding PATTERN;
# OLD and NEW may hold several parts, separated by '@@', changed in turn
mutant() {
  local name=$1 file=$2 old=$3 new=$4 run=$5 expect=$6 pattern=$7 seed=${8:-1}
  local dir=$build/$name
  mkdir -p "$dir"
  local files=$rtl
  if [ -n "$file" ]; then
    if ! python3 - "$file" "$dir/$(basename "$file")" "$old" "$new" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
for part_old, part_new in zip(old.split("@@"), new.split("@@")):
    if part_old not in text:
        sys.exit("%s: text not found: %r" % (source, part_old))
    text = text.replace(part_old, part_new, 1)
open(target, "w").write(text)
PY
    then
      echo "mutant $name: not applied"
      failed=$((failed + 1))
      return
    fi
    files=$(echo "$rtl" | sed "s|$file|$dir/$(basename "$file")|")
  fi
  if ! verilator --binary --timing -j 1 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module tb_reset -Mdir "$dir/obj" -o tb_reset \
      tests/unit/reset/tb_reset.sv $cells $files $macros > "$dir/compile.log" 2>&1; then
    echo "mutant $name: compile failed (see $dir/compile.log)"
    failed=$((failed + 1))
    return
  fi
  local extra=""
  [ -z "$file" ] && extra=$old
  "$dir/obj/tb_reset" +run=$run +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed $extra > "$dir/$run.log" 2>&1
  local verdict
  verdict=$(grep -o "^BENCH \(PASS\|FAIL\)" "$dir/$run.log" | tail -1)
  local first
  first=$(grep -m1 "ERROR" "$dir/$run.log" | cut -c1-150)
  if [ "$verdict" = "BENCH $expect" ] && { [ "$expect" = PASS ] || grep -q -- "ERROR.*$pattern" "$dir/$run.log"; }; then
    echo "mutant $name ($run): $verdict as expected. ${first}"
    passed=$((passed + 1))
  else
    echo "mutant $name ($run): '${verdict:-no verdict}', expected BENCH $expect with '$pattern'. ${first}"
    failed=$((failed + 1))
  fi
}

# sample port: beats in reset and on the first two edges after release
mutant sync_one_stage rtl/tdec_reset_sync.sv "stage2 <= stage1;@@stage3 <= stage2;" "stage2 <= 1'b1;@@stage3 <= 1'b1;" \
  rst FAIL "probe beat sent in reset"
# the first beat that the port must take
mutant sync_four_stages rtl/tdec_reset_sync.sv "logic stage2;@@stage1 <= 1'b0;@@stage1 <= 1'b1;" \
  "logic stage2;
  logic stage0;
  logic stage00;@@stage1 <= 1'b0;
      stage0 <= 1'b0;
      stage00 <= 1'b0;@@stage00 <= 1'b1;
      stage0 <= stage00;
      stage1 <= stage0;" \
  rst FAIL "missing"
# the beat on the 3rd sample edge after release: two stages on the sample side
mutant sample_sync_two_stages rtl/tdec_dft.sv ".STAGES (3)" ".STAGES (2)" \
  edge3 FAIL "probe beat sent in reset or within 3 sample clocks of release was taken"
# rst_n in test mode: the TAP powers up in SCAN in seed 3
mutant test_mode_kept_by_rst rtl/tdec_tap.sv "always_ff @(negedge tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      test_mode" "always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode" rst FAIL "m_axis_tvalid 1 at clk edge 1 of the reset" 3
# a memory-test request across rst_n: powered up at 1 in seed 2, and in the handshake sweep
mutant request_kept_by_rst rtl/tdec_tap.sv "always_ff @(posedge tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      mbist_request" "always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request" rst FAIL "words before the decode missing" 2
mutant request_kept_by_rst_sweep rtl/tdec_tap.sv "always_ff @(posedge tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      mbist_request" "always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request" mbist_rst FAIL "tests started after rst_n by a request made before it"
# report port held at 0 in reset
mutant report_valid_no_reset rtl/tdec_report.sv "      m_axis_tvalid <= 1'b0;
" "" rst FAIL "m_axis_tvalid 1 at clk edge"
mutant report_count_no_reset rtl/tdec_report.sv "      stored_count  <= 3'd0;
" "" rst FAIL "expected"
mutant wrong_report_recovery "" "+report_recovery=400" "" rst FAIL "after release"
# what the reset clears, against the model
mutant window_number_no_reset rtl/tdec_seq.sv "      window_number <= 8'd0;
" "" rst FAIL "expected"
mutant thresh_lo_reset_value rtl/tdec_cfg.sv "thresh_lo_pending    <= 16'h4000;" "thresh_lo_pending    <= 16'h4001;" \
  rst FAIL "expected"
mutant wrong_expectation "" "+wrong_expect" "" rst FAIL "expected"
# no beat or word of before the reset after it
mutant fifo_read_pointer_no_reset rtl/tdec_async_fifo.sv "      rd_pointer <= 4'd0;
" "" rst FAIL "word"
# TAP after trst_n
mutant tap_state_reset_value rtl/tdec_tap.sv "state <= TEST_LOGIC_RESET;" "state <= SHIFT_DR;" \
  trst FAIL "IDCODE"
mutant tdo_en_no_reset rtl/tdec_tap.sv "      tdo_en            <= 1'b0;
" "" trst FAIL "tdo_en 1 while trst_n is low"
# memory test across trst_n and rst_n
mutant mbist_stopped_by_trst rtl/tdec_top.sv "    .rst_n        (core_rst_n),
    .start        (mbist_start)," "    .rst_n        (core_rst_n && (trst_n || !mbist_busy)),
    .start        (mbist_start)," mbist_trst FAIL "tests started, [0-9]* finished"
mutant mbist_status_cleared_by_trst rtl/tdec_top.sv "    .rst_n        (core_rst_n),
    .start        (mbist_start)," "    .rst_n        (core_rst_n && trst_n),
    .start        (mbist_start)," mbist_trst FAIL "expected done 1"
mutant mbist_done_no_reset rtl/tdec_mbist.sv "      done       <= 1'b0;
" "" mbist_rst FAIL "rst_n after a finished test: status"
mutant request_never_cleared rtl/tdec_tap.sv "end else if (mbist_acknowledge) begin" "end else if (1'b0) begin" \
  mbist_trst FAIL "still active"

echo "mutants: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
