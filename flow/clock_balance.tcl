# Root of the clock tree and balancing delay below its gates
# The builder balances the subtrees of the 21 root gates with chains of delay
# buffers ahead of the gates, on the part of the tree that never stops. Those
# chains are taken out: every root gate is fed from three buffers at the mux,
# and the delay that balances the subtrees goes below each gate instead, so it
# runs only while the gate is open. The ungated registers keep the builder's
# subtree from the mux and get their balancing delay at its top. Each subtree's
# mean sink arrival at the slow corner is raised to that of the latest one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc escape {name} {
  return [string map {[ \[ ] \]} $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  if {$iterm == "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock balance: net [$net getName] has no driver"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]
}

# register and macro clock pins below a net, through buffers and gates
proc clock_sinks {net} {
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
        lappend sinks [escape [$inst getName]]/$pin
      } elseif {[is_tree_cell $master] || $master == "sg13g2_slgcp_1"} {
        set output [output_net $inst]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } elseif {$pin == "CLK"} {
        lappend sinks [escape [$inst getName]]/$pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set mux [$block findInst u_clock_reset.u_clock_mux.u_cell]
set root_net [output_net $mux]
lassign [$mux getLocation] mux_x mux_y

set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_clock_reset.u_*_gate.u_cell" $name] || [string match "u_*.u_clock_gate.u_cell" $name]} {
    lappend gates $name
  }
}
set gates [lsort $gates]
if {[llength $gates] != 21} {
  error "clock balance: [llength $gates] root gates found, 21 expected"
}

# every root gate straight onto the mux output, and the chains left without a
# load removed
set removed 0
set root_name [escape [$root_net getName]]
foreach name $gates {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set old [$clock_pin getNet]
  if {$old == $root_net} {
    continue
  }
  disconnect_pin [get_nets [escape [$old getName]]] [get_pins [escape $name]/CLK]
  connect_pin [get_nets $root_name] [get_pins [escape $name]/CLK]
  while {$old != $root_net && [load_count $old] == 0} {
    set driver_inst [driver_inst $old]
    if {![is_tree_cell [[$driver_inst getMaster] getName]]} {
      break
    }
    set above [[$driver_inst findITerm A] getNet]
    set old_name [escape [$old getName]]
    delete_instance [get_cells [escape [$driver_inst getName]]]
    delete_net [get_nets $old_name]
    incr removed
    set old $above
  }
}

# The ungated subtree keeps the builder's tree, without the delay buffers
# that the builder put in it to match the gates.
proc iterm_pin {iterm} {
  return [get_pins [escape [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

set delay_buffers {}
set dead_buffers {}
set pending {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $gates [[$iterm getInst] getName]] < 0} {
    lappend pending [$iterm getInst]
  }
}
while {$pending != {}} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![is_tree_cell [[$inst getMaster] getName]]} {
    continue
  }
  set output [output_net $inst]
  if {$output == "NULL" || [load_count $output] == 0} {
    lappend dead_buffers $inst
    continue
  }
  if {[string match "delaybuf_*" [$inst getName]]} {
    lappend delay_buffers $inst
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getInst]
    }
  }
}
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [iterm_pin $iterm]
    }
  }
  set output_name [escape [$output getName]]
  foreach pin $loads {
    disconnect_pin [get_nets $output_name] $pin
    connect_pin [get_nets [escape [$input getName]]] $pin
  }
  delete_instance [get_cells [escape [$inst getName]]]
  delete_net [get_nets $output_name]
}
foreach inst $dead_buffers {
  set output [output_net $inst]
  delete_instance [get_cells [escape [$inst getName]]]
  if {$output != "NULL"} {
    delete_net [get_nets [escape [$output getName]]]
  }
}
puts "clock balance: [llength $delay_buffers] builder delay buffers and [llength $dead_buffers] unloaded buffers removed from the ungated subtree"

# the loads on the mux output that are not gates head the ungated subtree
set free_heads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $gates [[$iterm getInst] getName]] < 0} {
    lappend free_heads [$iterm getInst]
  }
}

# one buffer after the mux, then three buffers of seven gates each
estimate_parasitics -placement
set location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 20.0}]]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [escape [$root_net getName]]] -location $location \
  -buffer_name clock_root_buffer -net_name clock_root
