set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

proc driver_of { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the tie and buffer that drove a scan output in the RTL
proc remove_unloaded { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "OUTPUT" } {
        incr loads
      }
    }
    if { $loads == 0 } {
      set driver [driver_of $net]
      if { $driver != "NULL" } {
        $driver disconnect
        remove_unloaded [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops and their clock edge
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lappend flops $inst
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set falling 0
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  while { $driver != "NULL" } {
    set cell [[[$driver getInst] getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv)_} $cell] } {
      break
    }
    if { [string match sg13g2_inv_* $cell] } {
      set falling [expr { !$falling }]
    }
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  set edge([$inst getName]) $falling
}
if { $unplaced > 0 } {
  error "scan_stitch: $unplaced of [llength $flops] scan flops are not placed"
}

# fixed pairs
# A flop whose output feeds nothing but the D pin of another flop (a
# synchronizer stage, a delay line) is followed by that flop in its chain.
# Its output then feeds the next flop alone, and no chain ends on the first
# stage of a synchronizer.
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if { [[$load getMTerm] getName] == "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]
    && $edge([$inst getName]) == $edge([$next getName]) } {
    set successor([$inst getName]) $next
    set predecessor([$next getName]) $inst
  }
}

# units: runs of fixed pairs, loops broken anywhere
set units {}
set claimed {}
foreach pass {heads loops} {
  foreach inst $flops {
    set name [$inst getName]
    if { [dict exists $claimed $name] || ($pass == "heads" && [info exists predecessor($name)]) } {
      continue
    }
    set unit {}
    while { ![dict exists $claimed $name] } {
      dict set claimed $name 1
      lappend unit $inst
      if { ![info exists successor($name)] } {
        break
      }
      set inst $successor($name)
      set name [$inst getName]
    }
    lappend units $unit
  }
}

# strips of equal flop count, bottom to top
set ranked {}
foreach unit $units {
  lassign [centre [lindex $unit 0]] x y
  lappend ranked [list $y $x $unit]
}
set ranked [lsort -integer -index 0 $ranked]
set total [llength $flops]
set strips {}
set strip {}
set count 0
foreach entry $ranked {
  lappend strip $entry
  incr count [llength [lindex $entry 2]]
  if { $count >= [expr { ([llength $strips] + 1) * $total / double($chain_count) }]
    && [llength $strips] < $chain_count - 1 } {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

# lanes
# Each strip is cut into an even number of lanes, walked left to right and
# back, so that a chain starts and ends at the left edge with the test pins.
# Falling-edge flops lead each chain, so that the chain never passes from a
# rising to a falling edge and needs no lockup latch.
set die [$block getDieArea]
set width [expr { [$die xMax] - [$die xMin] }]
set orders {}
foreach strip $strips {
  set flops_in_strip 0
  foreach entry $strip {
    incr flops_in_strip [llength [lindex $entry 2]]
  }
  set height [expr { max(1, [lindex $strip end 0] - [lindex $strip 0 0]) }]
  set lanes [expr { 2 * max(1, round(sqrt($flops_in_strip * $height / (3.0 * $width)) / 2)) }]
  set lanes [expr { min($lanes, max(2, [llength $strip] & ~1)) }]
  set order {}
  foreach falling {1 0} {
    set group {}
    foreach entry $strip {
      if { $edge([[lindex $entry 2 0] getName]) == $falling } {
        lappend group $entry
      }
    }
    set size [llength $group]
    for { set lane 0 } { $lane < $lanes } { incr lane } {
      set first [expr { $lane * $size / $lanes }]
      set last [expr { ($lane + 1) * $size / $lanes - 1 }]
      set walk [lsort -integer -index 1 [lrange $group $first $last]]
      if { $lane % 2 } {
        set walk [lreverse $walk]
      }
      foreach entry $walk {
        lappend order {*}[lindex $entry 2]
      }
    }
  }
  lappend orders $order
}

# chains take the strips in the order of their scan_in pins
set pins {}
for { set i 0 } { $i < $chain_count } { incr i } {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set y $i
  if { [$bterm getFirstPinPlacementStatus] != "NONE" } {
    set y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
  }
  lappend pins [list $y $i]
}
set chain_of_strip {}
foreach pin [lsort -integer -index 0 $pins] {
  lappend chain_of_strip [lindex $pin 1]
}

# stitch
set test_mode [port_net $block test_mode]
set and_master [$db findMaster sg13g2_and2_1]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# generated by flow/scan_stitch.tcl: chain, position, scan flop"
foreach order $orders chain $chain_of_strip {
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $previous
    }
    puts $listing "$chain $position [$inst getName]"
    incr position
  }

  # scan_out is held low outside test mode, as the RTL drives it
  set port [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$port getITerms] {
    if { [$iterm getIoType] != "OUTPUT" } {
      error "scan_stitch: [[$iterm getInst] getName] reads scan_out\[$chain\]"
    }
    $iterm disconnect
    remove_unloaded [$iterm getInst]
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_and_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $port
  $gate setLocation {*}[centre [lindex $order end]]
  $gate setPlacementStatus PLACED
  puts "scan_stitch: chain $chain, $position flops"
}
close $listing
