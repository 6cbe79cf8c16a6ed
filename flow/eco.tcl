set block [ord::get_db_block]
set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir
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
# the router's patches from the database that this step goes on to write.
proc ::eco_extract {database spef} {
  set script [file rootname $spef].tcl
  set out [open $script w]
  puts $out [list cd [file dirname $spef]]
  puts $out [list read_db $database]
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $out [list write_spef $spef]
  close $out
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads [ord::thread_count] $script \
    >& [file rootname $spef].log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ::eco_violations {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_3_eco_$name.rpt
  set result [dict create \
    slew [sta::max_slew_violation_count] \
    slew_ns [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] \
    slew_limit_ns [sta::max_slew_check_limit] \
    cap [sta::max_capacitance_violation_count] \
    cap_ff [expr {([sta::max_capacitance_check_limit] - [sta::max_capacitance_check_slack]) * 1e3}] \
    cap_limit_ff [expr {[sta::max_capacitance_check_limit] * 1e3}] \
    fanout [sta::max_fanout_violation_count] \
    fanout_max [expr {round([sta::max_fanout_check_limit] - [sta::max_fanout_check_slack])}] \
    setup_ns [expr {[sta::worst_slack_cmd max] * 1e9}] \
    hold_ns [expr {[sta::worst_slack_cmd min] * 1e9}]]
  puts "eco $name: $result"
  return $result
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
estimate_parasitics -placement
eco_extract $::env(RESULTS_DIR)/5_2_route.odb $eco_dir/5_2_route.spef
set before [eco_violations before]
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

# hold at the fast corner
# Each endpoint within 60 ps of a miss gets one delay cell at its pin, where the
# path's setup slack can take it, since repair_timing's hold buffers would need
# the same trees from the global routes. The margin covers the difference to
# sign-off's one-corner view, about 40 ps in run 014. The path ends are read
# out first, because a later timing query frees them.
set short {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max 0.06] {
  set name [get_full_name [get_property $end endpoint]]
  if {![dict exists $short $name]} {
    dict set short $name [get_property $end slack]
  }
}
set hold_cells 0
dict for {name slack} $short {
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {$pin == "" || [get_property $pin direction] != "input"} {
    continue
  }
  if {[get_property $pin slack_max] < 1.0} {
    puts "eco: hold at $name left, setup slack [format %.3f [get_property $pin slack_max]] ns"
    continue
  }
  set cell [expr {$slack > 0.0 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold_$hold_cells \
    -net_name eco_hold_$hold_cells
  incr hold_cells
}
puts "eco: $hold_cells delay cells for hold"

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

eco_lap repair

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
  -output_maze $eco_dir/maze.log $route_args]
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

# repaired database with extracted parasitics
write_db $eco_dir/5_3_eco.odb
eco_extract $eco_dir/5_3_eco.odb $eco_dir/5_3_eco.spef
set after [eco_violations after]
eco_lap "extraction after"

puts [format "eco: %-22s %10s %10s" check before after]
foreach {key label} {slew "slew violations" slew_ns "slew at worst pin (ns)" slew_limit_ns "its limit (ns)"
                     cap "cap violations" cap_ff "cap at worst pin (fF)" cap_limit_ff "its limit (fF)"
                     fanout "fanout violations" fanout_max "fanout at worst pin"
                     setup_ns "setup slack (ns)" hold_ns "hold slack (ns)"} {
  puts [format "eco: %-22s %10.4g %10.4g" $label [dict get $before $key] [dict get $after $key]]
}
foreach {name minutes} $::eco_laps {
  puts [format "eco: %-22s %6.1f min" $name $minutes]
}
