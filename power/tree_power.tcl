# Power of the clock network at full load on a database from the tree step on,
# with each clock gate's output toggling at the rate that its registers' clock
# pins showed in a bench trace. DATABASE, ACTIVITY and REPORT come from the
# environment, SPEF optionally; without it the wires are estimated from placement.

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners typ
read_db $::env(DATABASE)
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $kit_dir/sg13g2_sram/lib/*_typ_1p20V_25C.lib] {
  set copy $platform_dir/lib/[file tail $lib]
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# clock rates of the trace, by instance
set rates [dict create]
set stream [open $::env(ACTIVITY)]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3 && [string index $line 0] != "#"} {
    dict set rates [lindex $line 0]/[lindex $line 1] [lindex $line 2]
  }
}
close $stream

proc escape {name} {
  return [string map {[ \[ ] \]} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# registers below a gate, through buffers only
proc gate_registers {inst} {
  set found {}
  set pending [list [output_net $inst]]
  while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend pending [output_net $load]
      } elseif {[[$iterm getMTerm] getName] == "CLK" && $master != "sg13g2_slgcp_1"} {
        lappend found [string map {"\\\[" "\[" "\\\]" "\]"} [$load getName]]
      }
    }
  }
  return $found
}

# Activities set ahead of the first power report came out about 140 times too
# high (1,978 mW against 14.4), so the report runs once first.
sta::redirect_string_begin
report_power
sta::redirect_string_end

# Register-enable gates are numbered afresh by each synthesis, so a gate takes
# the mean rate of its registers; a root gate keeps its own name.
set block [ord::get_db_block]
set gates 0
set matched 0
set missing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set name [$inst getName]
  if {[dict exists $rates $name/GCLK] && [string match "*u_cell" $name]} {
    set rate [dict get $rates $name/GCLK]
  } else {
    set total 0.0
    set count 0
    foreach register [gate_registers $inst] {
      if {[dict exists $rates $register/CLK]} {
        set total [expr {$total + [dict get $rates $register/CLK]}]
        incr count
      }
    }
    if {$count == 0} {
      lappend missing $name
      continue
    }
    set rate [expr {$total / $count}]
  }
  incr matched
  # OpenSTA refuses an activity of 0, and a gate stopped through the window
  # gets one edge in a million cycles
  set activity [expr {max(2.0 * $rate, 2e-6)}]
  set_power_activity -pins [get_pins [escape $name]/GCLK] -activity $activity -duty 0.5
}
if {$missing != {}} {
  puts "tree power: no rate for [llength $missing] gates: [lrange $missing 0 9]"
  exit 1
}

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set groups [dict create]
foreach line [split $text "\n"] {
  if {[llength $line] == 6 && [string is double -strict [lindex $line 4]]} {
    dict set groups [lindex $line 0] [lindex $line 4]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    puts "tree power: no $group line in the power report"
    exit 1
  }
}

set cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set net [output_net $inst]
  if {$net != "NULL" && [$net getSigType] == "CLOCK" && $master != "sg13g2_slgcp_1"} {
    dict incr cells $master
  }
}

set out [open $::env(REPORT) w]
puts $out "database $::env(DATABASE)"
puts $out "activity $::env(ACTIVITY), $matched of $gates gates"
puts $out [format "clock network %.3f mW, sequential %.3f mW, combinational %.3f mW (vectorless data)" \
  [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * [dict get $groups Sequential]}] \
  [expr {1e3 * [dict get $groups Combinational]}]]
foreach master [lsort [dict keys $cells]] {
  puts $out "clock cells $master [dict get $cells $master]"
}
close $out
puts "tree power: [format %.3f [expr {1e3 * [dict get $groups Clock]}]] mW in the clock network"
