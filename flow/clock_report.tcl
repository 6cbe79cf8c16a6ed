# Clock insertion delay and skew by region of the L, SRAM clock pins against
# their read-data registers, and the unit clock gates' distance from the root.
# DATABASE, CORNER (slow or fast) and optionally SPEF and REPORT come from the
# environment.

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

define_corners $corner
read_db $::env(DATABASE)

# Liberty as sign-off's timing reads it: the flow platform's copy where it
# has one (they differ from the kit's), the kit's otherwise (1024x32).
read_liberty -corner $corner $platform_dir/sg13g2_stdcell_$corner_name.lib
foreach lib [glob $kit_dir/sg13g2_sram/lib/*_$macro_corner.lib] {
    set copy $platform_dir/[file tail $lib]
    read_liberty -corner $corner [expr {[file exists $copy] ? $copy : $lib}]
}
read_sdc [file dirname [info script]]/../constraints/func.sdc
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(CORNERS) $corner
source [file dirname [info script]]/layer_rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 1 > /dev/null

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc region {x y} {
    upvar half_x half_x half_y half_y
    if {$y >= $half_y} {
        return top_left
    }
    return [expr {$x < $half_x ? "bottom_left" : "bottom_right"}]
}

proc centre {inst} {
    upvar dbu dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc escape {name} {
    return [string map {[ \[ ] \]} $name]
}

proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean]
}

if {[info exists ::env(REPORT)]} {
    set out [open $::env(REPORT) w]
} else {
    set out stdout
}
puts $out "database $::env(DATABASE), corner $corner"

# register sinks
set arrivals [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![string match "sg13g2_*df*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins [escape $name]/CLK]
    set kind flop
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival > 1e10 || $arrival < -1e10} {
        continue
    }
    lassign [centre $inst] x y
    dict lappend arrivals [list $kind [region $x $y]] $arrival
    dict set by_name $name $arrival
}

puts $out "\nflop clock arrival (ns) by region: count, min, max, mean, skew"
set all {}
foreach key [lsort [dict keys $arrivals]] {
    lassign $key kind where
    if {$kind != "flop"} {
        continue
    }
    set values [dict get $arrivals $key]
    lappend all {*}$values
    lassign [stats $values] count low high mean
    puts $out [format "  %-13s %6d  %6.3f  %6.3f  %6.3f  %6.3f" $where $count $low $high $mean [expr {$high - $low}]]
}
lassign [stats $all] count low high mean
puts $out [format "  %-13s %6d  %6.3f  %6.3f  %6.3f  %6.3f" all $count $low $high $mean [expr {$high - $low}]]
set mean_all $mean
set skew_all [expr {$high - $low}]

# macro clock pins against their read-data registers
puts $out "\nSRAM clock pin against its read-data registers (ns): pin, registers' mean, difference"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set wrapper [lindex [split $name .] 0]
    set pin [get_pins [escape $name]/A_CLK]
    set arrival [get_property $pin arrival_max_rise]
    set captures {}
    dict for {flop value} $by_name {
        if {[string match "$wrapper.rdata*" $flop] || [string match "$wrapper.?_rdata*" $flop]} {
            lappend captures $value
        }
    }
    if {$captures == {}} {
        puts $out "  $name: no read-data registers found"
        continue
    }
    lassign [stats $captures] count low high mean
    lassign [centre $inst] x y
    puts $out [format "  %-34s %-12s %6.3f  %6.3f  %+6.3f  (%d registers, %.3f to %.3f)" \
        $name [region $x $y] $arrival $mean [expr {$arrival - $mean}] $count $low $high]
}

# unit clock gates
set root [$block findInst u_clock_reset.u_clock_mux.u_cell]
if {$root == "NULL"} {
    puts $out "\nclock mux u_clock_reset.u_clock_mux.u_cell not found"
    exit 1
}
lassign [centre $root] root_x root_y
puts $out [format "\nclock mux at (%.1f, %.1f)\nunit clock gates: distance from the mux (um), clock arrival at the gate (ns)" $root_x $root_y]
foreach inst [$block getInsts] {
    if {![string match "*_gate.u_cell" [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set arrival [get_property [get_pins [escape [$inst getName]]/CLK] arrival_max_rise]
    puts $out [format "  %-36s %7.1f  %6.3f" [$inst getName] [expr {abs($x - $root_x) + abs($y - $root_y)}] $arrival]
}

# subtrees of the root: the gates beside the mux and clock_free_root
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc is_tree_cell {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]
}

proc subtree_sinks {net} {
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
            if {[string match "RM_IHPSG13_*" $master]} {
                lappend sinks [escape [$inst getName]]/[[$iterm getMTerm] getName]
            } elseif {[is_tree_cell $master] || $master == "sg13g2_slgcp_1"} {
                set output [output_net $inst]
                if {$output != "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] == "CLK"} {
                lappend sinks [escape [$inst getName]]/CLK
            }
        }
    }
    return $sinks
}

puts $out "
subtrees of the root: sinks, arrival min, max, mean, skew (ns)"
set subtree_means {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match "*_gate.u_cell" $name] && $name != "clock_free_root"} {
        continue
    }
    set values {}
    foreach pin [subtree_sinks [output_net $inst]] {
        lappend values [get_property [get_pins $pin] arrival_max_rise]
    }
    if {$values == {}} {
        puts $out "  $name: no sinks"
        continue
    }
    lassign [stats $values] count low high mean
    lappend subtree_means $mean
    puts $out [format "  %-36s %5d  %6.3f  %6.3f  %6.3f  %6.3f" $name $count $low $high $mean [expr {$high - $low}]]
}
lassign [stats $subtree_means] count low high mean
set spread [expr {$high - $low}]
puts $out [format "  spread of the subtree means: %.3f ns" $spread]

# cells of the clock network that no gate stops
set mux_output [output_net $root]
set always {}
set pending [list $mux_output]
while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_tree_cell $master]} {
            lappend always [escape [$inst getName]]
            lappend pending [output_net $inst]
        } elseif {$master == "sg13g2_slgcp_1"} {
            lappend always [escape [$inst getName]]
        }
    }
}
lappend always [escape [$root getName]]
sta::redirect_string_begin
report_power -instances [get_cells $always]
set text [sta::redirect_string_end]
set total 0.0
foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        set total [expr {$total + [lindex $line 3]}]
    }
}
puts $out [format "\nalways-running clock cells (mux, gates, ungated buffers): %d, %.3f mW at full activity of clk" \
    [llength $always] [expr {$total * 1e3}]]

# the budget of the specification (Clocks), at the slow corner after extraction
set verdicts {}
lappend verdicts [list "insertion delay, mean over the registers" $mean_all 4.0]
lappend verdicts [list "skew, latest minus earliest register" $skew_all 0.6]
lappend verdicts [list "spread of the subtrees' mean arrivals" $spread 0.2]
set failed 0
puts $out "\nbudget (ns): figure, limit"
foreach verdict $verdicts {
    lassign $verdict name value limit
    set pass [expr {$value <= $limit}]
    if {!$pass} {
        incr failed
    }
    puts $out [format "  %-4s %-42s %6.3f  %5.2f" [expr {$pass ? "PASS" : "FAIL"}] $name $value $limit]
}

if {$out != "stdout"} {
    close $out
}
if {$failed > 0} {
    puts "clock tree: $failed of [llength $verdicts] budget figures over their limits"
    exit 1
}
