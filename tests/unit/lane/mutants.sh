#!/bin/bash
# The lane bench seen to fail: it is built on a copy of the lane RTL with one change
# and must end with FAIL. Usage: mutants.sh [build folder]; logs go to BUILD/mutants.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/lane}/mutants
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$here"
rtl="tdec_lane.sv tdec_lane_rotate.sv tdec_lane_booth.sv tdec_lane_compress.sv tdec_lane_metric.sv
  tdec_lane_bank.sv tdec_lane_phasor_table.sv tdec_sram_256x32.sv tdec_clock_gate.sv"

passed=0
failed=0

# mutant NAME FILE OLD NEW PATTERN: the first OLD in rtl/FILE becomes NEW; the bench must
# fail with an ERROR line holding PATTERN
mutant() {
  local name=$1 file=$2 old=$3 new=$4 pattern=$5
  local dir=$build/$name
  mkdir -p "$dir"
  if ! python3 - "$root/rtl/$file" "$dir/$file" "$old" "$new" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if old not in text:
    sys.exit("%s: text not found: %r" % (source, old))
open(target, "w").write(text.replace(old, new, 1))
PY
  then
    echo "mutant $name: not applied"
    failed=$((failed + 1))
    return
  fi
  local files=""
  for each in $rtl; do
    if [ "$each" = "$file" ]; then files="$files $dir/$each"; else files="$files $root/rtl/$each"; fi
  done
  if ! verilator --binary --timing -j 1 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tdec_lane_tb -Mdir "$dir/obj" \
      -o tdec_lane_tb tdec_lane_tb.sv sg13g2_slgcp_1.sv $files \
      "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      > "$dir/compile.log" 2>&1; then
    echo "mutant $name: compile failed (see $dir/compile.log)"
    failed=$((failed + 1))
    return
  fi
  "$dir/obj/tdec_lane_tb" > "$dir/run.log" 2>&1
  local first
  first=$(grep -m1 "ERROR" "$dir/run.log" | cut -c1-140)
  if grep -qx FAIL "$dir/run.log" && grep -q -- "ERROR.*$pattern" "$dir/run.log"; then
    echo "mutant $name: FAIL as expected. $first"
    passed=$((passed + 1))
  else
    echo "mutant $name: not caught (expected '$pattern'). $first"
    failed=$((failed + 1))
  fi
}

mutant saturation_lost tdec_lane_bank.sv "total[24] ? 24'hFFFFFF : total[23:0]" "total[23:0]" \
  "saturating accumulate"
mutant peak_ties_to_later_bin tdec_lane_bank.sv "compare_value_q > peak_value" "compare_value_q >= peak_value" \
  "peak [0-9]* at"
mutant exclusion_window_shifted tdec_lane.sv "(bin_offset == 7'd127)" "(bin_offset == 7'd126)" \
  "peak [0-9]* at"
mutant phasor_load_lost tdec_lane.sv "in_use_q[i] <= shadow_q[i];" "in_use_q[i] <= in_use_q[i];" \
  "bank words wrong"
mutant test_mode_ignored tdec_lane_bank.sv "((read || write) && !test_mode)" "(read || write)" \
  "test mode"
mutant replay_writes_odd_bin tdec_lane.sv "stage_q[4] && tag_4_q.bin[0] && !tag_4_q.replay" "stage_q[4] && tag_4_q.bin[0]" \
  "after replays"
mutant replay_writes_even_bin tdec_lane.sv "stage_q[5] && !tag_4_q.bin[0] && !tag_4_q.replay" "stage_q[5] && !tag_4_q.bin[0]" \
  "after replays"
mutant pending_bit_0_lost tdec_lane.sv "pending_q[i] <= phasor_data ^ grid[5*i +: 5];" "pending_q[i] <= {phasor_data[4:1] ^ grid[5*i+1 +: 4], 1'b0};" \
  "bank words wrong"
mutant shadow_without_commit tdec_lane.sv ".enable      (phasor_commit)," ".enable      (1'b1)," \
  "bank words wrong"
mutant phasor_commit_lost tdec_lane.sv "shadow_q[i] <= pending_q[i];" "shadow_q[i] <= shadow_q[i];" \
  "bank words wrong"
mutant chain_imaginary_part_lost tdec_lane.sv "if (chain_real || chain_imag) begin" "if (chain_real) begin" \
  "chain word"

echo "mutants: $passed caught, $failed not"
[ "$failed" -eq 0 ]
