# tdec_top, functional mode

# clocks
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name s_axis_aclk -period 58.82 [get_ports s_axis_aclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode is 0 outside the SCAN instruction: the clock multiplexers pass clk
# and s_axis_aclk, and the reset synchronisers act. Test mode is the TAP
# register that drives the net test_mode.
set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
set_case_analysis 0 $test_mode

# Scan enable is 0 outside the SCAN instruction: the TAP's falling-edge register
# that drives the net scan_en is 1 only in Shift-DR while SCAN is the
# instruction, and SCAN sets test_mode, which this mode holds at 0. Every scan
# flop's multiplexer then takes its functional input, and every functional
# clock gate's test enable is 0. Shift mode times the shift and capture paths.
set scan_en [get_pins -of_objects [get_nets scan_en] -filter "direction == output"]
set_case_analysis 0 $scan_en

# boundary
# The chip drives every input, clocks too, through a repeater no stronger than
# sg13g2_buf_4, and 10 fF stands for the chip's wire and load at each output.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# crossings
# The three clocks are asynchronous. Every path between two of them ends in a
# two-flop synchroniser (the FIFO's Gray write pointer, the memory-test request,
# acknowledge and status), or is a FIFO entry that the read side takes only
# after the synchronised pointer shows it written.
# Each crossing keeps a bound of one core period without clock latency, so the
# Gray bits and a FIFO entry arrive within one read clock of each other; hold
# is not checked across them. Clock groups would drop the bounds.
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks s_axis_aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks s_axis_aclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# No path runs from tck to s_axis_aclk in this mode: scan_en is 0 and the
# chain reaches the s_axis_aclk root's flops from clk (sign-off's exceptions
# check found the bound unused on the placed block, CI-like run C7).

# The scan chain runs from the clk root's flops through a lockup latch into the
# s_axis_aclk root's flops. A scan flop's scan-input setup check stays timed
# with scan_en at 0, so that link reads as a clk to s_axis_aclk path (-2.367 ns
# on an ideal clock between unrelated periods, trial int1's placed block). It
# carries nothing in this mode; it keeps the crossings' bound of one core
# period, and hold is not checked across it. It is the only path from clk to
# s_axis_aclk: report_checks finds this one endpoint on int1's placed block.
set_max_delay -ignore_clock_latency 7.299 -from [get_clocks clk] -to [get_clocks s_axis_aclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axis_aclk]

# The scan chain starts at tdi, whose only load on clk and s_axis_aclk is the
# first scan flop's scan input. The scan enable is 0 outside the SCAN
# instruction, so the path carries nothing in this mode, and one core period
# against tdi's 22 ns input delay would only mislead repair. It keeps a bound of
# 30 ns: the input delay and 8 ns. Shift mode times it at tck.
set_max_delay -ignore_clock_latency 30.0 -from [get_ports tdi] -to [get_clocks {clk s_axis_aclk}]

# asynchronous resets
# rst_n asserts at any time and is released through each domain's reset
# synchroniser (two stages on clk, three on s_axis_aclk). With trst_n it also
# resets test mode, scan enable, the test clock enable, the memory-test request
# and the tck side's status synchronisers, whose next state is 0 when it
# rises. trst_n resets the TAP at any time. Each keeps a bound of one period
# of the fastest clock that it reaches, and has no hold check.
set_max_delay -ignore_clock_latency 7.299 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival s_axis_aclk]
set_input_delay {*}$sample -max 24.0 [get_ports s_axis_t*]
set_input_delay {*}$sample -min 0.0 [get_ports s_axis_t*]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 3.3 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# tdo and tdo_en leave on the falling edge of tck, which leaves them 3 ns
# within the 22 ns output delay.
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 22.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 22.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0.0 [get_ports {tdo tdo_en}]
