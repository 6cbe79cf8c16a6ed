# Worst setup and hold slack of every port under one SDC, on the final
# database at one corner. DATABASE, CORNER, SPEF, SDC and SLACKS come from
# the environment.
set corner $::env(CORNER)
set libraries [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cell_corner macro_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set handle [open $::env(SLACKS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} {
    continue
  }
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $handle "$name $direction [worst max $from $port] [worst min $from $port]"
}
close $handle
