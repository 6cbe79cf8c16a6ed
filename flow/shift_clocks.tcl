# Register clock pins that no clock reaches in scan shift, on a database after
# scan stitching. DATABASE and SDC come from the environment.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# spare flops are tied off, clock pin included, and are not counted
set registers 0
set spares 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} {
    incr registers
  } elseif {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spares
  } else {
    incr registers
    lappend unclocked [get_full_name $pin]
  }
}
foreach pin [lrange [lsort $unclocked] 0 19] {
  puts "  unclocked $pin"
}
if {$registers == 0} {
  puts "shift_clocks: FAIL, no register clock pin found"
  exit 1
}
if {[llength $unclocked] > 0} {
  puts "shift_clocks: FAIL, [llength $unclocked] of $registers register clock pins unclocked in $::env(SDC)"
  exit 1
}
puts "shift_clocks: PASS, $registers register clock pins clocked in $::env(SDC), $spares unclocked spare flops not counted"
