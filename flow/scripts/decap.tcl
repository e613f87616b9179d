# Decap in each row's free sites before detailed routing, at TDEC_DECAP_SHARE
# of the standard-cell area; placed by the filler it breaks Metal1 spacing.
# Not insert_decap: on R1's block it put cells over placed logic (runs/records/pwr.rst).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set share [expr { [info exists ::env(TDEC_DECAP_SHARE)] ? $::env(TDEC_DECAP_SHARE) : 0.05 }]

# standard-cell area, taps, fill and decap apart
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
}
set target [expr { $share * $cell_area }]

# widest first
set decaps {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 32 "decap: no master $name"
  }
  lappend decaps $master
}
set narrowest [[lindex $decaps end] getWidth]

# occupied intervals of each row, keyed by the row's lower edge
array unset taken
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax] [$box yMax]]
}
# a macro or a tall cell covers every row it overlaps
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set tall {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getHeight] > [[[lindex $rows 0] getSite] getHeight] } {
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A hard placement blockage covers every row it overlaps too: the detailed
# placer's check counts a cell on blocked sites as out of its row (DPL-0033,
# run R3b: 420 decap cells in the channel over the codebook at the band's
# top). Soft blockages stay open to decap.
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free runs of every row, on its site grid
set runs {}
set free_area 0.0
foreach row $rows {
  set rbox [$row getBBox]
  set y [$rbox yMin]
  set y1 [$rbox yMax]
  set x0 [$rbox xMin]
  set x1 [$rbox xMax]
  set site [$row getSpacing]
  set busy {}
  if { [info exists taken($y)] } {
    foreach interval $taken($y) {
      lappend busy [lrange $interval 0 1]
    }
  }
  foreach box $tall {
    lassign $box bx0 by0 bx1 by1
    if { $by0 < $y1 && $by1 > $y } {
      lappend busy [list $bx0 $bx1]
    }
  }
  set at $x0
  foreach interval [lsort -integer -index 0 $busy] {
    lassign $interval a b
    if { $b <= $at } {
      continue
    }
    # an instance beyond the row's end (another row at this height) ends it
    set a [expr { min($a, $x1) }]
    if { $a > $at } {
      # free from at to a, snapped inwards to the row's sites
      set start [expr { $x0 + (($at - $x0 + $site - 1) / $site) * $site }]
      set end [expr { $x0 + (($a - $x0) / $site) * $site }]
      if { $end - $start >= $narrowest } {
        lappend runs [list $row $start $end]
        set free_area [expr { $free_area + ($end - $start) * double($y1 - $y) / $dbu / $dbu }]
      }
    }
    set at [expr { max($at, $b) }]
    if { $at >= $x1 } {
      break
    }
  }
  if { $at < $x1 } {
    set start [expr { $x0 + (($at - $x0 + $site - 1) / $site) * $site }]
    set end $x1
    if { $end - $start >= $narrowest } {
      lappend runs [list $row $start $end]
      set free_area [expr { $free_area + ($end - $start) * double($y1 - $y) / $dbu / $dbu }]
    }
  }
}
if { $free_area <= 0.0 } {
  utl::error FLW 33 "decap: no free sites"
}
set fraction [expr { min(1.0, $target / $free_area) }]

# each run gets its share of the target, the remainder carried on
set carry 0.0
set count 0
set decap_area 0.0
foreach run $runs {
  lassign $run row start end
  set rbox [$row getBBox]
  set height [expr { [$rbox yMax] - [$rbox yMin] }]
  set want [expr { $carry + ($end - $start) * double($height) / $dbu / $dbu * $fraction }]
  set x $start
  foreach master $decaps {
    set width [$master getWidth]
    set area [expr { $width * double($height) / $dbu / $dbu }]
    while { $want >= $area && $x + $width <= $end && $decap_area < $target } {
      set inst [odb::dbInst_create $block $master DECAP_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$rbox yMin]
      $inst setPlacementStatus PLACED
      set x [expr { $x + $width }]
      set want [expr { $want - $area }]
      set decap_area [expr { $decap_area + $area }]
      incr count
    }
  }
  set carry $want
}
global_connect

utl::info FLW 30 [format "decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells, in %.0f um2 of free sites" \
  $count $decap_area [expr { 100.0 * $decap_area / $cell_area }] $cell_area $free_area]
# every decap must stand legally: check_placement stops the stage otherwise
check_placement
