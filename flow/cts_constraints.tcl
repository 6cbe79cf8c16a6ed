set block [ord::get_db_block]

# control clock gate
# The builder takes ctl_clk for a separate clock and delays the gate that makes
# it to the full latency of clk, so the control registers would come a whole
# tree late. The gate's clock pin moves to the net of the ungated tree whose
# arrival, plus the gate's own subtree, matches the mean arrival at the core
# registers, and the buffers that fed only the gate are removed.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match "sg13g2_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output != "NULL"} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set control_pins [register_pins ctl_clk]
set control_names {}
foreach pin $control_pins {
  dict set control_names [get_full_name $pin] 1
}
set core_pins {}
foreach pin [register_pins clk] {
  if {![dict exists $control_names [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}
set gate [$block findInst u_clock_reset.u_ctl_gate.u_cell]
set gate_arrival [get_property [get_pins u_clock_reset.u_ctl_gate.u_cell/CLK] arrival_max_rise]
set subtree [expr {[mean_arrival $control_pins] - $gate_arrival}]
set target [expr {[mean_arrival $core_pins] - $subtree}]
lassign [$gate getLocation] gate_x gate_y

set best ""
foreach net [tree_nets [$block findNet clk_root]] {
  set driver [driver_of $net]
  if {$driver == "" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set arrival [get_property [get_pins [string map {[ \[ ] \]} [$inst getName]]/X] arrival_max_rise]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
  if {$arrival > $target || $distance > 200} {
    continue
  }
  if {$best == "" || $arrival > [lindex $best 1]} {
    set best [list $net $arrival $distance]
  }
}
if {$best == ""} {
  error "control clock: no net of the ungated tree within 200 um of the gate arrives by $target ns"
}

set clock_pin [$gate findITerm CLK]
set old [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect [lindex $best 0]
set removed 0
while {[llength [$old getITerms]] == 1} {
  set driver [[driver_of $old] getInst]
  if {![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
    break
  }
  set above [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old
  incr removed
  set old $above
}
estimate_parasitics -placement
puts [format "control clock: gate moved from %.3f to %.3f ns (net %s, %.0f um away), %d buffers removed; control registers %+.3f ns against the core's mean" \
  $gate_arrival [lindex $best 1] [[lindex $best 0] getName] [lindex $best 2] $removed \
  [expr {[mean_arrival $control_pins] - [mean_arrival $core_pins]}]]
unset_case_analysis [get_ports test_mode]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc

repair_timing_helper
detailed_placement
check_placement -verbose
