#!/bin/bash
# Reset review cases: tb_rv1_dft and tb_rv1_top on the checkout's RTL.
# Usage (from the checkout's root): tests/cases/reset_review/run.sh [OUT]
# Exit status 0 only if every CHECK and the three top cases pass. Release 1.3's
# RTL, before the reset fix, failed the cases powerup, scan_stop and notrst
# (design review RV1-1), so each of them is seen to fail on a faulty design.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/reset_review}
here=$root/tests/cases/reset_review
mkdir -p "$out"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS="$CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v $SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $SRAMS/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
RTL=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))")
DFT="rtl/tdec_dft.sv rtl/tdec_tap.sv rtl/tdec_clock_gate.sv rtl/tdec_clock_mux.sv rtl/tdec_reset_sync.sv rtl/tdec_sync.sv"
: > "$out/verdicts"

iverilog -g2012 -DFUNCTIONAL -s tb_rv1_dft -o "$out/dft.vvp" "$here/tb_rv1_dft.sv" \
  $(for f in $DFT; do echo "$root/$f"; done) $MODELS > "$out/dft.compile.log" 2>&1 || { cat "$out/dft.compile.log"; exit 1; }
iverilog -g2012 -DFUNCTIONAL -s tb_rv1_top -o "$out/top.vvp" "$here/tb_rv1_top.sv" \
  $(for f in $RTL; do echo "$root/$f"; done) $MODELS > "$out/top.compile.log" 2>&1 || { cat "$out/top.compile.log"; exit 1; }
for c in powerup runt update held stale status trst; do
  vvp -n "$out/dft.vvp" +case=$c > "$out/dft_$c.log" 2>&1
  grep RESULT "$out/dft_$c.log"
  grep CHECK "$out/dft_$c.log" | sed "s/^CHECK //" >> "$out/verdicts"
done
for c in "idle +stall" "scan_stop +stall" notrst; do
  name=$(echo "$c" | tr -d ' +')
  vvp -n "$out/top.vvp" +case=$c > "$out/top_$name.log" 2>&1
  echo "top $c: $(grep -c '\] report word' "$out/top_$name.log") words," \
    "$(grep -o '[0-9][0-9]* unknown$' "$out/top_$name.log" | tail -1)"
  grep "after rst_n\|report word\|trst_n never\|expected\|differ" "$out/top_$name.log" | sed "s/^/  /"
  verdict=$(grep -o "FOURSTATE \(PASS\|FAIL\)" "$out/top_$name.log" | tail -1)
  echo "top_${name%stall} ${verdict#FOURSTATE }" >> "$out/verdicts"
done

echo "verdicts:"
sed "s/^/  /" "$out/verdicts"
# five CHECK lines and three top cases; a case with no verdict fails
if [ "$(grep -c ' PASS$' "$out/verdicts")" != 8 ] || [ "$(wc -l < "$out/verdicts")" != 8 ]; then
  echo "reset_review: a case fails or gave no verdict"
  exit 1
fi
echo "reset_review: PASS"
