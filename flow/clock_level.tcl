# Levelling inside each subtree
# The builder balances a unit's own gated trees and its register tree only
# roughly, and clock_leaves.tcl adds a stage to some leaf nets and not to
# others, so the sinks of one subtree spread up to 0.70 ns on placement
# estimates in run 017. Every leaf driver and every clock gate inside a unit is
# compared with the median sink arrival of its subtree. A late one is moved up
# its own branch to a buffer output that is earlier by about its lateness, and
# an early one gets a delay cell at its clock input. No move crosses a clock
# gate, so every register keeps the gate it had.

set level_tolerance 0.04
# a buf_2 adds about 0.1 ns, so a smaller lead is left as it is
set level_early 0.06
set level_rounds 6
set level_cells 0
set level_moves 0

proc level_clock_iterm {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  error "clock level: [$inst getName] has no clock input"
}

proc level_output_pin {inst} {
  return [get_pins [escape [$inst getName]]/[[[output_iterm $inst] getMTerm] getName]]
}

# nodes below a root gate: each buffer and gate with the chain of nodes above
# it and the sink pins below it
proc level_nodes {gate} {
  upvar 1 node_chain node_chain node_sinks node_sinks node_leaf node_leaf node_kind node_kind \
    node_direct node_direct node_children node_children
  set nodes {}
  set pending [list [list [output_net $gate] {}]]
  while {$pending != {}} {
    lassign [lindex $pending 0] net chain
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "RM_IHPSG13_*" $master] || ($pin == "CLK" && ![is_tree_cell $master]
          && $master != "sg13g2_slgcp_1")} {
        set sink [escape $name]/$pin
        foreach node $chain {
          lappend node_sinks($node) $sink
        }
        if {$chain != {}} {
          set node_leaf([lindex $chain end]) 1
          lappend node_direct([lindex $chain end]) $sink
        }
        continue
      }
      if {$chain != {}} {
        incr node_children([lindex $chain end])
      }
      if {$master == "sg13g2_slgcp_1"} {
        set node_kind($name) gate
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set node_kind($name) buffer
      } else {
        set node_kind($name) other
      }
      set node_chain($name) $chain
      set node_sinks($name) {}
      set node_direct($name) {}
      set node_children($name) 0
      set node_leaf($name) 0
      lappend nodes $name
      set output [output_net $inst]
      if {$output != "NULL"} {
        lappend pending [list $output [concat $chain [list $name]]]
      }
    }
  }
  return $nodes
}

proc level_mean {pins} {
  upvar 1 arrival arrival
  set total 0.0
  foreach pin $pins {
    if {![info exists arrival($pin)]} {
      set arrival($pin) [get_property [get_pins $pin] arrival_max_rise]
    }
    set total [expr {$total + $arrival($pin)}]
  }
  return [expr {$total / [llength $pins]}]
}

# A late node is moved to the output of the buffer above it whose arrival is
# earlier by its lateness. The gain is counted from the node's own input, so
# the new wire can only leave it late, and the next round moves it further.
# Only strong buffers are tapped, because the moved node can lie far from the
# tap.
proc level_tap {name late} {
  upvar 1 block block node_chain node_chain node_kind node_kind
  set chain $node_chain($name)
  if {$chain == {} || $node_kind([lindex $chain end]) != "buffer"} {
    return ""
  }
  set iterm [level_clock_iterm [$block findInst $name]]
  set start [get_property [get_pins [escape $name]/[[$iterm getMTerm] getName]] arrival_max_rise]
  set best ""
  set best_error $late
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set above [lindex $chain $index]
    if {$node_kind($above) != "buffer"} {
      break
    }
    set inst [$block findInst $above]
    if {![regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} {
      continue
    }
    set gain [expr {$start - [get_property [level_output_pin $inst] arrival_max_rise]}]
    if {abs($gain - $late) < $best_error} {
      set best $above
      set best_error [expr {abs($gain - $late)}]
    }
  }
  return $best
}

proc level_move {name tap} {
  upvar 1 block block level_moves level_moves
  set iterm [level_clock_iterm [$block findInst $name]]
  set pin [get_pins [escape $name]/[[$iterm getMTerm] getName]]
  disconnect_pin [get_nets [escape [[$iterm getNet] getName]]] $pin
  connect_pin [get_nets [escape [[output_net [$block findInst $tap]] getName]]] $pin
  incr level_moves
}

