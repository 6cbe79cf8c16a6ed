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
    set command [list env ECO_LIBS=$::env([string toupper $corner]_LIB_FILES) ECO_DATABASE=$database \
      ECO_SPEF=$spef.$corner ECO_MODE=$mode ECO_OUT=$out.txt ECO_WINDOW=1.0 \
      $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::eco_flow/eco_timing.tcl >& $out.log]
    lappend started [list [open |$command w] $mode $corner $out.txt]
  }
  return $started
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
  set result [dict create \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count] \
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

# routed database with extracted parasitics
# The placement estimate goes first, so that the nets that repair changes are
# estimated again from placement while the others keep their extracted values.
set route_spef $::eco_dir/5_2_route.spef
eco_extract $::env(RESULTS_DIR)/5_2_route.odb $route_spef
set started [eco_start $::env(RESULTS_DIR)/5_2_route.odb $route_spef {{func slow} {func fast} {shift fast}}]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $route_spef.$corner
}
set before [eco_violations before]
set hold_before [dict create slow [eco_hold_slacks slow] fast [eco_hold_slacks fast]]
eco_lap "extraction before"

# repair
set old_nets [eco_net_pins]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

repair_design -verbose

# Setup repair only sizes and swaps pins. Its buffer moves build their trees
# from the global routes, which fail on a routed database (RSZ-0074).
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence sizeup,swap -repair_tns 100 -verbose
}

# slew and capacitance left over
# repair_design finds these on the extracted wires but sizes its fixes for
# Steiner estimates, which read routed detours as short nets (190 fF on a
# 290 um net in run 014), so it leaves them. A net whose driver is over gets
# a buffer halfway to its far loads, or at the pin of a macro output. A load
# pin over on a net whose driver is within limits gets a buffer of its own.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_3_eco_repair.rpt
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
      -location [eco_microns [list $x $y]] -buffer_name eco_drive_$drive_cells -net_name eco_drive_$drive_cells
    puts "eco: [eco_iterm_name $driver] over its limit, [llength $far] loads behind eco_drive_$drive_cells"
    incr drive_cells
    continue
  }
  dict for {name iterm} $pins {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [eco_pin $name] -location [eco_microns [eco_center $iterm]] \
      -buffer_name eco_drive_$drive_cells -net_name eco_drive_$drive_cells
    puts "eco: $name over its limit on a long wire, driven by eco_drive_$drive_cells"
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
    insert_buffer -buffer_cell sg13g2_buf_2 \
      -load_pins [lmap load $members {eco_load_pin [lindex $load 0]}] \
      -location [eco_microns [list $x $y]] -buffer_name eco_drive_$drive_cells -net_name eco_drive_$drive_cells
    incr drive_cells
  }
  puts "eco: [eco_iterm_name $driver] drove [llength $loads] loads, now shared by $groups drivers"
}
puts "eco: $drive_cells buffers for slew, capacitance and fanout"
eco_lap repair

# clock subtrees balanced again on the extracted wires, ahead of the hold
# estimate so that it sees their new latency
source [file join [file dirname [info script]] eco_clock.tcl]
eco_lap "clock balance"

# hold
# Hold is judged in sign-off's view of the routed database, one session for
# each mode and corner, and the change that repair made in this session's
# view is added. Each endpoint under hold_target gets one delay cell at its
# pin, the shortest that covers the miss at both corners, unless the path's
# setup slack at the slow corner would fall below hold_setup_floor with it.
# repair_timing's hold buffers would need the trees from the global routes.
set views [eco_finish $started]
set late [eco_finish [eco_start $::env(RESULTS_DIR)/5_2_route.odb $route_spef {{shift slow}}]]
dict set views shift slow [dict get $late shift slow]
set hold_target 0.03
set hold_setup_floor 0.3
# Delay into one pin (ns): least at the fast corner, least and most at the
# slow corner, with the derates.
set hold_cells {
  sg13g2_buf_1 0.03 0.10 0.15
  sg13g2_dlygate4sd1_1 0.09 0.20 0.28
  sg13g2_dlygate4sd2_1 0.13 0.27 0.36
  sg13g2_dlygate4sd3_1 0.25 0.52 0.68
}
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
  set setup 1.0
  set setup_text "over 1 ns"
  if {[dict exists $setup_slacks $name]} {
    set setup [dict get $setup_slacks $name]
    set setup_text "[format %.3f $setup] ns"
  }
  set chosen ""
  foreach {cell fast_delay slow_delay slow_late} $hold_cells {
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
  insert_buffer -buffer_cell $chosen -load_pins [list $pin] -location [eco_microns [eco_center $iterm]] \
    -buffer_name eco_hold_$hold_count -net_name eco_hold_$hold_count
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
set report [open $::env(REPORTS_DIR)/5_3_eco_before.rpt]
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

eco_lap "hold and clock"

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
puts "eco: $touched nets to route again"
global_route -end_incremental
eco_lap "global route"

if {$touched == 0} {
  puts "eco: nothing to repair"
  return
}

# detailed route as in the route step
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
set route_args [concat -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -output_maze $::eco_dir/maze.log $route_args]
detailed_route {*}$route_args
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
eco_lap "detailed route"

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

# repaired database in sign-off's view
write_db $::eco_dir/5_3_eco.odb
set eco_spef $::eco_dir/5_3_eco.spef
eco_extract $::eco_dir/5_3_eco.odb $eco_spef
set after_views [eco_finish [eco_start $::eco_dir/5_3_eco.odb $eco_spef \
  {{func slow} {func fast} {shift slow} {shift fast}}]]
eco_lap "extraction after"

puts [format "eco: %-32s %10s %10s" "mode, corner, check" before after]
foreach {mode corner} {func slow func fast shift slow shift fast} {
  foreach {key index label} {worst_max "" "setup slack (ns)" worst_min "" "hold slack (ns)"
                             slew 0 "slew violations" slew 1 "slew at worst pin (ns)"
                             capacitance 0 "cap violations" capacitance 1 "cap at worst pin (fF)"
                             fanout 0 "fanout violations" fanout 1 "fanout at worst pin"} {
    set values {}
    foreach view [list $views $after_views] {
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
puts "eco: $drive_cells buffers for slew, capacitance and fanout, $hold_count delay cells for hold"
foreach {name minutes} $::eco_laps {
  puts [format "eco: %-22s %6.1f min" $name $minutes]
}
