# Registers and gates far from their leaf buffer
# The builder stops splitting a subtree at eight sinks, however far apart they
# lie, so leaf nets of the BIST, control and walk subtrees ran up to 940 um and
# their clock pins reached 300 ps of slew in run 014. Sinks more than
# leaf_reach from their driver get buffers of their own, one for each group of
# sinks that fits in a leaf_span square.

set leaf_reach 200.0
set leaf_span 80.0
set leaf_all 1
set leaf_cells 0
set leaf_sinks 0

proc leaf_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    lappend leaf_nets $net
  }
}

foreach net $leaf_nets {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL"} {
    continue
  }
  lassign [$driver getLocation] x y
  set origin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set far {}
  set near {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set reach [leaf_distance $origin $place]
    if {$reach > $leaf_reach} {
      lappend far [list $iterm $place $reach]
    } else {
      lappend near [list $iterm $place $reach]
    }
  }
  if {$far != {} && $leaf_all} {
    lappend far {*}$near
  }

  # groups grow from the farthest sink left
  set far [lsort -real -decreasing -index 2 $far]
  while {$far != {}} {
    set seed [lindex [lindex $far 0] 1]
    set group {}
    set rest {}
    foreach sink $far {
      lassign [lindex $sink 1] sx sy
      if {[llength $group] < 8 && abs($sx - [lindex $seed 0]) <= $leaf_span
          && abs($sy - [lindex $seed 1]) <= $leaf_span} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1 1]}]
      set iterm [lindex $sink 0]
      lappend pins [get_pins [escape [[$iterm getInst] getName]]/CLK]
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [escape [$net getName]]] -load_pins $pins \
      -location $location -buffer_name clock_leaf_$leaf_cells -net_name clock_leaf_$leaf_cells
    incr leaf_cells
    incr leaf_sinks [llength $group]
  }
}
puts "clock leaves: $leaf_cells buffers for $leaf_sinks clock pins beyond $leaf_reach um of their leaf buffer"
