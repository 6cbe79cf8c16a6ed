set block [ord::get_db_block]
set ::eco_dir $::env(OBJECTS_DIR)/eco
set ::eco_flow [file dirname [file normalize [info script]]]
file mkdir $::eco_dir
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set ::eco_laps {}
set ::eco_clock [clock seconds]

proc ::eco_lap {name} {
  set now [clock seconds]
  lappend ::eco_laps $name [expr {($now - $::eco_clock) / 60.0}]
  set ::eco_clock $now
}

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that this step goes on to write. It
# writes one SPEF for each corner.
proc ::eco_extract {database spef} {
  exec env ECO_DATABASE=$database ECO_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads [ord::thread_count] $::eco_flow/eco_extract.tcl >& $spef.log
}

# Each mode and corner is timed as sign-off times it, in a session of its own
# with one corner loaded. With both corners in one session the latency of the
# generated clock ctl_clk mixes them, by 0.42 ns at the fast corner in run 014.
proc ::eco_start {database spef runs} {
  set started {}
  foreach run $runs {
    lassign $run mode corner
    set out [file rootname $spef]_${mode}_$corner
    set clock {}
    if {$mode == "func" && $corner == "slow"} {
      set clock ECO_CLOCK=1
    }
    set command [list env ECO_LIBS=$::env([string toupper $corner]_LIB_FILES) ECO_DATABASE=$database \
      ECO_SPEF=$spef.$corner ECO_MODE=$mode ECO_OUT=$out.txt ECO_WINDOW=1.0 ECO_SETUP_WINDOW=2.0 {*}$clock \
      $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::eco_flow/eco_timing.tcl >& $out.log]
    lappend started [list [open |$command w] $mode $corner $out.txt]
  }
  return $started
}

# The clock-tree report itself judges the budget, on the same extraction at
# the slow corner. It exits with an error when a figure is over its limit.
proc ::eco_start_clock_report {database spef} {
  set report [file rootname $spef]_clock_tree.txt
  set command [list env DATABASE=$database SPEF=$spef.slow REPORT=$report \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::eco_flow/clock_report.tcl >& $report.log]
  return [list [open |$command w] $report]
}

proc ::eco_finish_clock_report {started} {
  lassign $started channel report
  catch {close $channel}
  set figures {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s+(PASS|FAIL)\s+(\S+).*\s(-?[0-9.]+)\s+([0-9.]+)$} $line -> verdict name value limit]} {
      dict set figures [dict get {insertion insertion skew, skew spread spread} $name] $value
    }
  }
  close $in
  foreach name {insertion skew spread} {
    if {![dict exists $figures $name]} {
      error "eco: no $name figure in $report"
    }
  }
  return $figures
}

proc ::eco_finish {started} {
  set views {}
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
        flop {
          dict set view flops [lindex $line 1] [lindex $line 2]
        }
        subtree {
          dict set view subtrees [lindex $line 1] [lrange $line 2 end]
        }
        delay {
          dict lappend view delays [lrange $line 1 end]
        }
        max - min {
          lassign $line side pin slack
          if {![dict exists $view $side $pin] || $slack < [dict get $view $side $pin]} {
            dict set view $side $pin $slack
          }
        }
        default {
          dict set view [lindex $line 0] [lrange $line 1 end]
        }
      }
    }
    close $in
    dict set views $mode $corner $view
  }
  return $views
}

# hold slack at one corner in this session, by endpoint
proc ::eco_hold_slacks {corner} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 1.0] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc ::eco_violations {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_3_eco_$name.rpt
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set result [dict create \
    slew [expr {[sta::max_slew_check_slack] < 0 ? max($slew, 1) : $slew}] \
    cap [expr {[sta::max_capacitance_check_slack] < 0 ? max($cap, 1) : $cap}] \
    fanout [sta::max_fanout_violation_count] \
    setup_ns [expr {[sta::worst_slack_cmd max] * 1e9}] \
    hold_ns [expr {[sta::worst_slack_cmd min] * 1e9}]]
  puts "eco $name: $result"
  return $result
}

