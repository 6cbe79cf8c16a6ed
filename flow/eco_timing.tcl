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
# The timer's violation counts pass a pin that is over by less than its
# rounding (u_rl A_DOUT[3] at 64.76 fF against 64 in the closing run), which
# sign-off fails, so a negative worst slack counts as one miss at least.
proc eco_count {count slack} {
  return [expr {$slack < 0 ? max($count, 1) : $count}]
}
puts $out [list slew [eco_count [sta::max_slew_violation_count] [sta::max_slew_check_slack]] \
  [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit]]
puts $out [list capacitance [eco_count [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack]] \
  [expr {([sta::max_capacitance_check_limit] - [sta::max_capacitance_check_slack]) * 1e3}] \
  [expr {[sta::max_capacitance_check_limit] * 1e3}]]
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) == 1} {
  # Sign-off counts antenna diodes as capacitance and not as fanout. The flow's
  # Liberty copy gives the diode no fanout load (flow/diode_liberty.py); this
  # figure counts loads from the database as sign-off does, whatever Liberty
  # the timer has read.
  set limit [expr {round([sta::max_fanout_check_limit])}]
  set count 0
  set most 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        incr loads
      }
    }
    set most [expr {max($most, $loads)}]
    if {$loads > $limit} {
      incr count
    }
  }
  puts $out [list fanout $count $most $limit]
} else {
  puts $out [list fanout [sta::max_fanout_violation_count] \
    [expr {round([sta::max_fanout_check_limit] - [sta::max_fanout_check_slack])}] \
    [expr {round([sta::max_fanout_check_limit])}]]
}

# endpoints within the window, one line each
foreach {side window} [list max $::env(ECO_SETUP_WINDOW) min $::env(ECO_WINDOW)] {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $window] {
    puts $out [list $side [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
}

# added delay of each hold cell: its load's arrival against its input's
foreach inst [get_cells -quiet {hold* eco_hold_*}] {
  set name [get_full_name $inst]
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/X]
  if {$input == "" || $output == ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set early {}
  set late {}
  foreach edge {rise fall} {
    set load_early [get_property $loads arrival_min_$edge]
    set input_early [get_property $input arrival_min_$edge]
    set load_late [get_property $loads arrival_max_$edge]
    set input_late [get_property $input arrival_max_$edge]
    if {[string is double -strict $load_early] && [string is double -strict $input_early]
        && abs($load_early) < 1e6 && abs($input_early) < 1e6} {
      lappend early [expr {$load_early - $input_early}]
      lappend late [expr {$load_late - $input_late}]
    }
  }
  if {$early != {}} {
    puts $out [list delay [get_property $inst ref_name] $name [tcl::mathfunc::min {*}$early] \
      [tcl::mathfunc::max {*}$late]]
  }
}

# register clock arrivals and subtree means, as the clock-tree report reads them
if {[info exists ::env(ECO_CLOCK)]} {
  source [file join [file dirname [info script]] eco_clock_figures.tcl]
  foreach {name arrival} [eco_flop_arrivals] {
    puts $out [list flop $name $arrival]
  }
  foreach {name figures} [eco_subtree_means] {
    puts $out [list subtree $name {*}$figures]
  }
}
close $out
