foreach lib $::env([string toupper $::env(METAL_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
read_spef $::env(METAL_SPEF)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(METAL_SPEF)

# setup and hold at each pin that the change drives, against the estimate
set in [open $::env(METAL_ENDPOINTS)]
foreach line [split [string trim [read $in]] "\n"] {
  lassign [split $line] name estimate
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "new path: %-40s setup %8.3f  hold %8.3f  hold estimate %+.3f" $name $setup $hold $estimate]
  report_checks -path_delay min -to $pin -format full_clock_expanded -digits 3
}
close $in
