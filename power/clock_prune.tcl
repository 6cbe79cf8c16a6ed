# Clock buffers left without a load
# The tree builder and the levelling moves leave buffers whose outputs drive
# nothing (52 in release 1.3, 41 of them buf_16), and they toggle with their
# gate. Each is removed, then its driver if that is left without a load too.

set prune_block [ord::get_db_block]
set pruned 0
set pruned_masters [dict create]
while {1} {
  set dead {}
  foreach inst [$prune_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      continue
    }
    set output "NULL"
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input == "NULL" || [$input getSigType] != "CLOCK"} {
      continue
    }
    set loads 0
    if {$output != "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads == 0} {
      lappend dead [list $inst $output $master]
    }
  }
  if {$dead == {}} {
    break
  }
  foreach entry $dead {
    lassign $entry inst output master
    odb::dbInst_destroy $inst
    if {$output != "NULL"} {
      odb::dbNet_destroy $output
    }
    dict incr pruned_masters $master
    incr pruned
  }
}
puts "clock prune: $pruned buffers without a load removed ([dict get $pruned_masters])"
