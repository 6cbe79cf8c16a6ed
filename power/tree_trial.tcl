source $::env(TRIAL_BALANCE)
if {$::env(TRIAL_PRUNE)} {
  source [file join [file dirname [info script]] clock_prune.tcl]
}
if {[info exists ::env(CLOCK_ROOT_TARGET)]} {
  source [file join [file dirname [info script]] clock_root_delay.tcl]
}

set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc

# 1: the flow's repair; setup: setup alone, hold left to global route's
# repair in sign-off's one-corner views
if {$::env(TRIAL_REPAIR) == "setup"} {
  repair_timing_helper -setup
} elseif {$::env(TRIAL_REPAIR)} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf_leaf|clkbuf_regs|clkbuf|delaybuf|clock_[a-z]+|hold)} $name kind]} {
    dict incr counts "$kind $master"
  }
}
foreach key [lsort [dict keys $counts]] {
  puts "trial cells: $key [dict get $counts $key]"
}
