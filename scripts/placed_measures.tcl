# Figures of a placed or global-routed block for the floorplan findings
# (doc/design_review.rst): tracking-chain hops, the sample buffer's read
# registers and A_DOUT loads, worst slack. TDEC_GRT set: global-route parasitics.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db $::env(TDEC_ODB)
read_sdc $::env(TDEC_SDC)
source flow/scripts/set_rc.tcl
if { [info exists ::env(TDEC_GRT)] } { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { expr {double($v) / $::dbu} }
proc odb_name {name} { string map {[ \\[ ] \\]} $name }
proc median {values} { set v [lsort -real $values]; lindex $v [expr {[llength $v] / 2}] }
set scene [sta::cmd_scene]
puts "== chain hops"
set h 0
while 1 {
  set from [$block findInst [odb_name "gen_lane\[$h\].u_lane"]]
  set to [$block findInst [odb_name "gen_lane\[[expr {$h + 1}]\].u_lane"]]
  if { $to eq "NULL" } break
  set d {}
  for {set i 0} {[$from findITerm "chain_out\[$i\]"] ne "NULL"} {incr i} {
    lassign [[$from findITerm "chain_out\[$i\]"] getAvgXY] f x0 y0
    lassign [[$to findITerm "chain_in\[$i\]"] getAvgXY] f x1 y1
    lappend d [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  puts [format "hop %d -> %d: pin to pin median %.1f um, %.1f to %.1f um" $h [expr {$h+1}] [median $d] [tcl::mathfunc::min {*}$d] [tcl::mathfunc::max {*}$d]]
  incr h
}
puts "== read registers"
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] || [[$macro getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist" } continue
  set dist {}; set caps {}; set worst ""; set wc 0
  foreach iterm [$macro getITerms] {
    if { ![string match {A_DOUT*} [[$iterm getMTerm] getName]] } continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] f px py
    set far 0
    foreach other [$net getITerms] {
      if { $other eq $iterm } continue
      lassign [$other getAvgXY] f x y
      set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
    }
    lappend dist [um $far]
    set name [string map {\\[ [ \\] ]} [$net getName]]
    set c [expr {[[get_nets $name] capacitance $scene max] * 1e15}]
    lappend caps $c
    if { $c > $wc } { set wc $c; set worst "[$macro getName]/[[$iterm getMTerm] getName]" }
  }
  puts [format "%s: pin to farthest load median %.1f um, worst %.1f um; net cap median %.2f fF, worst %.2f fF (%s)" [$macro getName] [median $dist] [tcl::mathfunc::max {*}$dist] [median $caps] $wc $worst]
}
puts "== timing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
