#!/bin/bash
# ECO 1 review cases: tb_rv1_dft and tb_rv1_top on the patched copy and on the frozen RTL.
# Usage (from the checkout's root, after eco/apply.sh): tests/cases/eco1_review/run.sh [PATCHED] [OUT]
# Exit status 0 only if every CHECK and the three top cases pass on the patched copy, and the
# frozen RTL fails the cases of RV1-1 (powerup, scan_stop, notrst), so that they are seen to fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
patched=${1:-$root/build/eco1/src}
out=${2:-$root/build/eco1_review}
here=$root/tests/cases/eco1_review
mkdir -p "$out"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS="$CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v $SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $SRAMS/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
RTL=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))")
DFT="rtl/tdec_dft.sv rtl/tdec_tap.sv rtl/tdec_clock_gate.sv rtl/tdec_clock_mux.sv rtl/tdec_reset_sync.sv rtl/tdec_sync.sv"
: > "$out/verdicts"

for tree in eco frozen; do
  if [ $tree = eco ]; then base=$patched; else base=$root; fi
  iverilog -g2012 -DFUNCTIONAL -s tb_rv1_dft -o "$out/dft_$tree.vvp" "$here/tb_rv1_dft.sv" \
    $(for f in $DFT; do echo "$base/$f"; done) $MODELS > "$out/dft_$tree.compile.log" 2>&1 || exit 1
  iverilog -g2012 -DFUNCTIONAL -s tb_rv1_top -o "$out/top_$tree.vvp" "$here/tb_rv1_top.sv" \
    $(for f in $RTL; do echo "$base/$f"; done) $MODELS > "$out/top_$tree.compile.log" 2>&1 || exit 1
  for c in powerup runt update held stale status trst; do
    vvp -n "$out/dft_$tree.vvp" +case=$c > "$out/dft_${tree}_$c.log" 2>&1
    grep RESULT "$out/dft_${tree}_$c.log" | sed "s/^/$tree /"
    grep CHECK "$out/dft_${tree}_$c.log" | sed "s/^CHECK /$tree /" >> "$out/verdicts"
  done
  for c in "idle +stall" "scan_stop +stall" notrst; do
    name=$(echo "$c" | tr -d ' +')
    vvp -n "$out/top_$tree.vvp" +case=$c > "$out/top_${tree}_$name.log" 2>&1
    echo "$tree top $c: $(grep -c '\] report word' "$out/top_${tree}_$name.log") words," \
      "$(grep -o '[0-9][0-9]* unknown$' "$out/top_${tree}_$name.log" | tail -1)"
    grep "after rst_n\|report word\|trst_n never\|expected\|differ" "$out/top_${tree}_$name.log" | sed "s/^/  /"
    verdict=$(grep -o "FOURSTATE \(PASS\|FAIL\)" "$out/top_${tree}_$name.log" | tail -1)
    echo "$tree top_${name%stall} ${verdict#FOURSTATE }" >> "$out/verdicts"
  done
done

echo "verdicts:"
sed "s/^/  /" "$out/verdicts"
status=0
# five CHECK lines and three top cases a tree; a case with no verdict fails
if [ "$(grep -c '^eco .* PASS$' "$out/verdicts")" != 8 ]; then
  echo "eco1_review: the patched copy fails a case, or a case gave no verdict"
  status=1
fi
for c in powerup top_scan_stop top_notrst; do
  if ! grep -q "^frozen $c FAIL$" "$out/verdicts"; then
    echo "eco1_review: the frozen RTL does not fail $c"
    status=1
  fi
done
[ $status = 0 ] && echo "eco1_review: PASS"
exit $status
