#!/usr/bin/env bash
# Sign-off of both levels on the built layouts and of ECO 1's layout of the
# block (signoff/tdec_top.eco1.toml), then the project's own checks, in three
# lanes side by side. Every step runs; the script fails when one fails and
# ends with a line of counts.
set -u
cores=${CORES:-8}
side=3
antenna=2
main=$(( cores > side + antenna + 1 ? cores - side - antenna : 1 ))
# the block's two sign-offs run side by side once the tile's has ended
half=$(( main > 1 ? (main + 1) / 2 : 1 ))
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"
names=("" "signoff tdec_lane" "signoff tdec_top" "decap share" "hold buffer share" "spare distance"
  "floorplan of tdec_lane" "floorplan of tdec_top" "four-state" "scan simulation of the final netlists"
  "tdo cone of the final netlist" "memory test on the final netlists" "IR sum" "flat timing"
  "strict antenna deck on the block's GDS" "the tile's inputs against a long wire" "IR at the tiles' pins"
  "signoff tdec_top.eco1" "ECO 1: spare distance without the used groups 6 and 8"
  "ECO 1: reset bench on the patched RTL, every run" "ECO 1: reset bench on the patched RTL, 76 runs and seeds"
  "ECO 1: tests on the final netlists (reset bench, scan, memory test, four-state)"
  "ECO 1: strict antenna deck on the GDS" "ECO 1: IR sum" "ECO 1: flat timing" "ECO 1: IR at the tiles' pins"
  "ECO 1: base layers of the two GDS files")
last=26

# run INDEX COMMAND...: step INDEX of names, its log and exit code in $logs
run() {
  local index=$1
  shift
  "$@" > "$logs/$index.log" 2>&1
  echo $? > "$logs/$index.rc"
}

lane=build/tdec_lane/final.odb
top=build/tdec_top/final.odb
eco1=build/eco1/tdec_top/final.odb

# A whole sign-off run records its main figures in runs/signoff.csv (--record),
# which is then committed with the run's record; CI never records.
# The block's sign-off reads the tile's sign-off report (lvs and drc of the
# macro), so the tile's comes first, in the same lane.
# ECO 1's reads it too, and runs beside the block's.
(
  run 1 signoff run signoff/tdec_lane.toml -j "$main" --record
  run 2 signoff run signoff/tdec_top.toml -j "$half" --record &
  run 17 signoff run signoff/tdec_top.eco1.toml -j "$half" --record &
  wait
) &
signoff_pid=$!
(
  run 3 python3 scripts/checks/check_decap_share.py "$top" --tile "tdec_lane=$lane"
  run 4 python3 scripts/checks/check_hold_share.py "$top" --tile "tdec_lane=$lane"
  run 5 python3 scripts/checks/check_spare_distance.py "$top" --tile "tdec_lane=$lane"
  run 6 python3 scripts/check_floorplan.py tdec_lane "$lane" \
    build/tdec_lane/floorplan/floorplan.json flow/tdec_lane/config.mk
  run 7 python3 scripts/check_floorplan.py tdec_top "$top" \
    build/tdec_top/floorplan/floorplan.json flow/tdec_top/config.mk
  run 8 make --no-print-directory fourstate
  run 9 make --no-print-directory scan-sim FLOW_CORES="$side" \
    NETLIST_TOP=build/tdec_top/final.v NETLIST_LANE=build/tdec_lane/final.v
  run 10 make --no-print-directory tdo-cone NETLIST_TOP=build/tdec_top/final.v
  run 11 make --no-print-directory mbist-sim FLOW_CORES="$side" \
    NETLIST_TOP=build/tdec_top/final.v NETLIST_LANE=build/tdec_lane/final.v
  # ECO 1: the spare groups left once groups 6 and 8 are used, and the tests
  # on the ECO's final netlist of the block with the tile's
  run 18 python3 scripts/checks/check_spare_distance.py "$eco1" --tile "tdec_lane=$lane" --exclude 6,8
  run 26 python3 scripts/checks/gds_base_layers.py build/tdec_top/final.gds build/eco1/tdec_top/final.gds \
    --out build/eco1/gds_base_layers --threads "$side"
  run 21 make --no-print-directory -f eco/eco1_tests.mk eco1-net-tests THREADS="$side" RESET_JOBS="$side" \
    NETLIST_TOP=build/eco1/tdec_top/final.v NETLIST_LANE=build/tdec_lane/final.v
) &
checks_pid=$!
# the kit's antenna deck made stricter, on the block's filled GDS and on the
# tile with a long wire on each input pin
(
  run 14 make --no-print-directory antenna-strict FLOW_CORES="$antenna"
  run 15 python3 scripts/checks/tile_pin_antenna.py build/tdec_lane/views/tdec_lane.gds \
    build/tdec_lane/views/tdec_lane.lef --out build/tile_pin_antenna --threads "$antenna"
  run 19 make --no-print-directory -f eco/eco1.mk eco1-unit-reset
  run 20 make --no-print-directory -f eco/eco1.mk eco1-unit-reset-seeds
  run 22 python3 scripts/antenna_strict.py build/eco1/tdec_top/final.gds --top tdec_top \
    --out build/eco1/antenna_strict --threads "$antenna"
) &
antenna_pid=$!
wait "$signoff_pid" "$checks_pid" "$antenna_pid"

run 12 python3 scripts/checks/check_ir_sum.py --top build/signoff/tdec_top/report.json \
  --lane build/signoff/tdec_lane/report.json
run 13 scripts/flat_timing.sh build/signoff/tdec_top build/signoff/tdec_lane build/flat
run 16 python3 scripts/ir_tiles.py build/signoff/tdec_top
run 23 python3 scripts/checks/check_ir_sum.py --top build/signoff/tdec_top.eco1/report.json \
  --lane build/signoff/tdec_lane/report.json
run 24 scripts/flat_timing.sh build/signoff/tdec_top.eco1 build/signoff/tdec_lane build/eco1/flat
run 25 python3 scripts/ir_tiles.py build/signoff/tdec_top.eco1

passed=0
failed=0
for index in $(seq 1 "$last"); do
  name=${names[$index]}
  echo "== $name"
  cat "$logs/$index.log" 2>/dev/null
  if [ -f "$logs/$index.rc" ] && [ "$(cat "$logs/$index.rc")" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done
echo "signoff_all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
