#!/bin/bash
# The CORDIC and tracker benches seen to fail: each is built on a copy of the RTL,
# outside the repository, with one of the block's surviving control mutants
# (sign-off 1.6d's draw, trial M4) or a change of the alias step made by hand, and
# must end as listed.
# Usage: mutants.sh [build folder]; copies and logs go to BUILD/mutants.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/track}/mutants
mkdir -p "$build"
cd "$here"

passed=0
failed=0

# mutant NAME BENCH "PLUSARGS" EXPECT FILE OLD NEW [OLD NEW ...]: each OLD in rtl/FILE
# (found once) becomes NEW; BENCH (tb_cordic or tb_track) must end with EXPECT
# (FAIL or PASS). The first ERROR line is printed.
mutant() {
  local name=$1 bench=$2 plusargs=$3 expect=$4 file=$5
  shift 5
  local dir=$build/$name
  mkdir -p "$dir"
  if ! python3 - "$root/rtl/$file" "$dir/$file" "$@" <<'PY'
import sys
source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit("%s: text found %d times: %r" % (source, text.count(old), old))
    text = text.replace(old, new)
open(target, "w").write(text)
PY
  then
    echo "mutant $name: not applied"
    failed=$((failed + 1))
    return
  fi
  local rtl
  if [ "$bench" = tb_cordic ]; then rtl="tdec_cordic.sv"; else rtl="tdec_track.sv tdec_cordic.sv tdec_trig_rom.sv"; fi
  local files="" each
  for each in $rtl; do
    if [ "$each" = "$file" ]; then files="$files $dir/$each"; else files="$files $root/rtl/$each"; fi
  done
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module "$bench" -Mdir "$dir/obj" \
      -o "$bench" "$bench.sv" $files > "$dir/compile.log" 2>&1; then
    echo "mutant $name: compile failed (see $dir/compile.log)"
    failed=$((failed + 1))
    return
  fi
  # shellcheck disable=SC2086
  "$dir/obj/$bench" $plusargs > "$dir/run.log" 2>&1
  local last first
  last=$(grep -v "^- " "$dir/run.log" | tail -n 1)
  first=$(grep -m1 "ERROR" "$dir/run.log" | cut -c1-160)
  if [ "$last" = "BENCH $expect" ]; then
    echo "mutant $name: $bench $plusargs ends BENCH $expect as expected. ${first:-no ERROR line}"
    passed=$((passed + 1))
  else
    echo "mutant $name: $bench $plusargs ends '$last', expected BENCH $expect. ${first:-no ERROR line}"
    failed=$((failed + 1))
  fi
}

cases="+vectors=$root/tests/cases/track/track.hex +cases=$(cut -d' ' -f1 "$root/tests/cases/track/counts.txt")"

# rtl/tdec_cordic.sv:61, start stuck at 0 as the condition of 'if (start)' in the
# logic of done: done follows the busy branch even in the cycle of a start
mutant cordic_61_start_at_last_step tb_cordic "+seed=1" FAIL tdec_cordic.sv \
  "      if (start) begin
        busy   <= 1'b1;" \
  "      if (start) begin
        if (busy && (step == 4'd13)) begin
          done <= 1'b1;
        end
        busy   <= 1'b1;"

# rtl/tdec_cordic.sv:52, busy never reset: a plain flop with the same next value
mutant cordic_52_busy_not_reset tb_cordic "+seed=1" FAIL tdec_cordic.sv \
  "    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;" \
  "    if (!rst_n) begin
      done   <= 1'b0;" \
  "      if (start) begin
        busy   <= 1'b1;
        step   <= 4'd0;" \
  "      if (start) begin
        step   <= 4'd0;" \
  "        if (step == 4'd13) begin
          busy <= 1'b0;
          done <= 1'b1;" \
  "        if (step == 4'd13) begin
          done <= 1'b1;" \
  "  // rotation" \
  "  always_ff @(posedge clk) begin
    if (start) begin
      busy <= 1'b1;
    end else if (busy && (step == 4'd13)) begin
      busy <= 1'b0;
    end
  end

  // rotation"

# rtl/tdec_track.sv:140, 'sums_taken != 5'd16' stuck at 1 in take_sums: a 17th
# broadcast is taken. The cases alone pass (16 broadcasts, as the block gives);
# with +extra the bench fails.
mutant track_140_17th_broadcast tb_track "$cases +extra" FAIL tdec_track.sv \
  "assign take_sums  = active && bc_valid && (sums_taken != 5'd16);" \
  "assign take_sums  = active && bc_valid && 1'b1;"
mutant track_140_17th_broadcast_cases_alone tb_track "$cases" PASS tdec_track.sv \
  "assign take_sums  = active && bc_valid && (sums_taken != 5'd16);" \
  "assign take_sums  = active && bc_valid && 1'b1;"

# the alias step's second job turns C3, the product of segments 2 and 3, instead of C8
mutant track_alias_turns_c3 tb_track "$cases" FAIL tdec_track.sv \
  "28'(coarse_re - short_re) : 28'(half_re);" \
  "28'(coarse_re - short_re) : 28'(short_re);" \
  "28'(coarse_im - short_im) : 28'(half_im);" \
  "28'(coarse_im - short_im) : 28'(short_im);"

# the sample step is theta_8 itself, not wrap(theta_8) >>> 3
mutant track_alias_step_unscaled tb_track "$cases" FAIL tdec_track.sv \
  "assign sample_step     = {{3{cordic_angle[15]}}, cordic_angle[15:3]};" \
  "assign sample_step     = cordic_angle;"

# V' taken as S >>> 3, the whole segment, not (S - U) >>> 3
mutant track_alias_last_whole tb_track "$cases" FAIL tdec_track.sv \
  "        last_re[j]  <= rest_re[10:3];" \
  "        last_re[j]  <= bc_sum[26*j+3 +: 8];" \
  "        last_im[j]  <= rest_im[10:3];" \
  "        last_im[j]  <= bc_sum[26*j+16 +: 8];"

# the guard left out: a miss of more than 768 no longer stops the step
mutant track_alias_no_guard tb_track "$cases" FAIL tdec_track.sv \
  "(turns_now != 4'd0) && (miss_size <= ALIAS_GUARD) && residual_ok_q;" \
  "(turns_now != 4'd0) && residual_ok_q;"

echo "mutants: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
