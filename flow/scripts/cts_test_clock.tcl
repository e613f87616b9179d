# The top's clock tree is built with test_mode free (PRE_CTS_TCL), so that the
# balancing of both clocks sees their paths through the clock multiplexers
# (run R1, trials DFT-C4 and DFT-C5: runs/records/dft_timing.rst).
set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
unset_case_analysis $test_mode
utl::info FLW 30 "cts_test_clock: the tree is built with test_mode free"