proc ::eco_pin {name} {
  return [get_pins -quiet [string map {[ \[ ] \]} $name]]
}

# the timer's name of a pin, without odb's escapes
proc ::eco_iterm_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc ::eco_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::eco_microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $point {expr {double($value) / $dbu}}]
}

# loads of a net, output ports too, antenna diodes aside
proc ::eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc ::eco_load_pin {load} {
  if {[string match *dbBTerm $load]} {
    return [get_ports [string map {[ \[ ] \]} [$load getName]]]
  }
  return [eco_pin [eco_iterm_name $load]]
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# pins of every signal net, to find the nets that repair and legalization touch
proc ::eco_net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}


# detailed route as in the route step
proc ::eco_route {} {
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append route_args " -verbose 1"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::eco_dir/maze.log {*}$route_args
}

source $::eco_flow/eco_clock_figures.tcl
set ::eco_diodes [env_var_equals MACRO_DIODES 1]
if {$::eco_diodes} {
  source $::eco_flow/macro_diodes.tcl
}
source $::eco_flow/eco_clock.tcl

# Added delay of each delay cell (ns): least at the fast corner, least and
# most at the slow corner. The values were measured after routing in
# sign-off's view of run 017's final database, from the load's arrival
# against the cell's input, over its 1,280 hold cells: the least seen for
# the early columns, and the 90th percentile of the late one. Each round
# lowers or raises them to what this ECO's own cells measure.
set ::eco_delay_cells {
  sg13g2_buf_1 0.043 0.108 0.204
  sg13g2_dlygate4sd1_1 0.086 0.220 0.377
  sg13g2_dlygate4sd3_1 0.230 0.526 0.870
}

proc ::eco_calibrate {views} {
  set table {}
  foreach {cell fast slow late} $::eco_delay_cells {
    foreach {corner column} {fast 1 slow 2} {
      if {![dict exists $views func $corner delays]} {
        continue
      }
      foreach entry [dict get $views func $corner delays] {
        lassign $entry master name early latest
        if {$master != $cell || ![string match "eco_hold_*" $name]} {
          continue
        }
        if {$corner == "fast"} {
          set fast [expr {min($fast, $early)}]
        } else {
          set slow [expr {min($slow, $early)}]
          set late [expr {max($late, $latest)}]
        }
      }
    }
    lappend table $cell $fast $slow $late
  }
  set ::eco_delay_cells $table
  foreach {cell fast slow late} $table {
    puts [format "eco: delay cell %-22s fast %.3f slow %.3f late %.3f ns" $cell $fast $slow $late]
  }
}

# one round's figures from sign-off's view and the clock-tree report
proc ::eco_figures {views clock} {
  set setup 1e9
  set hold 1e9
  set electrical 0
  set misses {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set view [dict get $views $mode $corner]
      set setup [expr {min($setup, [dict get $view worst_max])}]
      set hold [expr {min($hold, [dict get $view worst_min])}]
      set count 0
      foreach key {slew capacitance fanout} {
        incr count [lindex [dict get $view $key] 0]
      }
      set electrical [expr {max($electrical, $count)}]
      dict for {pin slack} [dict get $view min] {
        if {$slack < 0} {
          dict set misses $pin 1
        }
      }
    }
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "hold*" [$inst getName]] || [string match "eco_hold_*" [$inst getName]]} {
      incr cells
    }
  }
  return [dict create setup $setup hold $hold misses [dict size $misses] electrical $electrical \
    skew [dict get $clock skew] spread [dict get $clock spread] insertion [dict get $clock insertion] cells $cells]
}

proc ::eco_met {figures} {
  return [expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
                && [dict get $figures electrical] == 0 && [dict get $figures skew] <= 0.6
                && [dict get $figures spread] <= 0.2 && [dict get $figures insertion] <= 4.0}]
}

