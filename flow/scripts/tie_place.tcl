# Places each tie cell whose loads all lie on one macro just outside that
# macro's halo, in front of its pins (run R4's far ties, run R3c's short: trial
# TIE1, runs/records/r5.rst). Sourced after global placement, with TDEC_HALO set.
# Sourced inside a procedure by the flow: shared variables are global.

proc tie_place {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(TDEC_HALO)]
  set gap [ord::microns_to_dbu 0.5]
  set core [$block getCoreArea]
  set moved 0
  set ties 0
  set worst 0
  foreach inst [$block getInsts] {
    if { ![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] } {
      continue
    }
    incr ties
    set out ""
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] } { set out $term }
    }
    if { $out == "" || [$out getNet] == "NULL" } {
      continue
    }
    set macro ""
    set xs {}
    set ys {}
    set alone 1
    foreach term [[$out getNet] getITerms] {
      if { $term == $out } { continue }
      set load [$term getInst]
      if { ![[$load getMaster] isBlock] || ($macro != "" && $macro != $load) } {
        set alone 0
        break
      }
      set macro $load
      set box [$term getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { !$alone || $macro == "" } {
      continue
    }
    set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
    set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    set box [$macro getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    # the macro's edge nearest the pins
    set sides [list \
      [list [expr { $y - [$box yMin] }] south] [list [expr { [$box yMax] - $y }] north] \
      [list [expr { $x - [$box xMin] }] west] [list [expr { [$box xMax] - $x }] east]]
    set side [lindex [lsort -integer -index 0 $sides] 0 1]
    switch $side {
      south { set tx [expr { $x - $width / 2 }]; set ty [expr { [$box yMin] - $halo - $gap - $height }] }
      north { set tx [expr { $x - $width / 2 }]; set ty [expr { [$box yMax] + $halo + $gap }] }
      west  { set tx [expr { [$box xMin] - $halo - $gap - $width }]; set ty [expr { $y - $height / 2 }] }
      east  { set tx [expr { [$box xMax] + $halo + $gap }]; set ty [expr { $y - $height / 2 }] }
    }
    set tx [expr { max([$core xMin], min([$core xMax] - $width, $tx)) }]
    set ty [expr { max([$core yMin], min([$core yMax] - $height, $ty)) }]
    lassign [$inst getLocation] ox oy
    set distance [expr { abs($ox - $tx) + abs($oy - $ty) }]
    set worst [expr { max($worst, $distance) }]
    $inst setLocation $tx $ty
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 70 "tie_place: $moved of $ties tie cells placed before the macro pins they drive, farthest move [format %.1f [ord::dbu_to_microns $worst]] um"
}
tie_place
