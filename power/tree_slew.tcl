# worst transition at the clock pins of the tree at the slow corner, from
# placement parasitics, against the Liberty limits; DATABASE and REPORT from
# the environment

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow
read_db $::env(DATABASE)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $kit_dir/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
  set copy $platform_dir/lib/[file tail $lib]
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_sdc [file dirname [info script]]/../constraints/func.sdc
set ::env(PLATFORM_DIR) $platform_dir
set ::env(CORNERS) slow
source [file dirname [info script]]/../flow/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins [string map {[ \[ ] \]} $name]]
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
set out [open $::env(REPORT) w]
puts $out [format "clock pins %d, worst transition %.3f ns at %s" $pins $worst $worst_pin]
puts $out $violations
close $out
puts [format "tree slew: worst %.3f ns at %s" $worst $worst_pin]