# A round gains when a figure that missed before it comes closer by 2 ps,
# or has fewer misses.
proc ::eco_gained {before after} {
  foreach {key sign limit} {setup 1 0 hold 1 0 skew -1 0.6 spread -1 0.2} {
    set old [dict get $before $key]
    if {$sign * $old < $sign * $limit && $sign * ([dict get $after $key] - $old) > 0.002} {
      return 1
    }
  }
  foreach key {misses electrical} {
    if {[dict get $after $key] < [dict get $before $key]} {
      return 1
    }
  }
  return 0
}

# Each round is timed in sign-off's view of its routed database and then
# repaired: electrical limits, clock balance, setup by sizing and hold by
# delay cells. The touched nets are routed again and the next round times
# the result. Antenna repair waits for the last round, since each of its
# detailed routes costs as much as a round.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set hold_target 0.03
set hold_setup_floor 0.3
set clock_tolerance 0.08
set skew_goal 0.55
set clock_margin 0.03
set sized_round 0
set database $::env(RESULTS_DIR)/5_2_route.odb
set history {}
set round 0
set ending ""
set first_views {}
set drive_total 0
set hold_total 0
set clock_total 0
while {1} {
  # sign-off's view of this round's database
  set spef $::eco_dir/round_$round.spef
  eco_extract $database $spef
  set started [eco_start $database $spef {{func slow} {func fast} {shift fast}}]
  set clock_started [eco_start_clock_report $database $spef]
  set views [eco_finish $started]
  set clock [eco_finish_clock_report $clock_started]
  set late [eco_start $database $spef {{shift slow}}]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef.$corner
  }
  dict set views shift slow [dict get [eco_finish $late] shift slow]
  if {$round == 0} {
    set first_views $views
  }
  set figures [eco_figures $views $clock]
  lappend history $figures
  puts [format "eco round %d: setup %.3f, hold %.3f ns at %d endpoints, skew %.3f, spread %.3f, insertion %.3f ns,\
    %d electrical misses, %d hold cells" $round [dict get $figures setup] [dict get $figures hold] \
    [dict get $figures misses] [dict get $figures skew] [dict get $figures spread] [dict get $figures insertion] \
    [dict get $figures electrical] [dict get $figures cells]]
  eco_lap "round $round timing"

  if {[eco_met $figures]} {
    set ending "every figure met after $round rounds"
    break
  }
  if {$round > 0 && ![eco_gained [lindex $history end-1] $figures]} {
    set ending "round $round gained nothing"
    break
  }
  if {$round >= $rounds} {
    set ending "stopped at the limit of $rounds rounds"
    break
  }
  if {$sized_round > 0 && [dict get $figures setup] < 0 && [eco_met [dict replace $figures setup 0.0]]} {
    set ending "setup is the only miss left after round $round, and sizing ran in round $sized_round"
    break
  }
  incr round
  eco_calibrate $views

  # repair
  set old_nets [eco_net_pins]
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
  }
  set violations [eco_violations round_$round]
  set hold_before [dict create slow [eco_hold_slacks slow] fast [eco_hold_slacks fast]]
  global_route -start_incremental

  repair_design -verbose

  # slew and capacitance left over
  # repair_design finds these on the extracted wires but sizes its fixes for
  # Steiner estimates, which read routed detours as short nets (190 fF on a
  # 290 um net in run 014), so it leaves them. A net whose driver is over gets
  # a buffer halfway to its far loads, or at the pin of a macro output. A load
  # pin over on a net whose driver is within limits gets a buffer of its own.
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_3_eco_repair.rpt
  # The violator list leaves out a pin that is over by less than the timer's
  # rounding, which sign-off fails. The worst pin of each check is added while
  # its slack is negative.
  if {[sta::max_slew_check_slack] < 0 || [sta::max_capacitance_check_slack] < 0} {
    report_check_types -max_slew -max_capacitance >> $::env(REPORTS_DIR)/5_3_eco_repair.rpt
  }
  set report [open $::env(REPORTS_DIR)/5_3_eco_repair.rpt]
  set over {}
  set crowded {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+\S* ?\(VIOLATED\)} $line -> name]} {
      lappend crowded $name
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [eco_pin $name]
    if {$pin == "" || [get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set over [[$iterm getNet] getName] [eco_iterm_name $iterm] $iterm
  }
  close $report
  set drive_cells 0
  dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver [eco_driver $net]
    if {$driver == "" || [$net getSigType] == "CLOCK"} {
      continue
    }
    set label eco_drive_${round}_$drive_cells
    if {[dict exists $pins [eco_iterm_name $driver]]} {
      lassign [eco_center $driver] x y
      set far {}
      foreach load [eco_loads $net] {
        lassign [eco_center $load] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > 50 * [$block getDbUnitsPerMicron]} {
          lappend far $load
        }
      }
      if {$far == {}} {
        set far [eco_loads $net]
      }
      if {![[[$driver getInst] getMaster] isBlock]} {
        set far_x [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap load $far {lindex [eco_center $load] 0}]] / [llength $far]}]]
        set far_y [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap load $far {lindex [eco_center $load] 1}]] / [llength $far]}]]
        set x [expr {($x + $far_x) / 2}]
        set y [expr {($y + $far_y) / 2}]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $far {eco_load_pin $load}] \
        -location [eco_microns [list $x $y]] -buffer_name $label -net_name $label
      puts "eco: [eco_iterm_name $driver] over its limit, [llength $far] loads behind $label"
      incr drive_cells
      continue
    }
    dict for {name iterm} $pins {
      set label eco_drive_${round}_$drive_cells
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [eco_pin $name] -location [eco_microns [eco_center $iterm]] \
        -buffer_name $label -net_name $label
      puts "eco: $name over its limit on a long wire, driven by $label"
      incr drive_cells
    }
  }

  # signal drivers over the fanout limit
  # Liberty's limit of 8 counts every load pin and sign-off leaves antenna
  # diodes aside. repair_design left two of its own wire buffers at 9, each on
  # nine bit-mask pins of one label bank. Their loads are shared out in order
  # along the wider side of their spread, each further group behind a buffer at
  # its own centre.
  set fanout_limit [expr {round([sta::max_fanout_check_limit])}]
  foreach name $crowded {
    set pin [eco_pin $name]
    if {$pin == "" || [get_property $pin is_port]} {
      continue
    }
    set driver [sta::sta_to_db_pin $pin]
    set net [$driver getNet]
    set loads [eco_loads $net]
    if {[$net getSigType] != "SIGNAL" || [llength $loads] <= $fanout_limit} {
      continue
    }
    set placed [lmap load $loads {concat [list $load] [eco_center $load]}]
    set xs [lmap load $placed {lindex $load 1}]
    set ys [lmap load $placed {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set groups 2
    while {([llength $loads] + $groups - 1) / $groups + $groups - 1 > $fanout_limit} {
      incr groups
    }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]]
      set y [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]]
      set label eco_drive_${round}_$drive_cells
      insert_buffer -buffer_cell sg13g2_buf_2 \
        -load_pins [lmap load $members {eco_load_pin [lindex $load 0]}] \
        -location [eco_microns [list $x $y]] -buffer_name $label -net_name $label
      incr drive_cells
    }
    puts "eco: [eco_iterm_name $driver] drove [llength $loads] loads, now shared by $groups drivers"
  }
  puts "eco: $drive_cells buffers for slew, capacitance and fanout"
  eco_lap "round $round electrical"

  # clock balance
  # Each figure is balanced only while the report reads it within
  # clock_margin of its limit, because every clock cell moves hold. The
  # control clock's arrivals are the slow corner's only with test_mode held,
  # as in the report's functional constraints.
  set clock_cells 0
  set_case_analysis 0 [get_ports test_mode]
  set base_flops [dict create {*}[eco_flop_arrivals]]
  if {[dict get $figures spread] > 0.2 - $clock_margin} {
    incr clock_cells [eco_balance_means [dict get $views func slow subtrees] [dict get $views func slow flops] \
      $clock_tolerance]
  }
  if {[dict get $figures skew] > 0.6 - $clock_margin} {
    incr clock_cells [eco_balance_leaves [dict get $views func slow flops] $base_flops $skew_goal $hold_setup_floor]
  }
  unset_case_analysis [get_ports test_mode]
  eco_lap "round $round clock"

  # setup
  # Sizing and pin swaps only. Buffer moves build their trees from the global
  # routes, which fail on a routed database (RSZ-0074).
  if {[dict get $views func slow worst_max] < 0} {
    repair_timing -setup -sequence sizeup,swap -repair_tns 100 -verbose
    set sized_round $round
  }

  # hold
  # Each endpoint under hold_target in sign-off's view, after the change that
  # this round's edits made in this session's view, gets one delay cell at its
  # pin: the shortest that covers the miss at both corners, unless the path's
  # setup slack at the slow corner would fall below hold_setup_floor with it.
  # repair_timing's hold buffers would need the trees from the global routes.
  set hold_after [dict create slow [eco_hold_slacks slow] fast [eco_hold_slacks fast]]
  set short {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      dict for {name slack} [dict get $views $mode $corner min] {
        if {[dict exists $hold_before $corner $name] && [dict exists $hold_after $corner $name]} {
          set slack [expr {$slack + [dict get $hold_after $corner $name] - [dict get $hold_before $corner $name]}]
        }
        if {![dict exists $short $name $corner] || $slack < [dict get $short $name $corner]} {
          dict set short $name $corner $slack
        }
      }
    }
  }
  set setup_slacks [dict get $views func slow max]
  set hold_count 0
  set hold_left {}
  dict for {name slacks} $short {
    set slow [expr {[dict exists $slacks slow] ? [dict get $slacks slow] : 1.0}]
    set fast [expr {[dict exists $slacks fast] ? [dict get $slacks fast] : 1.0}]
    if {min($slow, $fast) >= $hold_target} {
      continue
    }
    set pin [eco_pin $name]
    if {$pin == "" || [get_property $pin is_port] || [get_property $pin direction] != "input"} {
      lappend hold_left $name
      puts "eco: hold at $name left, not a cell input"
      continue
    }
    set setup 2.0
    set setup_text "over 2 ns"
    if {[dict exists $setup_slacks $name]} {
      set setup [dict get $setup_slacks $name]
      set setup_text "[format %.3f $setup] ns"
    }
    set chosen ""
    foreach {cell fast_delay slow_delay slow_late} $::eco_delay_cells {
      if {$setup - $slow_late < $hold_setup_floor} {
        break
      }
      set chosen $cell
      if {$fast + $fast_delay >= $hold_target && $slow + $slow_delay >= $hold_target} {
        break
      }
    }
    set text "hold [format %.3f $fast] ns fast, [format %.3f $slow] ns slow, setup $setup_text"
    if {$chosen == ""} {
      lappend hold_left $name
      puts "eco: hold at $name left, $text"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set label eco_hold_${round}_$hold_count
    insert_buffer -buffer_cell $chosen -load_pins [list $pin] -location [eco_microns [eco_center $iterm]] \
      -buffer_name $label -net_name $label
    puts "eco: $chosen at $name, $text"
    incr hold_count
  }
  puts "eco: $hold_count delay cells for hold, [llength $hold_left] endpoints left"

  # clock drivers over the fanout limit
  # repair_design leaves clock nets alone. Each such driver gets copies on its
  # own input nets, and its sinks are shared out in order along the wider side
  # of their spread, so the tree keeps its depth and nearly its delay. This
  # runs after both repairs, because odb edits ahead of repair_design stop it
  # with EST-0104.
  set report [open $::env(REPORTS_DIR)/5_3_eco_round_$round.rpt]
  set lines [split [read $report] "\n"]
  close $report
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+(\d+)\s+(\d+)\s+-\d+ \(VIOLATED\)} $line -> name pin limit fanout]} {
      continue
    }
    set driver [$block findInst [string map {\\ ""} $name]]
    if {$driver == "NULL"} {
      continue
    }
    set net [[$driver findITerm $pin] getNet]
    if {$net == "NULL" || [$net getSigType] != "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$group"]
      $copy setOrient [$driver getOrient]
      $copy setLocation {*}[$driver getLocation]
      $copy setPlacementStatus PLACED
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $copy_net setSigType CLOCK
      [$copy findITerm $pin] connect $copy_net
      foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    puts "eco: $name/$pin drove $fanout clock sinks, now shared by $groups drivers"
  }
  eco_lap "round $round setup and hold"
  incr drive_total $drive_cells
  incr hold_total $hold_count
  incr clock_total $clock_cells

  # diodes beside the new cells that macro outputs drive
  if {$::eco_diodes} {
    macro_diodes "round $round"
  }

  # legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $old_cells $name]
        && [dict get $old_cells $name] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  if {$::eco_diodes} {
    if {[macro_diodes_report "round $round"] > 0} {
      error "macro_diodes: targets without a diode of their own"
    }
  }

  # nets whose pins changed or moved
  set touched 0
  dict for {name pins} [eco_net_pins] {
    if {[dict exists $old_nets $name] && [dict get $old_nets $name] == $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: round $round, $touched nets to route again"
  global_route -end_incremental
  if {$touched == 0} {
    set ending "round $round found nothing to repair"
    break
  }
  eco_route
  eco_lap "round $round detailed route"

  set database $::eco_dir/round_$round.odb
  write_db $database
}
puts "eco: $ending"

# Diodes beside gates near the antenna limit: with ANTENNA_GDS_MARGIN, each
# gate pin whose cumulative ratio in check_antennas is within that many percent
# of its limit gets an sg13g2_antennanp beside it, and its net is routed again;
# clock nets keep their routes. The timing after it is read in the antenna
# repair's step below. The GDS antenna check (flow/antenna_gds.py) read run
# 036's two gates nearest the limit at 201.0 and 200.2, where check_antennas
# read 198.6 and 196.7; with diodes there it found none over. repair_antennas
# -ratio_margin found no net at 10% or at 50% on run 036's routed database.
set margin_diodes 0
set margin [expr {[env_var_exists_and_non_empty ANTENNA_GDS_MARGIN] ? $::env(ANTENNA_GDS_MARGIN) : 0}]
if {$margin > 0} {
  set report $::eco_dir/antenna_margin.rpt
  check_antennas -verbose -report_file $report
  # per pin: the largest cumulative area ratio against its required ratio
  set near {}
  set pins_read 0
  set stream [open $report]
  set net ""
  set pin ""
  set ratio ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^  Pin: +(\S+) \((\S+)\)} $line -> pin]} {
      incr pins_read
    } elseif {[regexp {Cumulative area ratio: +([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio: +([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$pin != "" && $required > 0 && $ratio > $required * (1.0 - $margin / 100.0)} {
        set key [list $net $pin]
        if {![dict exists $near $key] || [dict get $near $key] < $ratio / $required} {
          dict set near $key [expr {$ratio / $required}]
        }
      }
    }
  }
  close $stream
  if {$pins_read == 0} {
    error "eco: no pin read in $report"
  }
  set old_nets [eco_net_pins]
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set placed 0
  dict for {key share} $near {
    lassign $key net_name pin_name
    set iterm [$block findITerm $pin_name]
    if {$iterm == "NULL"} {
      error "eco: no pin $pin_name for a diode"
    }
    if {[[[$iterm getInst] getMaster] getType] == "CORE_ANTENNACELL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] == "CLOCK"} {
      # the clock nets keep their routes, since a new route moves the arrivals
      puts [format "eco: clock pin %s (%s) at %.1f%% of its limit left as routed" $pin_name $net_name \
        [expr {100.0 * $share}]]
      continue
    }
    set diode [odb::dbInst_create $block $master antenna_margin_$placed]
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
      [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    puts [format "eco: antenna diode at %s (%s), %.1f%% of its limit" $pin_name $net_name [expr {100.0 * $share}]]
    incr placed
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $old_cells $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set touched 0
  dict for {name pins} [eco_net_pins] {
    if {[dict exists $old_nets $name] && [dict get $old_nets $name] == $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  set margin_diodes $placed
  puts "eco: $placed antenna diodes at gates within $margin% of the limit, $touched nets to route again"
  global_route -end_incremental
  if {$touched > 0} {
    eco_route
  }
  eco_lap "antenna margin"
}

# antenna repair, then the final figures
set antennas [check_antennas]
if {($antennas > 0 || $margin_diodes > 0) && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  set repairs 0
  set limit [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 3}]
  while {[check_antennas] && $repairs < $limit} {
    repair_antennas
    eco_route
    incr repairs
  }
  eco_lap "antenna repair"
  set database $::eco_dir/antennas.odb
  write_db $database
  set spef $::eco_dir/antennas.spef
  eco_extract $database $spef
  set views [eco_finish [eco_start $database $spef {{func slow} {func fast} {shift fast}}]]
  dict set views shift slow [dict get [eco_finish [eco_start $database $spef {{shift slow}}]] shift slow]
  set clock [eco_finish_clock_report [eco_start_clock_report $database $spef]]
  set figures [eco_figures $views $clock]
  puts [format "eco after antenna repair: setup %.3f, hold %.3f ns at %d endpoints, skew %.3f, spread %.3f,\
    insertion %.3f ns, %d electrical misses, %d hold cells" [dict get $figures setup] [dict get $figures hold] \
    [dict get $figures misses] [dict get $figures skew] [dict get $figures spread] [dict get $figures insertion] \
    [dict get $figures electrical] [dict get $figures cells]]
  eco_lap "antenna timing"
}

set drc [drt::detailed_route_num_drvs]
if {$drc > 0} {
  error "eco: $drc routing violations left, see 5_3_eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "eco: unrouted nets left"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log]
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rule"
}

puts [format "eco: %-32s %10s %10s" "mode, corner, check" before after]
foreach {mode corner} {func slow func fast shift slow shift fast} {
  foreach {key index label} {worst_max "" "setup slack (ns)" worst_min "" "hold slack (ns)"
                             slew 0 "slew violations" slew 1 "slew at worst pin (ns)"
                             capacitance 0 "cap violations" capacitance 1 "cap at worst pin (fF)"
                             fanout 0 "fanout violations" fanout 1 "fanout at worst pin"} {
    set values {}
    foreach view [list $first_views $views] {
      set value -
      if {[dict exists $view $mode $corner $key]} {
        set value [dict get $view $mode $corner $key]
        if {$index != ""} {
          set value [lindex $value $index]
        }
        set value [format %.4g $value]
      }
      lappend values $value
    }
    puts [format "eco: %-32s %10s %10s" "$mode $corner $label" {*}$values]
  }
}
foreach key {skew spread insertion} {
  puts [format "eco: %-32s %10.3f %10.3f" "clock $key (ns)" [dict get [lindex $history 0] $key] [dict get $figures $key]]
}
puts "eco: $drive_total buffers for slew, capacitance and fanout, $clock_total clock cells,\
  $hold_total delay cells for hold, [dict get $figures cells] hold cells in all"
foreach {name minutes} $::eco_laps {
  puts [format "eco: %-28s %6.1f min" $name $minutes]
}
