foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DATABASE)
read_spef $::env(ECO_SPEF)

# mode as sign-off reads it
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/$::env(ECO_MODE).sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's port delays read clock arrivals, after which the timer keeps its
# reduced nets, so the parasitics are read again.
read_spef $::env(ECO_SPEF)

set out [open $::env(ECO_OUT) w]
foreach side {max min} {
  puts $out [list worst $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}

# electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file rootname $::env(ECO_OUT)].rpt
puts $out [list slew [sta::max_slew_violation_count] \
  [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit]]
puts $out [list capacitance [sta::max_capacitance_violation_count] \
  [expr {([sta::max_capacitance_check_limit] - [sta::max_capacitance_check_slack]) * 1e3}] \
  [expr {[sta::max_capacitance_check_limit] * 1e3}]]
puts $out [list fanout [sta::max_fanout_violation_count] \
  [expr {round([sta::max_fanout_check_limit] - [sta::max_fanout_check_slack])}] \
  [expr {round([sta::max_fanout_check_limit])}]]

# endpoints within the window, one line each
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $::env(ECO_WINDOW)] {
    puts $out [list $side [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
}
close $out
