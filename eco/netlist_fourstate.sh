#!/bin/bash
# ECO 1: the four-state check (tests/fourstate/tb_fourstate.sv) on gate-level
# netlists of the block and of the tile, in Icarus.
#   eco/netlist_fourstate.sh SRC NETLIST_TOP NETLIST_LANE OUT
# SRC is a checkout or the ECO's copy (eco/apply.sh); its bench is used, not its
# RTL. eco/netlist_wrap.py puts the netlist under the bench and gives it the
# block's and the tiles' signals that the bench checks, by register or net name.
# A signal that the netlist lacks is not checked: it is driven 0 and listed in
# the log (wrap.log), with the bits that a bus lacks (its width from SRC's RTL
# declarations, rtl/tdec_top.sv and rtl/tdec_lane.sv). The top's outputs are
# always checked. Cells are modelled from the kit's Liberty
# (tests/mbist/cells_from_liberty.py), the macros by the kit's Verilog
# (FUNCTIONAL); registers without reset start unknown.
# Run 1 must end in FOURSTATE PASS. Run 2 takes a copy of the tile's netlist in
# which broadcast_valid_q's flop has its reset pin tied high, and must end in
# FOURSTATE FAIL with that register unknown in every lane: the check is seen to
# catch a register left without reset in a netlist. Exit status 0 only if both
# hold.
set -uo pipefail
if [ $# -ne 4 ]; then
  echo "usage: $0 SRC NETLIST_TOP NETLIST_LANE OUT" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
src=$(realpath "$1")
top=$(realpath "$2")
lane=$(realpath "$3")
out=$4
liberty=${LIBERTY:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$src/tests/fourstate/tb_fourstate.sv
for file in "$top" "$lane" "$liberty" "$bench"; do
  [ -f "$file" ] || { echo "netlist_fourstate: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
out=$(realpath "$out")
macros="$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

if ! python3 "$root/tests/mbist/cells_from_liberty.py" "$liberty" "$out/cells.v" > "$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  echo "fourstate_netlist: 0 passed, 1 failed"
  exit 1
fi
if ! python3 "$root/eco/netlist_wrap.py" "$top" "$bench" "$out/wrap" --lane "$lane" --absent zero \
    --rtl "$src/rtl/tdec_top.sv" --lane-rtl "$src/rtl/tdec_lane.sv" > "$out/wrap.log" 2>&1; then
  cat "$out/wrap.log"
  echo "fourstate_netlist: 0 passed, 1 failed"
  exit 1
fi
grep -E "names found|not in the netlist|partly" "$out/wrap.log" | sed "s/^netlist_wrap/fourstate_netlist/"
echo "fourstate_netlist: bench $bench"
echo "fourstate_netlist: netlists $top $lane"

passed=0
failed=0
# run NAME EXPECT LANE_NETLIST: EXPECT is PASS or FAIL, the bench's last word
run() {
  local name=$1 expect=$2 lane_netlist=$3
  local start=$SECONDS
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -DFUNCTIONAL -s tb_fourstate -o "$out/$name.vvp" "$bench" "$out/wrap/tdec_top_wrap.sv" \
      "$out/wrap/tdec_top_netlist.v" "$lane_netlist" "$out/cells.v" $macros > "$out/$name.compile.log" 2>&1; then
    echo "fourstate_netlist $name: compile failed (see $out/$name.compile.log)"
    grep -v "sorry" "$out/$name.compile.log" | head -5
    failed=$((failed + 1))
    return
  fi
  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  local verdict
  verdict=$(grep -o "FOURSTATE \(PASS\|FAIL\)" "$out/$name.log" | tail -1)
  grep -E "UNKNOWN|tb_fourstate:|IDCODE|expected" "$out/$name.log" | head -6
  if [ "$verdict" = "FOURSTATE $expect" ]; then
    echo "fourstate_netlist $name: $verdict as expected ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "fourstate_netlist $name: '${verdict:-no verdict}', expected FOURSTATE $expect ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# run 1: the netlists
run netlist PASS "$lane"

# run 2: the tile with broadcast_valid_q's reset pin tied high
bad=$out/bad
mkdir -p "$bad"
python3 - "$lane" "$bad/tdec_lane.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(\\broadcast_valid_q\$\S*\s*\((?:(?!\);).)*?\.RESET_B\()([^()]*)(\))", re.S)
changed, count = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
if count != 1:
    sys.exit("fourstate_netlist: broadcast_valid_q's flop with a RESET_B pin not found in the tile's netlist")
open(sys.argv[2], "w").write(changed)
PY
if [ ! -s "$bad/tdec_lane.v" ]; then
  echo "fourstate_netlist no_reset: no changed tile netlist"
  failed=$((failed + 1))
else
  run no_reset FAIL "$bad/tdec_lane.v"
  if ! grep -q "UNKNOWN lane 0 broadcast_valid_q" "$out/no_reset.log"; then
    echo "fourstate_netlist no_reset: broadcast_valid_q not reported unknown"
    failed=$((failed + 1))
  fi
fi

echo "fourstate_netlist: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
