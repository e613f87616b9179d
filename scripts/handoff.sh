#!/usr/bin/env bash
# Views for chip integration from both levels' final databases (make handoff)
set -euo pipefail

BUILD=${BUILD:-build}
CORES=${CORES:-1}
OUT=${OUT:-$BUILD/handoff}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib
SRAM_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
BANK=RM_IHPSG13_1P_256x32_c2_bm_bist
WIDE=RM_IHPSG13_1P_256x64_c2_bm_bist
SESSION="openroad -exit -no_init -threads $CORES scripts/handoff.tcl"
LEVELS=${LEVELS:-tdec_lane tdec_top}
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)

# corner: kit Liberty suffix, SRAM Liberty suffix, extraction
declare -A STD=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A SRAM=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

step() {
  local log=$1
  shift
  local start=$SECONDS
  if ! "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "handoff: failed, see $log"
    exit 1
  fi
  echo "  $(basename "$log" .log): $((SECONDS - start)) s"
}

libs() {
  local level=$1 corner=$2
  local list="$KIT_LIB/sg13g2_stdcell_${STD[$corner]}.lib"
  if [ "$level" = tdec_lane ]; then
    list+=" $SRAM_LIB/${BANK}_${SRAM[$corner]}.lib"
  else
    list+=" $SRAM_LIB/${WIDE}_${SRAM[$corner]}.lib $OUT/tdec_lane/tdec_lane.$corner.lib"
  fi
  echo "$list"
}

# The tile comes first: the block's timing views read the tile's.
for level in $LEVELS; do
  dir=$OUT/$level
  logs=$dir/logs
  odb=$BUILD/$level/final.odb
  gds=$BUILD/$level/final.gds
  config=signoff/$level.toml
  database=$level/final.odb
  # the configurations name the stage's database by a variable
  stage=(-D stage=final)
  for file in "$odb" "$gds" "$config"; do
    [ -f "$file" ] || { echo "handoff: $file is missing"; exit 1; }
  done
  rm -rf "$dir"
  mkdir -p "$logs"
  echo "$level: $odb"

  # extraction at every corner, as sign-off times the level
  step "$logs/extraction.log" signoff run "$config" --only parasitics "${stage[@]}" \
    --out "$dir/extraction" -j "$CORES"
  spef=$dir/extraction/parasitics
  cp "$spef/${STD[slow]}.spef" "$dir/$level.slow.spef"
  cp "$spef/${STD[fast]}.spef" "$dir/$level.fast.spef"

  # stand-alone SDC of each mode
  for mode in func shift; do
    step "$logs/sdc_$mode.log" env TDEC_STEP=sdc TDEC_ODB="$odb" TDEC_SDC="flow/sdc/$level.$mode.sdc" \
      TDEC_OUT="$dir/$level.$mode.sdc" TDEC_ORIGIN="flow/sdc/$level.$mode.sdc (commit $commit)" \
      TDEC_DATABASE="$database${RUN:+ of run $RUN}" \
      TDEC_SLOW_LIBS="$(libs $level slow)" TDEC_FAST_LIBS="$(libs $level fast)" \
      TDEC_SLOW_SPEF="$spef/${STD[slow]}.spef" TDEC_FAST_SPEF="$spef/${STD[fast]}.spef" $SESSION
  done

  # timing model, one corner a session
  for corner in slow typical fast; do
    step "$logs/liberty_$corner.log" env TDEC_STEP=liberty TDEC_ODB="$odb" TDEC_SDC="$dir/$level.func.sdc" \
      TDEC_LIBS="$(libs $level $corner)" TDEC_SPEF="$spef/${STD[$corner]}.spef" \
      TDEC_LIBRARY="${level}_$corner" TDEC_CELL=$level TDEC_OUT="$dir/$level.$corner.lib" $SESSION
  done

  # abstract, netlists and the filled GDS
  step "$logs/physical.log" env TDEC_STEP=physical TDEC_ODB="$odb" TDEC_CELL=$level TDEC_OUT="$dir" $SESSION
  # antenna areas on the abstract's inputs: the gates and diodes behind each
  # (the block's loads include the tile, whose hand-off abstract has its own)
  cell_lefs="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$BANK.lef"
  [ "$level" = tdec_top ] && cell_lefs+=" $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$WIDE.lef $OUT/tdec_lane/tdec_lane.lef"
  step "$logs/antenna_areas.log" python3 flow/scripts/lef_antenna.py "$dir/$level.lef" "$dir/$level.lef.pins" $cell_lefs
  mv "$dir/$level.lef.pins" "$logs/$level.pins"
  cp "$gds" "$dir/$level.gds"
done

# Each SDC must read cleanly in plain OpenSTA with the hand-off netlist and Liberty.
for level in $LEVELS; do
  dir=$OUT/$level
  for mode in func shift; do
    step "$dir/logs/sta_$mode.log" scripts/handoff_sdc_check.sh $level "$dir/$level.v" "$dir/$level.$mode.sdc" \
      "$dir/$level.slow.spef" "$dir/logs/sta_read_$mode.log" $(libs $level slow)
  done
done

for level in $LEVELS; do ls -l "$OUT/$level"; done
echo "handoff: views of both levels in $OUT"
