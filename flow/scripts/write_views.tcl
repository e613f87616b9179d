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
exec python3 [file join [file dirname [info script]] view_tables.py] $::env(TDEC_VIEW) {*}$parts >@ stdout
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
