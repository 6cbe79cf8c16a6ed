set ::grt_dir $::env(OBJECTS_DIR)/grt
set ::grt_flow [file dirname [file normalize [info script]]]
file mkdir $::grt_dir
set ::grt_laps {}
# Endpoints beyond this slack (ns) are not listed by the views and count as this.
set ::grt_window 2.0
set ::grt_clock [clock seconds]

proc ::grt_lap {name} {
  set now [clock seconds]
  lappend ::grt_laps $name [expr {($now - $::grt_clock) / 60.0}]
  set ::grt_clock $now
}

# Each mode and corner is timed as sign-off times it, in a session of its own
# with one corner loaded, on this step's estimate. With both corners in one
# session the latency of the generated clock ctl_clk mixes them, which made
# hold at the fast corner read up to 0.18 ns short at the control registers
# on run 017's database.
proc ::grt_views {name} {
  set database $::grt_dir/$name.odb
  write_db $database
  set runs {{func slow} {func fast} {shift slow} {shift fast}}
  set views {}
  while {[llength $runs] > 0} {
    set started {}
    foreach run [lrange $runs 0 [expr {[ord::thread_count] - 1}]] {
      lassign $run mode corner
      set out $::grt_dir/${name}_${mode}_$corner
      set command [list env GRT_LIBS=$::env([string toupper $corner]_LIB_FILES) GRT_CORNER=$corner \
        GRT_DATABASE=$database GRT_MODE=$mode GRT_OUT=$out.txt GRT_WINDOW=$::grt_window \
        $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::grt_flow/grt_timing.tcl >& $out.log]
      lappend started [list [open |$command w] $mode $corner $out.txt]
    }
    set runs [lrange $runs [llength $started] end]
    foreach run $started {
      lassign $run channel mode corner file
      close $channel
      set view [dict create max {} min {}]
      set in [open $file]
      foreach line [split [read $in] "\n"] {
        switch -- [lindex $line 0] {
          "" {}
          worst {
            dict set view worst_[lindex $line 1] [lindex $line 2]
          }
          default {
            lassign $line side pin slack
            if {![dict exists $view $side $pin] || $slack < [dict get $view $side $pin]} {
              dict set view $side $pin $slack
            }
          }
        }
      }
      close $in
      dict set views $mode $corner $view
    }
  }
  return $views
}

proc ::grt_summary {label views} {
  foreach {mode corner} {func slow func fast shift slow shift fast} {
    set view [dict get $views $mode $corner]
    set misses 0
    dict for {pin slack} [dict get $view min] {
      if {$slack < 0} {
        incr misses
      }
    }
    puts [format "grt %-7s %-5s %-4s setup %8.3f ns, hold %8.3f ns, %d hold misses" $label $mode $corner \
      [dict get $view worst_max] [dict get $view worst_min] $misses]
  }
  set ends {}
  dict for {pin slack} [dict get $views func slow max] {
    lappend ends [list $pin $slack]
  }
  foreach end [lrange [lsort -real -index 1 $ends] 0 19] {
    puts [format "grt %-7s func slow setup %8.3f ns at %s" $label [lindex $end 1] [lindex $end 0]]
  }
}

proc ::grt_pin {name} {
  return [get_pins -quiet [string map {[ \[ ] \]} $name]]
}

