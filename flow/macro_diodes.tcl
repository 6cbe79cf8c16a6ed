# Antenna diodes at the hardened blocks.
#
# The SRAM macros' own wires and gates lie inside them, where check_antennas
# does not see them: an input pin's own metal takes a share of the kit's
# cumulative limit of 200 (ANTENNAMAXAREACAR up to 62.7 in the SRAMs' LEFs),
# and an output's driver joins the pin only through the macro's metal, so a
# gate that a macro output drives is not protected at the lower metals. Every macro input pin gets a diode of its own beside it,
# and every cell input on a net that a macro output drives gets one beside
# that cell, whatever the antenna repair finds.
#
# macro_diodes places the diodes that are missing and returns their number.
# Each diode names the pin that it serves in the property macro_diode_for, so
# a target keeps its own diode wherever legalization has put it, and a later
# call places one only for a new target; a target that repair has moved to
# another net takes its own diode along. The caller legalizes the new cells.

set ::macro_diode_master sg13g2_antennanp
# the report lists each target whose diode lies farther than this (um)
set ::macro_diode_far 100.0
# rows stop this far from a macro's edges (flow/rows.tcl)
set ::macro_diode_halo_x 20.0
set ::macro_diode_halo_y 5.0

proc ::macro_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] == "CORE_ANTENNACELL"}]
}

proc ::macro_diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# targets: {iterm kind} where kind is macro (a macro input) or load (a cell
# input that a macro output drives)
proc ::macro_diode_targets {block} {
  set targets {}
  set seen {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $iterm macro]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock] || [macro_diode_is_diode $load_inst]} {
            continue
          }
          set key [$load_inst getName]/[[$load getMTerm] getName]
          if {[dict exists $seen $key]} {
            continue
          }
          dict set seen $key 1
          lappend targets [list $load load]
        }
      }
    }
  }
  return $targets
}

# where a new diode goes before legalization (database units)
proc ::macro_diode_site {iterm kind} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  lassign [macro_diode_centre $iterm] x y
  set width [$master getWidth]
  set height [$master getHeight]
  if {$kind == "load"} {
    return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
  }
  # just outside the rows' cut on the macro edge nearest the pin
  set box [[$iterm getInst] getBBox]
  set halo_x [expr {round($::macro_diode_halo_x * $dbu)}]
  set halo_y [expr {round($::macro_diode_halo_y * $dbu)}]
  set gaps [list [list bottom [expr {$y - [$box yMin]}]] [list top [expr {[$box yMax] - $y}]] \
              [list left [expr {$x - [$box xMin]}]] [list right [expr {[$box xMax] - $x}]]]
  set side [lindex [lsort -integer -index 1 $gaps] 0 0]
  switch $side {
    bottom {return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo_y - $height}]]}
    top {return [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo_y}]]}
    left {return [list [expr {[$box xMin] - $halo_x - $width}] [expr {$y - $height / 2}]]}
    right {return [list [expr {[$box xMax] + $halo_x}] [expr {$y - $height / 2}]]}
  }
}

proc ::macro_diode_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::macro_diode_key {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the diode that serves each target, by the target's key
proc ::macro_diode_owners {block} {
  set owners {}
  foreach inst [$block getInsts] {
    if {![macro_diode_is_diode $inst]} {
      continue
    }
    set property [odb::dbStringProperty_find $inst macro_diode_for]
    if {$property != "NULL"} {
      dict set owners [$property getValue] $inst
    }
  }
  return $owners
}

# Returns the number of diodes placed.
proc ::macro_diodes {label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master == "NULL"} {
    error "macro_diodes: no master $::macro_diode_master"
  }
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $next} {
      set next [expr {$number + 1}]
    }
  }
  set owners [macro_diode_owners $block]
  set placed 0
  set joined 0
  set counts [dict create macro 0 load 0]
  foreach target [macro_diode_targets $block] {
    lassign $target iterm kind
    dict incr counts $kind
    set net [$iterm getNet]
    set key [macro_diode_key $iterm]
    if {[dict exists $owners $key]} {
      # a target that repair has moved to another net takes its diode along,
      # so that no diode is left on the old net and the loads of both nets
      # stay as repair left them
      set pin [[dict get $owners $key] findITerm A]
      if {[$pin getNet] != $net} {
        if {[$pin getNet] != "NULL"} {
          $pin disconnect
        }
        $pin connect $net
        incr joined
      }
      continue
    }
    set name macro_diode_$next
    incr next
    set diode [odb::dbInst_create $block $master $name]
    lassign [macro_diode_site $iterm $kind] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode macro_diode_for $key
    incr placed
  }
  global_connect
  puts "macro_diodes $label: [dict get $counts macro] macro inputs, [dict get $counts load] loads of macro outputs,\
    $placed diodes placed, $joined joined to their pin's net"
  return $placed
}

# After legalization: each target's distance to its own diode, the largest,
# and those farther than ::macro_diode_far. Returns the number of targets
# without a diode of their own on their net.
proc ::macro_diodes_report {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far_limit [expr {round($::macro_diode_far * $dbu)}]
  set owners [macro_diode_owners $block]
  set missing 0
  set far 0
  set worst 0
  set worst_pin ""
  set total 0
  foreach target [macro_diode_targets $block] {
    lassign $target iterm kind
    incr total
    set key [macro_diode_key $iterm]
    if {![dict exists $owners $key] || [[[dict get $owners $key] findITerm A] getNet] != [$iterm getNet]} {
      puts "macro_diodes $label: no diode of its own at $key"
      incr missing
      continue
    }
    set distance [macro_diode_distance [macro_diode_centre $iterm] \
                    [macro_diode_centre [[dict get $owners $key] findITerm A]]]
    if {$distance > $far_limit} {
      puts [format "macro_diodes %s: diode %.1f um from %s" $label [expr {double($distance) / $dbu}] $key]
      incr far
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_pin $key
    }
  }
  puts [format "macro_diodes %s: %d targets, %d without a diode, farthest diode %.1f um (%s), %d beyond %.0f um" \
    $label $total $missing [expr {double($worst) / $dbu}] $worst_pin $far $::macro_diode_far]
  return $missing
}
