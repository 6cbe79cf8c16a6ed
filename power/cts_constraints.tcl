source [file join [file dirname [info script]] ../flow/clock_balance.tcl]
source [file join [file dirname [info script]] clock_prune.tcl]
source [file join [file dirname [info script]] clock_root_delay.tcl]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc

repair_timing_helper
detailed_placement
check_placement -verbose
