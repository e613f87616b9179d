#!/usr/bin/env bash
# Sign-off of both levels on the built layouts, then the project's own checks,
# in three lanes side by side. Every step runs; the script fails when one fails and
# ends with a line of counts.
set -u
cores=${CORES:-8}
side=3
antenna=2
main=$(( cores > side + antenna + 1 ? cores - side - antenna : 1 ))
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"
names=("" "signoff tdec_lane" "signoff tdec_top" "decap share" "hold buffer share" "spare distance"
  "floorplan of tdec_lane" "floorplan of tdec_top" "four-state" "scan simulation of the final netlists"
  "tdo cone of the final netlist" "memory test on the final netlists" "IR sum" "flat timing"
  "strict antenna deck on the block's GDS" "the tile's inputs against a long wire" "IR at the tiles' pins"
  "reset bench on the final netlists, every run" "four-state check on the final netlists")
last=18

# run INDEX COMMAND...: step INDEX of names, its log and exit code in $logs
run() {
  local index=$1
  shift
  "$@" > "$logs/$index.log" 2>&1
  echo $? > "$logs/$index.rc"
}

lane=build/tdec_lane/final.odb
top=build/tdec_top/final.odb

# A whole sign-off run records its main figures in runs/signoff.csv (--record),
# which is then committed with the run's record; CI never records.
# The block's sign-off reads the tile's sign-off report (lvs and drc of the
# macro), so the tile's comes first, in the same lane.
(
  run 1 signoff run signoff/tdec_lane.toml -j "$main" --record
  run 2 signoff run signoff/tdec_top.toml -j "$main" --record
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
  run 17 make --no-print-directory net-reset FLOW_CORES="$side" RESET_JOBS="$side" \
    NETLIST_TOP=build/tdec_top/final.v NETLIST_LANE=build/tdec_lane/final.v
  run 18 make --no-print-directory net-fourstate \
    NETLIST_TOP=build/tdec_top/final.v NETLIST_LANE=build/tdec_lane/final.v
) &
checks_pid=$!
# the kit's antenna deck made stricter, on the block's filled GDS and on the
# tile with a long wire on each input pin
(
  run 14 make --no-print-directory antenna-strict FLOW_CORES="$antenna"
  run 15 python3 scripts/checks/tile_pin_antenna.py build/tdec_lane/views/tdec_lane.gds \
    build/tdec_lane/views/tdec_lane.lef --out build/tile_pin_antenna --threads "$antenna"
) &
antenna_pid=$!
wait "$signoff_pid" "$checks_pid" "$antenna_pid"

run 12 python3 scripts/checks/check_ir_sum.py --top build/signoff/tdec_top/report.json \
  --lane build/signoff/tdec_lane/report.json
run 13 scripts/flat_timing.sh build/signoff/tdec_top build/signoff/tdec_lane build/flat
run 16 python3 scripts/ir_tiles.py build/signoff/tdec_top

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
