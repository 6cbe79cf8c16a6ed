proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold shift: $name is not set"
  }
  return $::env($name)
}

set database [need HOLD_DATABASE]
set spef [need HOLD_SPEF]
set libraries [need HOLD_LIBERTY]
set sdc [need HOLD_SDC]
set mode [need HOLD_MODE]
set corner [need HOLD_CORNER]
set root [need HOLD_ROOT]
set traced [need HOLD_ENDPOINT]
set out [need HOLD_OUT]
foreach file [concat $database $spef $libraries $sdc] {
  if {![file readable $file]} {
    error "hold shift: cannot read $file"
  }
}

# nets to find on each path
set watched {}
set in [open [need HOLD_NETS]]
foreach name [split [read $in] "\n"] {
  if {[string trim $name] ne ""} {
    dict set watched [string map {\\ {}} [string trim $name]] 1
  }
}
close $in

# libraries, layout and parasitics
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database

# The SPEF is read before and again after the SDC, because an SDC that asks
# for a clock arrival keeps each net's reduced model from the first reading.
proc parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
parasitics $spef

# constraints of the mode, then propagated clocks and on-chip variation
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
parasitics $spef

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  sta::get_full_name $object
}

proc net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return -
  }
  string map {\\ {}} [sta::get_full_name $net]
}

proc crossed {path} {
  if {$path eq "NULL"} {
    return -
  }
  set found {}
  foreach pin [$path pins] {
    set net [net_of $pin]
    if {[dict exists $::watched $net] && $net ni $found} {
      lappend found $net
    }
  }
  if {$found eq {}} {
    return -
  }
  join $found ,
}

# the clock pin of the capture register and its net, the leaf
proc leaf {path} {
  if {$path eq "NULL"} {
    return {- -}
  }
  set pin [$path pin]
  list [name $pin] [net_of $pin]
}

set stream [open $out w]
puts $stream [join [list view $mode $corner [ns [sta::worst_slack_cmd min]]] \t]

# every endpoint of a minimum-delay check, its slack and the leaf that clocks it
set count 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000] {
  set capture [$end target_clk_path]
  puts $stream [join [list min [$end check_role] [name [$end pin]] [ns [$end slack]] \
    [name [get_property $end startpoint]] {*}[leaf $capture] [crossed $capture] [crossed [$end path]]] \t]
  incr count
}
if {$count == 0} {
  error "hold shift: no hold endpoint in $mode at $corner"
}

# the traced endpoint, both clock paths in full
set pins [get_pins -quiet $traced]
if {[llength $pins] != 1} {
  error "hold shift: no pin $traced"
}
set ends [sta::find_timing_paths -path_delay min -to $pins -group_path_count 1]
if {[llength $ends] != 1} {
  error "hold shift: no hold path to $traced"
}
set end [lindex $ends 0]
puts $stream [join [list traced [name [$end pin]] [ns [$end slack]] [name [get_property $end startpoint]]] \t]
foreach {side path} [list capture [$end target_clk_path] launch [$end path]] {
  foreach pin [$path pins] {
    puts $stream [join [list pin $side [name $pin] [net_of $pin]] \t]
  }
}
report_checks -path_delay min -to $pins -format full_clock_expanded -fields {slew cap fanout input_pins} \
  -digits 4 > [file rootname $out].rpt

puts $stream [join [list end $count] \t]
close $stream
puts "hold shift: $mode $corner, $count hold endpoints, worst [ns [sta::worst_slack_cmd min]] ns"