proc level_delay {name early {pins {}}} {
  upvar 1 block block dbu dbu level_cells level_cells
  if {$early > 0.62} {
    set cell sg13g2_dlygate4sd3_1
  } elseif {$early > 0.23} {
    set cell sg13g2_dlygate4sd1_1
  } else {
    set cell sg13g2_buf_2
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set label clock_level_$level_cells
  if {$pins == {}} {
    set iterm [level_clock_iterm $inst]
    set net [[$iterm getNet] getName]
    set loads [get_pins [escape $name]/[[$iterm getMTerm] getName]]
  } else {
    # sinks beside other branches get a strong buffer of their own first,
    # because they can lie far apart (the SRAMs' BIST clock pins)
    set cell sg13g2_buf_16
    set net [[output_net $inst] getName]
    set loads [get_pins $pins]
  }
  insert_buffer -buffer_cell $cell -net [get_nets [escape $net]] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $label -net_name $label
  incr level_cells
}

proc level_spread {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [expr {$high - $low}]
}

# median sink arrival of each subtree, fixed before any change
estimate_parasitics -placement
foreach gate $gates {
  set all_sinks($gate) [clock_sinks [output_net [$block findInst $gate]]]
  set values {}
  foreach pin $all_sinks($gate) {
    lappend values [get_property [get_pins $pin] arrival_max_rise]
  }
  set values [lsort -real $values]
  set level_target($gate) [lindex $values [expr {[llength $values] / 2}]]
  set level_before($gate) [expr {[lindex $values end] - [lindex $values 0]}]
}

# gates inside the units first, then the leaf drivers below them
for {set round 1} {$round <= $level_rounds} {incr round} {
  set level_done $round
  set changed 0
  foreach phase {gate leaf} {
    estimate_parasitics -placement
    array unset arrival
    array unset touched
    array unset stuck
    set moves {}
    set delays {}
    foreach gate $gates {
      array unset node_chain
      array unset node_sinks
      array unset node_leaf
      array unset node_kind
      array unset node_direct
      array unset node_children
      foreach name [level_nodes [$block findInst $gate]] {
        if {$node_sinks($name) == {}} {
          continue
        }
        if {$phase == "gate" && $node_kind($name) != "gate"} {
          continue
        }
        if {$phase == "leaf" && !($node_leaf($name) && $node_kind($name) == "buffer")} {
          continue
        }
        set nested 0
        foreach above $node_chain($name) {
          if {[info exists touched($above)]} {
            set nested 1
          }
        }
        if {$nested} {
          continue
        }
        # sinks straight on a buffer that also drives buffers
        if {$phase == "leaf" && $node_children($name) > 0} {
          set offset [expr {[level_mean $node_direct($name)] - $level_target($gate)}]
          if {$offset < -$level_early} {
            lappend delays [list $name [expr {-$offset}] $node_direct($name)]
            set touched($name) 1
          }
          continue
        }
        set offset [expr {[level_mean $node_sinks($name)] - $level_target($gate)}]
        if {$offset <= $level_tolerance && $offset >= -$level_early} {
          continue
        }
        if {$offset > 0} {
          # a node below a delay cell of an earlier round stays there, to leave no cell unloaded
          if {[info exists delayed($name)]} {
            continue
          }
          set tap [level_tap $name $offset]
          if {$tap != ""} {
            lappend moves [list $name $tap]
            set touched($name) 1
          } else {
            set stuck($name) 1
          }
        } else {
          lappend delays [list $name [expr {-$offset}]]
          set touched($name) 1
          set delayed($name) 1
        }
      }
    }
    foreach move $moves {
      level_move {*}$move
    }
    # insert_buffer needs the estimates to follow the moves
    estimate_parasitics -placement
    foreach delay $delays {
      level_delay {*}$delay
    }
    incr changed [expr {[llength $moves] + [llength $delays]}]
    set where [dict get {gate gates leaf {leaf drivers}} $phase]
    puts "clock level: round $round, [llength $moves] moves and [llength $delays] delay cells at the $where"
  }
  if {$changed == 0} {
    break
  }
}

estimate_parasitics -placement
puts "clock level: $level_moves moves up a branch and $level_cells delay cells in $level_done rounds,\
  [array size stuck] late nodes left without a tap"
puts [format "%-36s %8s %8s" subtree before after]
foreach gate $gates {
  puts [format "%-36s %8.3f %8.3f" $gate $level_before($gate) [level_spread $all_sinks($gate)]]
}