proc ::grt_microns {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::grt_legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# sign-off's view of the routed estimate before repair
set before [grt_views grt_before]
grt_summary before $before
grt_lap "views before"

# slew, capacitance and fanout, as the stock step repairs them
estimate_parasitics -global_routing
repair_design_helper
grt_legalize
grt_lap "repair design"

# setup
# Setup at the slow corner reads the same here as with one corner loaded
# (within 7 ps over 619 endpoints on run 017's database), so it is repaired in
# this session. GRT_SETUP_MARGIN covers what extraction still reads worse than
# the estimate.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
grt_legalize
grt_lap "setup"

# hold
# Each endpoint under HOLD_SLACK_MARGIN in any mode and corner gets one delay
# cell at its pin per round, the shortest that covers the miss at both
# corners, unless setup at the slow corner would fall below GRT_SETUP_MARGIN
# with it. Rounds repeat on new views until none places a cell, at most three.
set hold_target $::env(HOLD_SLACK_MARGIN)
set setup_floor $::env(GRT_SETUP_MARGIN)
# Delay into one pin (ns): least at the fast corner, least and most at the
# slow corner, with the derates.
set hold_cells {
  sg13g2_buf_1 0.03 0.10 0.15
  sg13g2_dlygate4sd1_1 0.09 0.20 0.28
  sg13g2_dlygate4sd2_1 0.13 0.27 0.36
  sg13g2_dlygate4sd3_1 0.25 0.52 0.68
}
set views [grt_views grt_setup]
grt_lap "views after setup"
set hold_count 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      dict for {name slack} [dict get $views $mode $corner min] {
        if {![dict exists $short $name $corner] || $slack < [dict get $short $name $corner]} {
          dict set short $name $corner $slack
        }
      }
    }
  }
  set setup_slacks [dict get $views func slow max]

  # The cells go in on placement estimates of their new wires. On the
  # global-route estimate insert_buffer took 14 s a cell (run 018). The
  # router must follow the edits from the start, or legalization crashes it.
  global_route -start_incremental
  estimate_parasitics -placement
  set placed 0
  set left 0
  dict for {name slacks} $short {
    set slow [expr {[dict exists $slacks slow] ? [dict get $slacks slow] : $::grt_window}]
    set fast [expr {[dict exists $slacks fast] ? [dict get $slacks fast] : $::grt_window}]
    if {min($slow, $fast) >= $hold_target} {
      continue
    }
    set pin [grt_pin $name]
    if {$pin == "" || [get_property $pin is_port] || [get_property $pin direction] != "input"} {
      puts "grt: hold at $name left, not a cell input"
      incr left
      continue
    }
    set setup [expr {[dict exists $setup_slacks $name] ? [dict get $setup_slacks $name] : $::grt_window}]
    set chosen ""
    foreach {cell fast_delay slow_delay slow_late} $hold_cells {
      if {$setup - $slow_late < $setup_floor} {
        break
      }
      set chosen $cell
      if {$fast + $fast_delay >= $hold_target && $slow + $slow_delay >= $hold_target} {
        break
      }
    }
    set text "hold [format %.3f $fast] ns fast, [format %.3f $slow] ns slow, setup [format %.3f $setup] ns"
    if {$chosen == ""} {
      puts "grt: hold at $name left, $text"
      incr left
      continue
    }
    insert_buffer -buffer_cell $chosen -load_pins [list $pin] -location [grt_microns [sta::sta_to_db_pin $pin]] \
      -buffer_name grt_hold_$hold_count -net_name grt_hold_$hold_count
    puts "grt: $chosen at $name, $text"
    incr hold_count
    incr placed
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "grt: hold round $round, $placed delay cells, $left endpoints left"
  grt_lap "hold round $round"
  if {$placed == 0} {
    puts "grt: hold rounds end, no cell to place"
    break
  }
  set views [grt_views grt_hold_$round]
  grt_lap "views after round $round"
}
if {$round > 3} {
  puts "grt: hold rounds end after three rounds"
}
puts "grt: $hold_count delay cells for hold"

# diodes for the cells that repair put on nets that macro outputs drive
if {[env_var_equals MACRO_DIODES 1]} {
  source $::grt_flow/macro_diodes.tcl
  global_route -start_incremental
  macro_diodes "after repair"
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {[macro_diodes_report "after repair"] > 0} {
    error "macro_diodes: targets without a diode of their own"
  }
  grt_lap "macro diodes"
}

# antennas, after every change
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
grt_lap "antennas"

set after [grt_views grt_after]
grt_summary before $before
grt_summary after $after
grt_lap "views after"
foreach {name minutes} $::grt_laps {
  puts [format "grt: %-18s %6.1f min" $name $minutes]
}
