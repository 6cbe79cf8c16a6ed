# The clock mux sits on the bottom edge above the clk pin and the unit and macro
# clock gates in the rows above it, so that every gated tree starts at the root.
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

# the row segment at height y that holds x
proc row_at {block y x} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row at $y holds $x"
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
set first [row_at $block [lindex $rows 0] $root_x]
set mux_width [[[$block findInst u_clock_reset.u_clock_mux.u_cell] getMaster] getWidth]
put $block u_clock_reset.u_clock_mux.u_cell [expr {$root_x - $mux_width / 2}] $first

# unit gates, then the macro gates, six a row, centred on the mux
set gates {}
foreach unit {in init flood node walk out bist ctl} {
  lappend gates u_clock_reset.u_${unit}_gate.u_cell
}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[string match "u_*.u_clock_gate.u_cell" [$inst getName]]} {
    lappend macro_gates [$inst getName]
  }
}
lappend gates {*}[lsort $macro_gates]
if {[llength $gates] != 21} {
  error "clock root: [llength $gates] gates found, 8 unit and 13 macro gates expected"
}
set per_row 6
set width [[[$block findInst [lindex $gates 0]] getMaster] getWidth]
for {set index 0} {$index * $per_row < [llength $gates]} {incr index} {
  set row [row_at $block [lindex $rows [expr {$index + 1}]] $root_x]
  set site [[$row getSite] getWidth]
  set x [expr {max($root_x - $per_row * ($width + $site) / 2, [[$row getBBox] xMin])}]
  foreach gate [lrange $gates [expr {$per_row * $index}] [expr {$per_row * $index + $per_row - 1}]] {
    set x [put $block $gate $x $row]
    set x [expr {$x + $site}]
  }
}
puts "clock root: mux and [llength $gates] gates fixed at x [expr {$root_x / double($dbu)}] um on the bottom rows"
