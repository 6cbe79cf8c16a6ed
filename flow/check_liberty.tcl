# Worst setup and hold slack of every port, either flat on the final netlist
# or on the timing model in a one-instance wrapper. CORNER, SDC, SLACKS and
# either NETLIST and SPEF (flat) or MODEL and WRAPPER (model) come from the
# environment.
set corner $::env(CORNER)
set libraries [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cell_corner macro_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design mtf_trial
} else {
  foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  read_verilog $::env(NETLIST)
  link_design mtf
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  }
}
read_sdc $::env(SDC)

proc worst {side args} {
  set slack ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
}

set handle [open $::env(SLACKS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $::env(CLOCK_PORTS)} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set from [list -from $port]
  } else {
    set from [list -to $port]
  }
  puts $handle "$name $direction [worst max {*}$from] [worst min {*}$from]"
}
close $handle
