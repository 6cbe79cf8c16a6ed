# Placement, clock tree and repair read both modes at once, so that the scan
# paths get hold repair too. Sign-off reads each mode's own file.
# ORFS reads a copy of this file, so the flow names the folder of the
# constraints in CONSTRAINTS_DIR.
source $::env(CONSTRAINTS_DIR)/func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

# scan shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# clock mux
# clk and scan_clk never run together, since test_mode is static.
set_clock_groups -physically_exclusive -group {clk ctl_clk} -group scan_clk

# scan ports and outputs
# The functional inputs are constant during shift, so only the scan ports get
# a delay against scan_clk.
set test [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$test -max 10.0 -add_delay $test_inputs
set_input_delay {*}$test -min 0.0 -add_delay $test_inputs
set_output_delay {*}$test -max 10.0 -add_delay [all_outputs]
set_output_delay {*}$test -min 0.0 -add_delay [all_outputs]
