#!/bin/bash
# ECO 1: the reset bench (tests/unit/reset) on gate-level netlists of the block
# and of the tile, in Verilator, with the bench's own Makefile, runs and listed
# misses.
#   eco/netlist_reset.sh SRC NETLIST_TOP NETLIST_LANE OUT [TARGET]
# SRC is a checkout or the ECO's copy (eco/apply.sh): its tests/unit/reset
# (bench, runs, MISSES) and tests/cases are used, its RTL is not. The block's
# netlist is put under the bench by eco/netlist_wrap.py, which gives the bench
# the internal names it reads; the bench is not changed. Cells are modelled from
# the kit's Liberty (tests/mbist/cells_from_liberty.py, as the memory test on
# the netlists does), the macros by the kit's Verilog (FUNCTIONAL). Every
# register and memory word starts at a random value of the run's seed, as in
# the RTL bench.
# TARGET is the bench's make target: ci (default: every run passes but the
# listed misses, and each listed miss fails) or all (every run must pass).
# Make variables may follow (RUNS="rst-4 rst-5", MISSES=...).
# THREADS (default 2) for the build; the runs take one thread each.
set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: $0 SRC NETLIST_TOP NETLIST_LANE OUT [TARGET [VAR=VALUE ...]]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
src=$(realpath "$1")
top=$(realpath "$2")
lane=$(realpath "$3")
out=$4
shift 4
target=${1:-ci}
[ $# -gt 0 ] && shift
threads=${THREADS:-2}
liberty=${LIBERTY:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
bench=$src/tests/unit/reset
for file in "$top" "$lane" "$liberty" "$bench/tb_reset.sv" "$bench/Makefile" "$src/tests/cases/restart.stim.hex"; do
  [ -f "$file" ] || { echo "netlist_reset: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
out=$(realpath "$out")
started=$SECONDS

# cell models, and the block's netlist under the bench
# (files are replaced only when they change, so that make does not rebuild the model for nothing)
python3 "$root/tests/mbist/cells_from_liberty.py" "$liberty" "$out/cells.v.new" > "$out/cells.log" 2>&1 \
  || { cat "$out/cells.log"; exit 1; }
if cmp -s "$out/cells.v.new" "$out/cells.v"; then rm "$out/cells.v.new"; else mv "$out/cells.v.new" "$out/cells.v"; fi
python3 "$root/eco/netlist_wrap.py" "$top" "$bench/tb_reset.sv" "$out/wrap" \
  --need mbist_busy mbist_done u_dft.request_tck u_dft.request_core u_dft.acknowledge_tck | tee "$out/wrap.log"
echo "netlist_reset: bench $bench"
echo "netlist_reset: netlists $top $lane"

# the bench's Makefile with the netlists in place of the RTL; it rebuilds when a
# file changes, and the model of another netlist pair goes to another OUT
verilator="verilator --binary --timing -j $threads +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique"
status=0
make --no-print-directory -C "$bench" "$target" BUILD="$out" RTL= \
  CELLS="$out/wrap/tdec_top_wrap.sv $out/wrap/tdec_top_netlist.v $lane $out/cells.v" \
  VERILATOR="$verilator" "$@" || status=$?
echo "netlist_reset: $target exit status $status, $((SECONDS - started)) s"
exit $status
