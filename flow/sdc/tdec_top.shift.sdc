# tdec_top, scan shift mode: every register is clocked from tck

# test clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test mode is 1 under the SCAN instruction: both clock roots carry tck through
# the test clock gate, and the synchronised resets are held inactive. Scan
# enable stays free, so shift and capture are both timed at 50 ns.
set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
set_case_analysis 1 $test_mode

# boundary, as in functional mode
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# asynchronous resets
# rst_n stays high in scan: low, it ends test mode in any TAP state. With
# trst_n it resets test mode, scan enable, the test clock enable, the
# memory-test request and the tck side's status synchronisers; it also reaches
# both domains' reset synchronisers (two stages on clk, three on s_axis_aclk),
# whose outputs test mode overrides. trst_n resets the TAP at any time. Each
# keeps a bound and has no hold check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 22.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 22.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0.0 [get_ports {tdo tdo_en}]

# In capture the tester drives and strobes both streams against tck, with the
# functional budgets.
set_input_delay {*}$test -max 24.0 [get_ports s_axis_t*]
set_input_delay {*}$test -min 0.0 [get_ports s_axis_t*]
set_input_delay {*}$test -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$test -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$test -max 3.3 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$test -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
