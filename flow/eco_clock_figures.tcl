# Register clock arrivals and subtree means with the definitions of the
# clock-tree report (flow/clock_report.tcl): every flop's CLK pin, and the
# sinks below each unit clock gate and clock_free_root, macros included.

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

proc eco_subtree_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "*_gate.u_cell" $name] || $name == "clock_free_root"} {
      lappend roots $name
    }
  }
  return [lsort $roots]
}

proc eco_flop_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match "sg13g2_*df*" [$master getName]]} {
      continue
    }
    set arrival [get_property [get_pins [eco_escape [$inst getName]]/CLK] arrival_max_rise]
    if {$arrival == "" || $arrival > 1e10 || $arrival < -1e10} {
      continue
    }
    lappend arrivals [$inst getName] $arrival
  }
  return $arrivals
}

# mean, sink count, earliest and latest arrival of each subtree
proc eco_subtree_means {} {
  set block [ord::get_db_block]
  set means {}
  foreach name [eco_subtree_roots] {
    set values {}
    foreach pin [eco_clock_sinks [eco_output_net [$block findInst $name]]] {
      lappend values [get_property [get_pins $pin] arrival_max_rise]
    }
    if {$values == {}} {
      continue
    }
    lappend means $name [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $means
}
