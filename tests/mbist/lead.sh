#!/bin/bash
# Fail flags against done in the block's RTL (tb_mbist_lead.sv around tb_mbist.sv).
#   tests/mbist/lead.sh
# Runs, each a check that must hold: a cell that only the last read of the
# march finds (word 255, read 1,280, stuck at 1) in
#   buffer   sample buffer macro 2 (256x64): fail vector 0x0004
#   cbook    codebook macro (256x64): fail vector 0x0010
#   bank     lane 3's bank in its tile (256x32, on the lane clock): fail vector 0x0100
# Each flag must be up 2 clk cycles before done, and none may rise after it.
# Cells are modelled from the kit's Liberty (cells_from_liberty.py), macros by
# the stuck-cell model of tests/unit/dft on the kit's behavioural core.
# Verilator starts every register at a random value (seed SEED, default 1).
# THREADS (default 2) for the build; logs and builds go to OUT (default build/mbist_lead).
set -uo pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
THREADS=${THREADS:-2}
SEED=${SEED:-1}
OUT=${OUT:-$ROOT/build/mbist_lead}
LIBERTY=${LIBERTY:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
CORE=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DFT=tests/unit/dft
mkdir -p "$OUT"

passed=0
failed=0
for file in "$LIBERTY" "$CORE"; do
  if [ ! -f "$file" ]; then
    echo "mbist-lead missing input $file"
    echo "mbist-lead: 0 passed, 1 failed"
    exit 1
  fi
done

RTL=$(python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))") || {
  echo "mbist-lead: 0 passed, 1 failed"
  exit 1
}
if ! python3 tests/mbist/cells_from_liberty.py "$LIBERTY" "$OUT/cells.v" > "$OUT/cells.log" 2>&1; then
  cat "$OUT/cells.log"
  echo "mbist-lead: 0 passed, 1 failed"
  exit 1
fi

rm -rf "$OUT/obj"
if ! verilator --binary --timing -j "$THREADS" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --top-module tb_mbist_lead -Mdir "$OUT/obj" -o Vtb \
    tests/mbist/tb_mbist_lead.sv tests/mbist/tb_mbist.sv $RTL "$OUT/cells.v" \
    $DFT/sram_stuck_cell.sv $DFT/macro_256x32_stuck.sv $DFT/macro_256x64_stuck.sv "$CORE" > "$OUT/build.log" 2>&1; then
  echo "mbist-lead build failed (see $OUT/build.log)"
  grep -m5 -i "error" "$OUT/build.log"
  echo "mbist-lead: 0 passed, 1 failed"
  exit 1
fi

# last NAME PATH BIT EXPECT: a cell of PATH that only the last read finds
last() {
  local name=$1 path=$2 bit=$3 expect=$4
  "$OUT/obj/Vtb" +verilator+rand+reset+2 "+verilator+seed+$SEED" +run=pass "+stuck_macro=tb_mbist_lead.u_tb.dut.$path" \
    +stuck_address=255 "+stuck_bit=$bit" +stuck_read=1280 "+expect_fail=$expect" > "$OUT/$name.log" 2>&1
  grep -E "FAIL|MISS|sram_stuck_cell:|FIGURE|tb_mbist_lead:" "$OUT/$name.log" | sed "s/^/  $name: /"
  if grep -q "^tb_mbist PASSED" "$OUT/$name.log" && grep -q "^tb_mbist_lead PASSED" "$OUT/$name.log" \
      && [ "$(grep -c '^sram_stuck_cell:' "$OUT/$name.log")" -eq 1 ]; then
    echo "mbist-lead $name: passed"
    passed=$((passed + 1))
  else
    echo "mbist-lead $name: FAILED"
    failed=$((failed + 1))
  fi
}

last buffer 'u_sbuf.gen_mem[2].u_mem.u_macro' 41 0004
last cbook 'u_cbook.u_mem.u_macro' 50 0010
last bank 'gen_lane[3].u_lane.u_bank.u_bank.u_macro' 7 0100

echo "mbist-lead: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
