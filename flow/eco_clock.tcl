# Clock balance on extracted parasitics
# The ECO judges the tree as the clock-tree report does: every register's
# clock arrival for skew, and the mean arrival below each unit gate for the
# spread. Figures come from sign-off's view of the routed database, and each
# edit is judged by how far it moves this session's arrivals. Subtree means
# are raised by delay cells between a root gate and its chain, where only
# short wires change, and early registers by a buffer on their own leaf.

set ::eco_clock_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# sinks below the clock mux that no subtree of the report holds
proc ::eco_ungated_sinks {} {
  set block [ord::get_db_block]
  set held {}
  foreach name [eco_subtree_roots] {
    foreach pin [eco_clock_sinks [eco_output_net [$block findInst $name]]] {
      dict set held $pin 1
    }
  }
  set sinks {}
  set mux [$block findInst u_clock_reset.u_clock_mux.u_cell]
  if {$mux == "NULL"} {
    return {}
  }
  foreach pin [eco_clock_sinks [eco_output_net $mux]] {
    if {![dict exists $held $pin]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc ::eco_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The tree step's strong buffer heads the ungated registers. insert_buffer
# appends a number to the names it is given, so it is found by its prefix.
proc ::eco_ungated_head {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clock_balance_ungated_*" [$inst getName]]
        && [[$inst getMaster] getName] == "sg13g2_buf_16"} {
      return $inst
    }
  }
  return "NULL"
}

# ECO delay cells in the chain right below a root
proc ::eco_chain_cells {root} {
  set cells {}
  set net [eco_output_net $root]
  while {$net != "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match "eco_clock_*" [[lindex $loads 0] getName]]} {
      break
    }
    lappend cells [lindex $loads 0]
    set net [eco_output_net [lindex $loads 0]]
  }
  return $cells
}

