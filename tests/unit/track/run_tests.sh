#!/bin/sh
# Builds and runs the tracker, scorer and canceller benches against the Python reference.
# Usage: run_tests.sh [build folder] [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/track_tests}
seed=${2:-1}
mkdir -p "$build"

python3 "$here/gen_vectors.py" "$build/vectors" --seed "$seed"
read -r track_cases score_cases cancel_cases < "$build/vectors/counts.txt"

compile() {
  top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$build/obj_$top" "$here/$top.sv" "$@" > "$build/$top.build.log" 2>&1
}

compile tb_track "$root/rtl/tdec_track.sv" "$root/rtl/tdec_cordic.sv" "$root/rtl/tdec_trig_rom.sv"
compile tb_score "$root/rtl/tdec_score.sv"
compile tb_cancel "$root/rtl/tdec_cancel.sv" "$root/rtl/tdec_trig_rom.sv"

status=0
run() {
  log=$1
  shift
  "$@" > "$build/$log.log" 2>&1 || true
  grep -E "^(track|score|cancel):|^(PASS|FAIL)|ERROR" "$build/$log.log" | head -n 20 || true
  grep -q "^PASS" "$build/$log.log" || status=1
}

run track "$build/obj_tb_track/Vtb_track" "+vectors=$build/vectors/track.hex" "+cases=$track_cases"
run score_ready "$build/obj_tb_score/Vtb_score" "+vectors=$build/vectors/score.hex" "+cases=$score_cases" "+ready=100"
run score_stall "$build/obj_tb_score/Vtb_score" "+vectors=$build/vectors/score.hex" "+cases=$score_cases" "+ready=60"
run cancel_ready "$build/obj_tb_cancel/Vtb_cancel" "+vectors=$build/vectors/cancel.hex" "+cases=$cancel_cases" "+ready=100"
run cancel_stall "$build/obj_tb_cancel/Vtb_cancel" "+vectors=$build/vectors/cancel.hex" "+cases=$cancel_cases" "+ready=60"
exit $status