set root_net [[[lindex $free_heads 0] findITerm A] getNet]
foreach index {0 1 2} {
  set pins {}
  foreach name [lrange $gates [expr {7 * $index}] [expr {7 * $index + 6}]] {
    lappend pins [get_pins [escape $name]/CLK]
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [escape [$root_net getName]]] -load_pins $pins \
    -location $location -buffer_name clock_root_tap_$index -net_name clock_root_tap_$index
}
puts "clock balance: [llength $gates] gates fed from three root buffers, $removed builder buffers removed above them"

source [file join [file dirname [info script]] clock_leaves.tcl]

# With both corners loaded, the latency of the generated clock ctl_clk mixes
# them, so it is taken away here and the control registers are timed by clk
# through their gate. The caller reads the constraints again afterwards.
set_case_analysis 0 [get_ports test_mode]
delete_generated_clock [get_clocks ctl_clk]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_level.tcl]

# subtrees: each gate, and the ungated registers below the mux
set roots $gates
foreach name $gates {
  set sinks($name) [clock_sinks [output_net [$block findInst $name]]]
}
set free_pins {}
foreach head $free_heads {
  lappend free_pins [get_pins [escape [$head getName]]/A]
}
if {$free_heads != {}} {
  lappend roots ungated
  set sinks(ungated) {}
  foreach head $free_heads {
    lappend sinks(ungated) {*}[clock_sinks [output_net $head]]
  }
}

foreach name $roots {
  if {$sinks($name) == {}} {
    error "clock balance: no clock sink below $name"
  }
  set before($name) [mean_arrival $sinks($name)]
}

# The gate cell comes in one drive strength, and in run 014 it took up to 3 ns
# at the slow corner to drive its subtree's routed wire. Every subtree's wire is
# driven by a strong buffer beside its gate instead, and the balancing delay
# cells go between the two, where they drive only the next cell.
proc add_chain_cell {name cell count} {
  upvar 1 block block dbu dbu mux mux root_net root_net free_heads free_heads free_pins free_pins
  if {$name == "ungated"} {
    set anchor $mux
  } else {
    set anchor [$block findInst $name]
  }
  lassign [$anchor getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 10.0}]]
  set label "clock_balance_[string map {. _} $name]_$count"
  if {$name == "ungated"} {
    insert_buffer -buffer_cell $cell -net [get_nets [escape [$root_net getName]]] -load_pins $free_pins \
      -location $location -buffer_name $label -net_name $label
    set new_buffer [driver_inst [[[lindex $free_heads 0] findITerm A] getNet]]
    set free_heads [list $new_buffer]
    set free_pins [list [get_pins [escape [$new_buffer getName]]/A]]
  } else {
    set net [output_net $anchor]
    insert_buffer -buffer_cell $cell -net [get_nets [escape [$net getName]]] -location $location \
      -buffer_name $label -net_name $label
  }
}

foreach name $roots {
  add_chain_cell $name sg13g2_buf_16 0
}
set target 0.0
foreach name $roots {
  set driven($name) [mean_arrival $sinks($name)]
  set target [expr {max($target, $driven($name))}]
}

set tolerance 0.05
set added [llength $roots]
foreach name $roots {
  set count 1
  set mean $driven($name)
  while {$target - $mean > $tolerance} {
    set deficit [expr {$target - $mean}]
    if {$deficit > 0.62} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$deficit > 0.23} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    add_chain_cell $name $cell $count
    incr count
    incr added
    set new_mean [mean_arrival $sinks($name)]
    if {$new_mean - $mean < 0.01} {
      error "clock balance: $cell below $name added no delay"
    }
    set mean $new_mean
    if {$count > 40} {
      error "clock balance: $name still [format %.3f [expr {$target - $mean}]] ns short after 40 cells"
    }
  }
  set after($name) $mean
  set chain($name) $count
}

puts "clock balance: target [format %.3f $target] ns, $added cells below the root gates and the mux"
puts [format "%-36s %6s %8s %8s %8s %6s" subtree sinks before driven after cells]
foreach name $roots {
  puts [format "%-36s %6d %8.3f %8.3f %8.3f %6d" $name [llength $sinks($name)] $before($name) $driven($name) \
    $after($name) $chain($name)]
}
unset_case_analysis [get_ports test_mode]
