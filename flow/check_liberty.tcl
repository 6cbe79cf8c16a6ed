# Worst setup and hold slack of every port, either flat on the final database
# or on the timing model in a one-instance wrapper. CORNER, SDC, SLACKS and
# either DATABASE and SPEF (flat) or MODEL, EARLY_MODEL and WRAPPER (model)
# come from the environment.
set corner $::env(CORNER)
set libraries [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cell_corner macro_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The flat side reads the database, as the model maker does, because the
# netlist of the views leaves out the antenna diodes and so their load.
if {[info exists ::env(MODEL)]} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -max $::env(MODEL)
  read_liberty -min $::env(EARLY_MODEL)
  read_verilog $::env(WRAPPER)
  link_design mtf_trial
} else {
  read_db $::env(DATABASE)
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  if {![llength $macros]} {
    error "$::env(DATABASE) holds no SRAM macro"
  }
  foreach macro [lsort -unique $macros] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  read_spef $::env(SPEF)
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
  if {$direction ni {input output inout}} {
    continue
  }
  if {$direction eq "input"} {
    set from [list -from $port]
  } else {
    set from [list -to $port]
  }
  puts $handle "$name $direction [worst max {*}$from] [worst min {*}$from]"
}
close $handle

# latency of each folded clock's registers, with and without its definition
set handle [open $::env(SDC)]
set definitions [regexp -all -inline -line {^# folded onto clk: (create_generated_clock .*)$} [read $handle]]
close $handle
if {[info exists ::env(LATENCY)] && [llength $definitions]} {
  set folded [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set folded [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach {line definition} $definitions {
    eval $definition
  }
  set_propagated_clock [all_clocks]
  set handle [open $::env(LATENCY) w]
  foreach {line definition} $definitions {
    if {![regexp -- {-name (\S+)} $definition -> name]} {
      error "folded clock without a name: $definition"
    }
    set count 0
    set late 0.0
    set early 0.0
    foreach pin [all_registers -clock $name -clock_pins] {
      lassign [dict get $folded [get_full_name $pin]] folded_late folded_early
      set late [expr {max($late, abs([get_property $pin arrival_max_rise] - $folded_late))}]
      set early [expr {max($early, abs([get_property $pin arrival_min_rise] - $folded_early))}]
      incr count
    }
    puts $handle "$name $count [format %.4f $late] [format %.4f $early]"
  }
  close $handle
}