# Subtree means of sign-off's view, moved by this session's change since
# the baseline. The ungated registers count as one more group when the tree
# step's buffer heads them, although the report leaves them out of the spread.
proc ::eco_balance_means {view_means view_flops tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach name [eco_subtree_roots] {
    if {![dict exists $view_means $name]} {
      continue
    }
    set pins [eco_clock_sinks [eco_output_net [$block findInst $name]]]
    dict set groups $name [list [lindex [dict get $view_means $name] 0] $pins [eco_mean $pins]]
  }
  set ungated [eco_ungated_sinks]
  set head [eco_ungated_head]
  if {$ungated != {} && $head != "NULL"} {
    set total 0.0
    set count 0
    foreach pin $ungated {
      set inst [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getName]
      if {[dict exists $view_flops $inst]} {
        set total [expr {$total + [dict get $view_flops $inst]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set groups ungated [list [expr {$total / $count}] $ungated [eco_mean $ungated]]
    }
  }

  set estimate {}
  dict for {name group} $groups {
    dict set estimate $name [lindex $group 0]
  }

  # trim: a subtree that an earlier round's cells took past the others gets
  # its slowest cell one step faster
  set fixed {}
  dict for {name value} $estimate {
    if {$name == "ungated" || [eco_chain_cells [$block findInst $name]] == {}} {
      lappend fixed $value
    }
  }
  if {$fixed == {}} {
    set fixed [dict values $estimate]
  }
  set reference [tcl::mathfunc::max {*}$fixed]
  set trimmed 0
  dict for {name group} $groups {
    if {$name == "ungated"} {
      continue
    }
    lassign $group view_mean pins base
    for {set step 0} {$step < 6 && [dict get $estimate $name] > $reference + $tolerance} {incr step} {
      set slowest ""
      set rank 99
      foreach cell [eco_chain_cells [$block findInst $name]] {
        set index [lsearch $::eco_clock_steps [[$cell getMaster] getName]]
        if {$index >= 0 && $index < [llength $::eco_clock_steps] - 1 && $index < $rank} {
          set slowest $cell
          set rank $index
        }
      }
      if {$slowest == ""} {
        break
      }
      set master [lindex $::eco_clock_steps [expr {$rank + 1}]]
      replace_cell [eco_escape [$slowest getName]] $master
      dict set estimate $name [expr {$view_mean + [eco_mean $pins] - $base}]
      puts "eco clock: [$slowest getName] below $name now $master, mean [format %.3f [dict get $estimate $name]] ns"
      incr trimmed
    }
  }

  set target [tcl::mathfunc::max {*}[dict values $estimate]]
  set added 0
  dict for {name group} $groups {
    lassign $group view_mean pins base
    set count 0
    while {$target - [dict get $estimate $name] > $tolerance} {
      set strong 0
      if {$name == "ungated"} {
        set anchor $head
        set loads [list [get_pins [eco_escape [$anchor getName]]/A]]
        lassign [$anchor getLocation] x y
      } else {
        set anchor [$block findInst $name]
        set loads {}
        set iterms {}
        foreach iterm [[eco_output_net $anchor] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend iterms $iterm
            lappend loads [get_pins [eco_escape [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
          }
        }
        # a gate that drives its subtree's wire gets a strong buffer first
        if {[llength $iterms] != 1 || ![eco_tree_cell [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
          set strong 1
        }
        lassign [$anchor getLocation] x y
        if {!$strong} {
          lassign [[[lindex $iterms 0] getInst] getLocation] load_x load_y
          set x [expr {($x + $load_x) / 2}]
          set y [expr {($y + $load_y) / 2}]
        }
      }
      set deficit [expr {$target - [dict get $estimate $name]}]
      if {$strong} {
        set cell sg13g2_buf_8
      } elseif {$deficit > 0.62} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$deficit > 0.23} {
        set cell sg13g2_dlygate4sd1_1
      } else {
        set cell sg13g2_buf_2
      }
      set label "eco_clock_[string map {. _} $name]_$count"
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.0}]] \
        -buffer_name $label -net_name $label
      incr count
      incr added
      set mean [expr {$view_mean + [eco_mean $pins] - $base}]
      if {!$strong && $mean - [dict get $estimate $name] < 0.01} {
        error "eco clock: a cell below $name added no delay"
      }
      dict set estimate $name $mean
      if {$count > 20} {
        error "eco clock: $name still [format %.3f [expr {$target - $mean}]] ns short after 20 cells"
      }
    }
    if {$count > 0} {
      puts [format "eco clock: %-36s %8.3f -> %8.3f ns, %d cells" $name $view_mean [dict get $estimate $name] $count]
    }
  }
  set values [dict values $estimate]
  puts [format "eco clock: target %.3f ns, %d cells added, %d trimmed, estimated spread %.3f ns" $target $added \
    $trimmed [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return [expr {$added + $trimmed}]
}

# Registers earlier than the latest by more than goal get a buffer on their
# own leaf, or one more ahead of the buffer that an earlier pass gave them.
# A register whose launched paths would fall under floor of setup slack at
# the slow corner keeps its arrival.
proc ::eco_balance_leaves {view_flops base_flops goal floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set kept {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set now [dict create {*}[eco_flop_arrivals]]
    set estimate {}
    dict for {name arrival} $view_flops {
      if {[dict exists $now $name] && [dict exists $base_flops $name]} {
        dict set estimate $name [expr {$arrival + [dict get $now $name] - [dict get $base_flops $name]}]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $estimate]]
    set bound [expr {$latest - $goal}]
    set leaves {}
    dict for {name arrival} $estimate {
      if {$arrival >= $bound || [dict exists $kept $name]} {
        continue
      }
      set pin [get_pins [eco_escape $name]/CLK]
      set paths [find_timing_paths -from $pin -path_delay max -corner slow -group_path_count 1]
      set need [expr {$bound - $arrival + 0.01}]
      if {$paths != {} && [get_property [lindex $paths 0] slack] - $need < $floor} {
        dict set kept $name 1
        continue
      }
      set iterm [[$block findInst $name] findITerm CLK]
      dict lappend leaves [[$iterm getNet] getName] [list $iterm $arrival]
    }
    if {$leaves == {}} {
      break
    }
    dict for {net_name members} $leaves {
      set net [$block findNet $net_name]
      set driver [eco_driver $net]
      set early [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      set need [expr {$bound - $early + 0.01}]
      if {$driver != "" && [string match "eco_leaf_*" [[$driver getInst] getName]]} {
        # another cell ahead of this pass's buffer
        set inst [$driver getInst]
        set input [get_pins [eco_escape [$inst getName]]/A]
        lassign [$inst getLocation] x y
        set cell [expr {$need > 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        set label "eco_leaf_$added"
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins [list $input] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.0}]] \
          -buffer_name $label -net_name $label
      } else {
        set pins [lmap member $members {eco_pin [eco_iterm_name [lindex $member 0]]}]
        set x [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap member $members {lindex [eco_center [lindex $member 0]] 0}]] / [llength $members]}]]
        set y [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap member $members {lindex [eco_center [lindex $member 0]] 1}]] / [llength $members]}]]
        set label "eco_leaf_$added"
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
          -location [eco_microns [list $x $y]] -buffer_name $label -net_name $label
      }
      incr added
    }
    puts "eco clock: pass $pass, [dict size $leaves] leaves under [format %.3f $bound] ns, $added cells so far"
  }
  puts "eco clock: $added leaf cells, [dict size $kept] early registers kept for setup"
  return $added
}
