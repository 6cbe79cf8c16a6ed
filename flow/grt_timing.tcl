define_corners $::env(GRT_CORNER)
foreach lib $::env(GRT_LIBS) {
  read_liberty -corner $::env(GRT_CORNER) $lib
}
read_db $::env(GRT_DATABASE)

# global-route estimate at this corner
set ::env(CORNERS) $::env(GRT_CORNER)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] grt_layer_rc.tcl]
estimate_parasitics -global_routing

# mode as sign-off reads it
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/$::env(GRT_MODE).sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's port delays read clock arrivals, after which the timer keeps its
# reduced nets, so the estimate is made again.
estimate_parasitics -global_routing

set out [open $::env(GRT_OUT) w]
foreach side {max min} {
  puts $out [list worst $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $::env(GRT_WINDOW)] {
    puts $out [list $side [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
  }
}
close $out
