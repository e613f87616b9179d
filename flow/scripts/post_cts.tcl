# Port budgets follow the built tree: read the constraints again with the tree
# in place, then repair timing and legalise.
set ::clock_tree_built 1
read_sdc $::env(TDEC_SDC)
set_propagated_clock [all_clocks]
source $::env(TDEC_ROOT)/flow/scripts/split_fanout.tcl
estimate_parasitics -placement
repair_timing_helper

# repair_timing can string dozens of rebuffer cells along a side path and then
# give up on it; such chains are taken out again (rebuffer_chains.tcl).
source $::env(TDEC_ROOT)/flow/scripts/rebuffer_chains.tcl
set chained [tdec_rebuffer_chains]
if { [llength $chained] > 0 } {
  utl::info FLW 4 "post_cts: [llength $chained] chained rebuffer cells removed"
  remove_buffers {*}$chained
  estimate_parasitics -placement
  # The removal undid the repair on the paths it touched: on trial RC3's tile
  # (margin 0.2 ns) it took the estimate from +0.195 to -0.132 ns, and a
  # second repair brought +0.201 ns back with 3 buffers (runs/records/rc.rst).
  repair_timing_helper
}

# spare groups join after the tree and its repair
source $::env(TDEC_ROOT)/flow/scripts/spares.tcl

detailed_placement
check_placement -verbose
