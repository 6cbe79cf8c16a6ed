# Subtree balance on extracted parasitics
# The chains below the root gates were sized at the tree step on placement
# estimates, and the routed subtrees' mean arrivals spread by 0.835 ns at the
# slow corner in run 014. Each subtree whose mean sink arrival lies more than
# eco_clock_tolerance below the latest one gets delay cells between its gate
# and its chain, where only short wires change. The caller has read the
# extracted parasitics.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_clock_tolerance 0.05

proc eco_escape {name} {
  return [string map {[ \[ ] \]} $name]
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc eco_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]
}

proc eco_clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "RM_IHPSG13_*" $master]} {
        lappend sinks [eco_escape [$inst getName]]/$pin
      } elseif {[eco_tree_cell $master] || $master == "sg13g2_slgcp_1"} {
        set output [eco_output_net $inst]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } elseif {$pin == "CLK"} {
        lappend sinks [eco_escape [$inst getName]]/$pin
      }
    }
  }
  return $sinks
}

proc eco_arrivals {pins} {
  set total 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$total / [llength $pins]}] $low $high]
}

# Late arrivals are the slow corner's, where the generated control clock's
# latency is not mixed with the fast one's, so it stays.
set_case_analysis 0 [get_ports test_mode]

set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_clock_reset.u_*_gate.u_cell" $name] || [string match "u_*.u_clock_gate.u_cell" $name]} {
    lappend gates $name
  }
}
set gates [lsort $gates]
if {[llength $gates] != 21} {
  error "eco clock: [llength $gates] root gates found, 21 expected"
}

set mux [$block findInst u_clock_reset.u_clock_mux.u_cell]
set gated {}
foreach name $gates {
  set sinks($name) [eco_clock_sinks [eco_output_net [$block findInst $name]]]
  foreach pin $sinks($name) {
    dict set gated $pin 1
  }
}
set sinks(ungated) {}
foreach pin [eco_clock_sinks [eco_output_net $mux]] {
  if {![dict exists $gated $pin]} {
    lappend sinks(ungated) $pin
  }
}
set roots [concat $gates ungated]

set target 0.0
foreach name $roots {
  if {$sinks($name) == {}} {
    error "eco clock: no clock sink below $name"
  }
  set subtree_before($name) [eco_arrivals $sinks($name)]
  set target [expr {max($target, [lindex $subtree_before($name) 0])}]
}

# The tree step's strong buffer heads the ungated subtree. insert_buffer
# appends a number to the names it is given, so it is found by its prefix.
set ungated_head "NULL"
foreach inst [$block getInsts] {
  if {[string match "clock_balance_ungated_*" [$inst getName]]
      && [[$inst getMaster] getName] == "sg13g2_buf_16"} {
    set ungated_head $inst
  }
}

# The entry is the pin that the new cells drive: the first chain cell below a
# gate, or the tree step's buffer above the ungated registers.
set added 0
foreach name $roots {
  set mean [lindex $subtree_before($name) 0]
  set count 0
  while {$target - $mean > $eco_clock_tolerance} {
    set strong 0
    if {$name == "ungated"} {
      if {$ungated_head == "NULL"} {
        error "eco clock: the ungated subtree has no buffer from the tree step"
      }
      set anchor $ungated_head
      set pins [list [get_pins [eco_escape [$anchor getName]]/A]]
    } else {
      set anchor [$block findInst $name]
      set loads {}
      foreach iterm [[eco_output_net $anchor] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set pins {}
      foreach iterm $loads {
        lappend pins [get_pins [eco_escape [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
      # a gate that drives its subtree's wire gets a strong buffer first
      if {[llength $loads] != 1 || ![eco_tree_cell [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set strong 1
      }
    }
    set deficit [expr {$target - $mean}]
    if {$strong} {
      set cell sg13g2_buf_8
    } elseif {$deficit > 0.62} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$deficit > 0.23} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    lassign [$anchor getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.0}]]
    set label "eco_clock_[string map {. _} $name]_$count"
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location $location -buffer_name $label -net_name $label
    incr count
    incr added
    set new_mean [lindex [eco_arrivals $sinks($name)] 0]
    if {!$strong && $new_mean - $mean < 0.01} {
      error "eco clock: a cell below $name added no delay"
    }
    set mean $new_mean
    if {$count > 20} {
      error "eco clock: $name still [format %.3f [expr {$target - $mean}]] ns short after 20 cells"
    }
  }
  set subtree_cells($name) $count
}

puts "eco clock: target [format %.3f $target] ns, $added cells added"
puts [format "eco clock: %-36s %6s %8s %8s %8s %8s %6s" subtree sinks mean min max after cells]
set low 1e9
set high -1e9
set means {}
foreach name $roots {
  lassign $subtree_before($name) mean min max
  set subtree_after($name) [eco_arrivals $sinks($name)]
  lappend means [lindex $subtree_after($name) 0]
  set low [expr {min($low, [lindex $subtree_after($name) 1])}]
  set high [expr {max($high, [lindex $subtree_after($name) 2])}]
  puts [format "eco clock: %-36s %6d %8.3f %8.3f %8.3f %8.3f %6d" $name [llength $sinks($name)] \
    $mean $min $max [lindex $subtree_after($name) 0] $subtree_cells($name)]
}
puts [format "eco clock: sinks from %.3f ns apart, macros included, spread of subtree means %.3f ns" [expr {$high - $low}] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
unset_case_analysis [get_ports test_mode]
