# The clock mux sits on the bottom edge above the clk pin and the unit clock
# gates in the two rows above it, so that every gated tree starts at the root.
# They are fixed before global placement.

source $::env(OBJECTS_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach pin $plan::pins {
  lassign $pin names layer pin_x pin_y
  if {$names == "clk"} {
    set root_x [expr {round($pin_x * $dbu)}]
  }
}

proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "no row starts at $y"
}

proc put {block name x row} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "clock cell $name not found"
  }
  set site [[$row getSite] getWidth]
  set x [expr {$x - $x % $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return [expr {$x + [[$inst getMaster] getWidth]}]
}

set rows {}
foreach row [$block getRows] {
  lappend rows [[$row getBBox] yMin]
}
set rows [lsort -unique -integer $rows]
set first [row_at $block [lindex $rows 0]]
set mux_width [[[$block findInst u_clock_reset.u_clock_mux.u_cell] getMaster] getWidth]
put $block u_clock_reset.u_clock_mux.u_cell [expr {$root_x - $mux_width / 2}] $first

# four gates a row, centred on the mux
set gates {in init flood node walk out bist ctl}
foreach index {0 1} {
  set row [row_at $block [lindex $rows [expr {$index + 1}]]]
  set names [lrange $gates [expr {4 * $index}] [expr {4 * $index + 3}]]
  set width [[[$block findInst u_clock_reset.u_in_gate.u_cell] getMaster] getWidth]
  set x [expr {$root_x - 2 * $width - 2 * [[$row getSite] getWidth]}]
  foreach gate $names {
    set x [put $block u_clock_reset.u_${gate}_gate.u_cell $x $row]
    set x [expr {$x + [[$row getSite] getWidth]}]
  }
}
puts "clock root: mux and [llength $gates] unit gates fixed at x [expr {$root_x / double($dbu)}] um on the bottom rows"
