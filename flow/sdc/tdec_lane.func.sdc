# tdec_lane, functional mode

# core clock
create_clock -name clk -period 7.299 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test mode holds the bank's enables off and is 0 here.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is 0 in functional mode: the top's TAP raises it only in Shift-DR
# under the SCAN instruction, which also sets test_mode. Every scan flop then
# takes its functional input and the clock gate's test enable is 0. Shift mode
# times scan enable and the shift paths. The flow and the timing views read
# tdec_lane.impl.sdc, which frees it again.
set_case_analysis 0 [get_ports scan_en]

# boundary
set data_inputs [get_ports -filter "direction == input && name != clk && name !~ lane_offset*"]

# The top drives every tile input from a register or a repeater no stronger than
# sg13g2_buf_4. The tile's timing views are written without driving cells
# (tdec_views set), since a driver on the clock port would count into every arc.
if { ![info exists ::tdec_views] } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# 0.5 pF stands for the top's net behind each output: the north row's outputs
# run round the sample buffer's top SRAM, and run R20's lane_peak_bin[3]
# carried 0.412 pF (2.631 ns of slew behind sg13g2_buf_1). The flow sizes each
# output's driver for it.
set_load 0.5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets: the top launches every tile input from a register at the
# matched filter or the sequencer, and the tile registers every output, so the
# period is split evenly between the top's wire and the tile's own logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.6 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 3.6 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# lane_offset is tied at the top to each lane's own constant and never
# switches. Its paths through the phasor table keep a loose bound of two core
# periods from the port and have no hold check.
set_input_delay {*}$outside 0.0 [get_ports {lane_offset[*]}]
set_max_delay -ignore_clock_latency 14.598 -from [get_ports {lane_offset[*]}]
set_false_path -hold -from [get_ports {lane_offset[*]}]
