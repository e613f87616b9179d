# The top after its tree (POST_CTS_TCL): clock reach (clock_reach.tcl), the
# sample root's tap on the test clock (sample_tap.tcl), hold in test mode,
# then the functional repair of post_cts.tcl.
#
# The tree was built with test_mode free (cts_test_clock.tcl). Here it is set
# to 1: tck clocks the TAP's registers directly and every other register
# through the test clock gate and a clock multiplexer, as in shift. Where the
# TAP meets the core (the memory test's request and status) and the sample
# root meets the core root (the FIFO's pointer and words), shift mode times
# hold across trees that the builder balanced only roughly, and hold is
# repaired here in that state, with both corners loaded. In functional mode
# these paths are crossings with a bound of one core period, which the buffers
# leave met. post_cts.tcl then reads the functional constraints (test_mode at
# 0) and repairs setup and hold.
#
# The session's port delays are still those of the placed database, counted
# from an ideal clock edge while the registers now see the tree's latency, so
# the ports' own hold checks are left out of this pass; post_cts.tcl repairs
# them against the functional budgets, and shift mode's port budgets are the
# same at their minimum (0 ns).
source $::env(TDEC_ROOT)/flow/scripts/clock_reach.tcl
source $::env(TDEC_ROOT)/flow/scripts/clock_root_split.tcl
set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
# Both modes hold test_mode by case analysis, and repair_design leaves a
# constant net alone: in run R4 the TAP register's output crossed the die
# unbuffered to both clock multiplexers and two tiles (4.9 ns slew at
# sign-off, against 2.5 ns), and nets behind it broke the 300 fF limit. Sign-off
# checks slew and load on every net, so the repair sees test_mode free.
# Scan enable is held at 0 in the functional constraints for the same reason
# and stayed unbuffered to the ECO: in run R6 its register drove 713 pins
# (726 slew faults), and the ECO's 211 buffers made it reroute the block.
# Freed here as well, the repair buffered it with 129 cells and left no slew
# or capacitance fault (trial SE1 on R6's tree database).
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
