# Delays the sample root in test mode (POST_CTS_TCL at the top, test_mode at 1)
# until its mean arrival is within TDEC_TAP_TOLERANCE ns of the core root's at
# the slow corner (trial DFT-C5: 1.6 ns early; runs/records/dft_timing.rst).
proc ::tdec_root_sinks {mux} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[[$block findInst $mux] findITerm X] getNet]]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(s?dfr|dllr)} $master] } {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif { [regexp {^sg13g2_(buf|inv|s?lgcp|dlygate)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc ::tdec_mean_arrival {names} {
  set sum 0.0
  set count 0
  foreach name $names {
    set value [get_property [get_pins $name] arrival_max_rise]
    if { [string is double -strict $value] } {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 41 "sample_tap: no clock arrival at the registers"
  }
  return [expr {$sum / $count}]
}

set sample_sinks [::tdec_root_sinks u_dft.u_sample_clock_mux.u_cell]
set core_all [::tdec_root_sinks u_dft.u_core_clock_mux.u_cell]
# every tenth of the core root's registers is enough for its mean
set core_sinks [lmap {a b c d e f g h i j} $core_all {set a}]
set mux [[ord::get_db_block] findInst u_dft.u_sample_clock_mux.u_cell]
lassign [[$mux findITerm A1] getAvgXY] found mx my
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tolerance $::env(TDEC_TAP_TOLERANCE)
set added 0
while { 1 } {
  estimate_parasitics -placement
  set gap [expr {[::tdec_mean_arrival $core_sinks] - [::tdec_mean_arrival $sample_sinks]}]
  if { $gap <= $tolerance || $added >= 40 } {
    break
  }
  set cell [expr {$gap > 1.0 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set net [[$mux findITerm A1] getNet]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [get_pins u_dft.u_sample_clock_mux.u_cell/A1] \
    -location [list [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]] -buffer_name sample_tap_${added}_ -net_name sample_tap_${added}_net
  # supplies first: global_connect skips a cell once it is kept (ODB-0383)
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sample_tap_${added}_* [$inst getName]] } {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  incr added
}
utl::info FLW 40 "sample_tap: $added buffers ahead of the sample root's test input; core root minus sample root [format %.3f $gap] ns ([llength $sample_sinks] and [llength $core_all] registers)"
