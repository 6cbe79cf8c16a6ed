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

sta::redirect_string_begin
check_setup -verbose -no_clock
set listing [sta::redirect_string_end]

set registers [llength [sta::all_registers -clock_pins]]
set unclocked {}
set counted 0
foreach line [split $listing "\n"] {
  if {[regexp {There (?:are|is) (\d+) unclocked register} $line -> count]} {
    set counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unclocked $pin
  } elseif {[string trim $line] ne ""} {
    puts "shift_clocks: FAIL, unread line: $line"
    exit 1
  }
}
if {$counted != [llength $unclocked]} {
  puts "shift_clocks: FAIL, $counted unclocked pins counted but [llength $unclocked] listed"
  exit 1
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
puts "shift_clocks: PASS, $registers register clock pins clocked in $::env(SDC)"
