# The top after its tree (POST_CTS_TCL): hold repair in test mode (test_mode
# at 1), then the functional repair of post_cts.tcl. Port hold is left to
# post_cts.tcl: the port delays here still count from an ideal clock edge.
source $::env(TDEC_ROOT)/flow/scripts/clock_reach.tcl
source $::env(TDEC_ROOT)/flow/scripts/clock_root_split.tcl
set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
# repair_design leaves constant nets alone, so test_mode and scan enable are
# freed for it (runs R4 and R6; trials TM1, SE1 in runs/records/r5.rst, r6.rst).
set scan_en [get_pins -of_objects [get_nets scan_en] -filter "direction == output"]
unset_case_analysis $test_mode
unset_case_analysis $scan_en
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 1 $test_mode
set_case_analysis 0 $scan_en
set_propagated_clock [all_clocks]
source $::env(TDEC_ROOT)/flow/scripts/sample_tap.tcl
estimate_parasitics -placement
utl::info FLW 31 "post_cts_top: hold repair with test_mode at 1"
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]
source $::env(TDEC_ROOT)/flow/scripts/post_cts.tcl
# The second repair of post_cts.tcl strings chains again. In run R9 it left 40
# chained rebuffer cells in the block, 23 of them in series on the CORDIC's
# path from u_track.u_cordic.y_step[0] into u_track.cordic_magnitude[9]: 2.7 ns
# of buffers with 4 to 7 fF each, which the ECO cannot take out of a routed
# block (GRT-0703, trial E7); sign-off's extraction read -0.255 ns there
# before the ECO's fourth round, and no round mended it. They come out again
# here, and the repair that follows sizes, swaps, clones and splits but does
# not buffer. The repair at global route does not buffer either (Makefile).
set chained [tdec_rebuffer_chains]
if { [llength $chained] > 0 } {
  utl::info FLW 6 "post_cts_top: [llength $chained] chained rebuffer cells of the second repair removed"
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -sequence unbuffer,sizedown,sizeup,swap,clone,split
  detailed_placement
  check_placement -verbose
}
utl::info FLW 7 "post_cts_top: [llength [tdec_rebuffer_chains]] chained rebuffer cells left"
