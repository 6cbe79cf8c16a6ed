# Antenna diodes at the hardened blocks.
#
# The SRAM macros' own wires and gates lie inside them, where check_antennas
# does not see them: an input pin's own metal takes up to 41% of the kit's
# cumulative limit of 200, and an output's driver joins the pin only through
# the macro's metal, so a gate that a macro output drives is not protected at
# the lower metals. Every macro input pin gets a diode of its own beside it,
# and every cell input on a net that a macro output drives gets one beside
# that cell, whatever the antenna repair finds.
#
# macro_diodes places the diodes that are missing and returns their number.
# A diode serves one target only, the nearest target of its net within
# ::macro_diode_reach microns, which covers how far legalization moves a diode
# from its first place beside the dense pins of a macro edge (84 um at most on
# release 1.4 before routing, 114 um after the route repair). A target with no
# diode within reach gets a new one each time, so the reach must cover what
# legalization does, or each ECO round would place another. The caller
# legalizes the new cells.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach 150.0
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

# Each target is matched to the nearest free diode of its net within reach;
# those left get a new one. Returns the number placed.
proc ::macro_diodes {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master == "NULL"} {
    error "macro_diodes: no master $::macro_diode_master"
  }
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $next} {
      set next [expr {$number + 1}]
    }
  }
  set used {}
  set placed 0
  set counts [dict create macro 0 load 0]
  foreach target [macro_diode_targets $block] {
    lassign $target iterm kind
    dict incr counts $kind
    set net [$iterm getNet]
    set here [macro_diode_centre $iterm]
    set best ""
    set best_distance $reach
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![macro_diode_is_diode $inst] || [dict exists $used [$inst getName]]} {
        continue
      }
      set distance [macro_diode_distance $here [macro_diode_centre $other]]
      if {$distance <= $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best != ""} {
      dict set used [$best getName] 1
      continue
    }
    set name macro_diode_$next
    incr next
    set diode [odb::dbInst_create $block $master $name]
    lassign [macro_diode_site $iterm $kind] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set used $name 1
    incr placed
  }
  global_connect
  puts "macro_diodes $label: [dict get $counts macro] macro inputs, [dict get $counts load] loads of macro outputs,\
    $placed diodes placed"
  return $placed
}

# After legalization: each target's distance to the nearest diode of its net,
# the largest and how many are beyond reach. Returns the number beyond reach.
proc ::macro_diodes_report {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set far 0
  set worst 0
  set worst_pin ""
  set total 0
  foreach target [macro_diode_targets $block] {
    lassign $target iterm kind
    incr total
    set here [macro_diode_centre $iterm]
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
      if {[macro_diode_is_diode [$other getInst]]} {
        set distance [macro_diode_distance $here [macro_diode_centre $other]]
        if {$nearest == "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$nearest == ""} {
      puts "macro_diodes $label: no diode on the net of $name"
      incr far
      continue
    }
    if {$nearest > $reach} {
      puts [format "macro_diodes %s: nearest diode %.1f um from %s" $label [expr {double($nearest) / $dbu}] $name]
      incr far
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_pin $name
    }
  }
  puts [format "macro_diodes %s: %d targets, farthest diode %.1f um (%s), %d beyond %.0f um" $label $total \
    [expr {double($worst) / $dbu}] $worst_pin $far $::macro_diode_reach]
  return $far
}
