# Timing view of the tile at one corner, and its abstract, from a placed or
# routed database. One corner to a session: with several loaded, the fast view
# would get the slow clock-to-output. The SDC is read without driving cells.
set ::tdec_views 1
set ::clock_tree_built $::env(TDEC_TREE_BUILT)
foreach lib $::env(TDEC_LIBS) {
  read_liberty $lib
}
read_db $::env(TDEC_ODB)
read_sdc $::env(TDEC_SDC)
# routed: the extracted parasitics; placed: an estimate
if { [info exists ::env(TDEC_SPEF)] } {
  read_spef $::env(TDEC_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# With the tree built the clock is propagated; the top's tree allows for the view's latency.
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The top drives the data inputs with edges of a few picoseconds to a few
# nanoseconds (run R1: median 0.63 ns, 90% under 1.69 ns at the slow corner)
# and the clock port with 0.08 to 0.36 ns, and the tile's input buffers and its
# first clock buffer slow down with them. write_timing_model takes each check
# and each clock-to-output delay at one transition, so the view is written on
# a grid of data and clock transitions, and flow/scripts/view_tables.py makes
# the checks tables over both and the delays tables over the clock's.
set data_inputs [get_ports -filter "direction == input && name != clk"]
set data_slews [expr {[info exists ::env(TDEC_VIEW_SLEWS)] ? $::env(TDEC_VIEW_SLEWS) : {0.005 0.05 0.15 0.4 0.8 1.6 3.2}}]
set clock_slews [expr {[info exists ::env(TDEC_VIEW_CLOCK_SLEWS)] ? $::env(TDEC_VIEW_CLOCK_SLEWS) : {0.005 0.1 0.25 0.5}}]
set library [string map {. _} [file rootname [file tail $::env(TDEC_VIEW)]]]
set parts {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    set part $::env(TDEC_VIEW).$data_slew,$clock_slew
    write_timing_model -library_name $library -cell_name tdec_lane $part
    lappend parts $data_slew,$clock_slew:$part
  }
}
# write_timing_model leaves out the SDC's on-chip derates, with which sign-off
# and flat timing time the tile's own cells and wires: run R26's slow view gave
# bist_data a setup check of 0.291 ns and a hold check of 0.540 ns, the nominal
# figures, where the derated tile needs 0.474 and 0.693 ns, and the block's own
# derates reach no check inside a view. At every point of the grid, each input's
# slack from an edge at the clk port (no budget, no clock uncertainty taken out)
# is read derated and nominal, and view_tables.py raises that pin's checks by
# the difference.
set_input_delay -clock clk 0.0 $data_inputs
set slacks [dict create]
foreach state {derated nominal} {
  if { $state eq "nominal" } {
    unset_timing_derate
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_inputs
      foreach port $data_inputs {
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          dict set slacks $state $data_slew,$clock_slew [get_full_name $port] $property [get_property $port $property]
        }
      }
    }
  }
}
set derates $::env(TDEC_VIEW).derates
set stream [open $derates w]
dict for {grid by_port} [dict get $slacks derated] {
  dict for {name by_property} $by_port {
    dict for {property derated} $by_property {
      set nominal [dict get $slacks nominal $grid $name $property]
      # an unconstrained edge reads INF, which Tcl takes for a number
      if { [string is double -strict $derated] && [string is double -strict $nominal]
           && abs($derated) < 1e6 && abs($nominal) < 1e6 } {
        puts $stream [format "%s %s %s %.5f" $grid $name $property [expr {$nominal - $derated}]]
      }
    }
  }
}
close $stream
exec python3 [file join [file dirname [info script]] view_tables.py] --derates $derates $::env(TDEC_VIEW) {*}$parts >@ stdout
file delete $derates
foreach part $parts {
  file delete [lindex [split $part :] 1]
}
if { [info exists ::env(TDEC_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(TDEC_LEF)
  # each signal pin's loads and drivers inside the tile, for the antenna
  # values that flow/scripts/lef_antenna.py adds to the abstract
  source [file join [file dirname [info script]] pin_loads.tcl]
  tdec_write_pin_loads $::env(TDEC_LEF).pins
}
