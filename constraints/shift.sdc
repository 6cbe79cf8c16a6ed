source /opt/signoff/sdc.tcl

# scan shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# The clock mux selects scan_clk and the reset synchronizers are bypassed.
# scan_en stays free, so that its paths to the scan flops and clock gates are
# timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# every port from the tester
set test [at_mean_arrival scan_clk]
set test_inputs [all_inputs -no_clocks]
set_input_delay {*}$test -max 10.0 $test_inputs
set_input_delay {*}$test -min 0.0 $test_inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
