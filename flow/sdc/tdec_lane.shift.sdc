# tdec_lane, scan shift mode: the top's test clock reaches the tile's clk port

# test clock
create_clock -name tck -period 50 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test mode is 1 while the scan chains shift.
set_case_analysis 1 [get_ports test_mode]

# boundary, as in functional mode
set data_inputs [get_ports -filter "direction == input && name != clk && name !~ lane_offset*"]
if { ![info exists ::tdec_views] } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets: scan enable leaves the TAP on the falling edge of tck, half a
# period ahead of the tile's capture edge, and crosses the top to reach it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 30.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# lane_offset is tied at the top to each lane's own constant and never
# switches. Its paths through the phasor table keep a loose bound of two core
# periods from the port and have no hold check.
set_input_delay {*}$outside 0.0 [get_ports {lane_offset[*]}]
set_max_delay -ignore_clock_latency 14.598 -from [get_ports {lane_offset[*]}]
set_false_path -hold -from [get_ports {lane_offset[*]}]
