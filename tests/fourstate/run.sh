#!/bin/bash
# Four-state check of tdec_top after reset, in Icarus (tb_fourstate.sv).
# Run 1 simulates the RTL of designs/tdec_top.json and must pass. Each failing
# copy must fail with its own message: broadcast_valid_q without its reset
# (tdec_lane.sv), peak_found_q without its reset (tdec_lane_bank.sv), the delay
# line's column gates enabled by byte_index alone, which is unknown until the
# first word (tdec_mf_line.sv), and the bank enable without its test_mode term
# (tdec_lane_bank.sv). Logs go to build/fourstate. Exit status 0 only if all hold.
set -uo pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${OUT:-$ROOT/build/fourstate}
mkdir -p "$OUT"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS="$CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v $SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $SRAMS/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
RTL=$(python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))")

passed=0
failed=0

# run NAME EXPECT FILES...: EXPECT is PASS or FAIL, the bench's last word
run() {
  local name=$1 expect=$2
  shift 2
  local start=$SECONDS
  if ! iverilog -g2012 -DFUNCTIONAL -s tb_fourstate -o "$OUT/$name.vvp" tests/fourstate/tb_fourstate.sv "$@" $MODELS \
      > "$OUT/$name.compile.log" 2>&1; then
    echo "fourstate $name: compile failed (see $OUT/$name.compile.log)"
    grep -v "sorry" "$OUT/$name.compile.log" | head -5
    failed=$((failed + 1))
    return
  fi
  vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
  local verdict
  verdict=$(grep -o "FOURSTATE \(PASS\|FAIL\)" "$OUT/$name.log" | tail -1)
  grep -E "UNKNOWN|tb_fourstate:" "$OUT/$name.log" | head -4
  if [ "$verdict" = "FOURSTATE $expect" ]; then
    echo "fourstate $name: $verdict as expected ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "fourstate $name: '${verdict:-no verdict}', expected FOURSTATE $expect"
    failed=$((failed + 1))
  fi
}

# run 1: the RTL
run rtl PASS $RTL

# run 2: broadcast_valid_q without its reset value
BAD=$OUT/bad
mkdir -p "$BAD"
sed "/^      broadcast_valid_q <= 1'b0;$/d" rtl/tdec_lane.sv > "$BAD/tdec_lane.sv"
if cmp -s rtl/tdec_lane.sv "$BAD/tdec_lane.sv"; then
  echo "fourstate no_reset: the reset line of broadcast_valid_q was not found in rtl/tdec_lane.sv"
  failed=$((failed + 1))
else
  run no_reset FAIL $(echo "$RTL" | sed "s|rtl/tdec_lane.sv|$BAD/tdec_lane.sv|")
  if ! grep -q "UNKNOWN lane 0 broadcast_valid_q" "$OUT/no_reset.log"; then
    echo "fourstate no_reset: broadcast_valid_q not reported unknown"
    failed=$((failed + 1))
  fi
fi

# mutant NAME FILE SED MESSAGE: a copy of rtl/FILE edited by SED must fail and
# print MESSAGE
mutant() {
  local name=$1 file=$2 edit=$3 message=$4
  mkdir -p "$OUT/$name"
  sed "$edit" "rtl/$file" > "$OUT/$name/$file"
  if cmp -s "rtl/$file" "$OUT/$name/$file"; then
    echo "fourstate $name: the edit did not change rtl/$file"
    failed=$((failed + 1))
    return
  fi
  run "$name" FAIL $(echo "$RTL" | sed "s|rtl/$file|$OUT/$name/$file|")
  if ! grep -q "$message" "$OUT/$name.log"; then
    echo "fourstate $name: '$message' not reported"
    failed=$((failed + 1))
  fi
}

# run 3: the first line that clears peak_found_q is its reset
mutant no_reset_peak tdec_lane_bank.sv "0,/^      peak_found_q <= 1'b0;$/{//d}" "UNKNOWN lane 0 peak_found_q"
# run 4: column gates enabled outside a feed
mutant column_enable tdec_mf_line.sv "s/shift_word || (shift_byte \&\& (byte_index == 3'(b)))/shift_word || (byte_index == 3'(b))/" \
  "UNKNOWN delay line column [0-7] column_clk"
# run 5: bank enable without test_mode
mutant bank_enable tdec_lane_bank.sv "s/((read || write) \&\& !test_mode)/(read || write)/" "A_MEN of lane [0-9]'s bank is [1x] in test mode"

echo "fourstate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
