# Placement, clock tree and repair read both modes at once, so that the scan
# paths get hold repair too. Sign-off reads each mode's own file.
# ORFS reads a copy of this file, so the flow names the folder of the
# constraints in CONSTRAINTS_DIR.
source $::env(CONSTRAINTS_DIR)/func.sdc
source $::env(CONSTRAINTS_DIR)/shift.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

# clock mux
# clk and scan_clk never run together, since test_mode is static.
set_clock_groups -physically_exclusive -group {clk ctl_clk} -group scan_clk
