foreach library $::env(BREAKDOWN_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(BREAKDOWN_NETLIST)
link_design mtf

read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BREAKDOWN_SPEF)

# activity of the window
read_vcd -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_VCD)
report_activity_annotation
report_power -format json -digits 6

# Every cell with its power and output nets. A cell is in the Clock group when
# all of its outputs are in the clock network, as report_power decides it.
set scene [sta::cmd_scene]
set cells [open $::env(BREAKDOWN_CELLS) w]
set clock_nets {}
foreach inst [get_cells *] {
  set clock 1
  set nets {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net != "" && $net != "NULL"} {
      lappend nets [get_full_name $net]
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $cells "cell [get_full_name $inst] [get_property $inst ref_name] $clock $internal $switching $leakage $nets"
  if {$clock} {
    lappend clock_nets {*}$nets
  }
}
close $cells

# pin and wire capacitance of the nets that clock cells drive
file delete $::env(BREAKDOWN_NETS)
foreach net [lsort -unique $clock_nets] {
  report_net -digits 8 $net >> $::env(BREAKDOWN_NETS)
}

# The flops' clock pins are given no edges, with their duty kept for the
# when-conditions of the data pins, so the flops' internal power that remains
# is the data side. The macros' clock pins keep their activity.
set flops {}
set duties {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match sg13g2_* [get_property $inst ref_name]]} {
    lappend flops $inst
    lappend duties [list $pin [lindex [get_property $pin activity] 1]]
  }
}
# every activity is read before the first is set, because each setting
# makes the next reading propagate the activities anew
foreach pair $duties {
  lassign $pair pin duty
  sta::set_power_pin_activity $pin 0.0 $duty
}
report_power -format json -digits 6

set stream [open $::env(BREAKDOWN_FLOPS) w]
foreach inst $flops {
  puts $stream "flop [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]"
}
close $stream
