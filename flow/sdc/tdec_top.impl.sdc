# tdec_top, implementation constraints: the functional mode with scan enable
# free. The block's ECO reads this file; sign-off and the hand-off read
# tdec_top.func.sdc, which holds scan enable at 0. Held at 0, scan enable's net
# is a constant to the repair, which then leaves it as placement and the tree
# stage left it: in run R3b one register drove 709 fanout buffers (7.1 pF,
# 57 ns of slew at the slow corner in shift mode). Free, it is a net of the tck
# register scan_en$_DFF_NN0_ to every scan flop and clock gate, bounded as a
# crossing into the core and sample roots, and the repair buffers it.
if { [info exists ::env(TDEC_ROOT)] } {
  set tdec_sdc_dir $::env(TDEC_ROOT)/flow/sdc
} else {
  set tdec_sdc_dir [file dirname [info script]]
}
source $tdec_sdc_dir/tdec_top.func.sdc

unset_case_analysis $scan_en
# Free, scan enable reaches the s_axis_aclk root's scan flops from tck, a path
# that the functional mode does not have: it takes the crossings' bound of one
# core period, without a hold check, as tck into clk does.
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks tck] -to [get_clocks s_axis_aclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks s_axis_aclk]
