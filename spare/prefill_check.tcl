# The flow sources this hook inside a procedure, so shared names carry ::.
set ::spare_flow [file normalize [file join [file dirname [info script]] .. flow]]
set ::spare_database $::env(RESULTS_DIR)/5_2_route.odb
set ::spare_work $::env(OBJECTS_DIR)/prefill
file mkdir $::spare_work
set ::spare_began [clock seconds]

proc ::spare_minutes {} {
  return [format %.1f [expr {([clock seconds] - $::spare_began) / 60.0}]]
}

# extraction as sign-off sets it, in a session of its own
set spef $::spare_work/check.spef
if {[catch {exec env ECO_DATABASE=$::spare_database ECO_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
               -threads [ord::thread_count] $::spare_flow/eco_extract.tcl >& $spef.log} message]} {
  error "spare check: extraction failed ($message), see $spef.log"
}
puts "spare check: extracted in [spare_minutes] min"

# one session per mode and corner, each with one corner loaded, as sign-off
# times them; only failing endpoints are listed
set runs {}
foreach {mode corner} {func slow func fast shift slow shift fast} {
  set out $::spare_work/${mode}_$corner
  set command [list env ECO_LIBS=$::env([string toupper $corner]_LIB_FILES) ECO_DATABASE=$::spare_database \
    ECO_SPEF=$spef.$corner ECO_MODE=$mode ECO_OUT=$out.txt ECO_WINDOW=0 ECO_SETUP_WINDOW=0 \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::spare_flow/eco_timing.tcl >& $out.log]
  lappend runs [list [open |$command w] $mode $corner $out]
}
set views {}
foreach run $runs {
  lassign $run channel mode corner out
  if {[catch {close $channel} message]} {
    error "spare check: timing of $mode at $corner failed ($message), see $out.log"
  }
  set view {max_ends {} min_ends {}}
  set in [open $out.txt]
  foreach line [split [read $in] "\n"] {
    switch -- [lindex $line 0] {
      worst {
        dict set view [lindex $line 1] [lindex $line 2]
      }
      slew - capacitance - fanout {
        dict set view [lindex $line 0] [lrange $line 1 end]
      }
      max - min {
        dict lappend view [lindex $line 0]_ends [lrange $line 1 end]
      }
    }
  }
  close $in
  foreach key {max min slew capacitance fanout} {
    if {![dict exists $view $key]} {
      error "spare check: no $key figure in $out.txt"
    }
  }
  dict set views $mode $corner $view
}
puts "spare check: timed in [spare_minutes] min"

# the clock-tree report judges its own budget and exits 1 over it
set report $::spare_work/clock_tree.txt
set clock_status [catch {exec env DATABASE=$::spare_database SPEF=$spef.slow REPORT=$report $::env(OPENROAD_EXE) \
                           -exit -no_init -no_splash -threads 1 $::spare_flow/clock_report.tcl >& $report.log}]
set clock {}
if {[file exists $report]} {
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s+(PASS|FAIL)\s+(\S+).*\s(-?[0-9.]+)\s+([0-9.]+)$} $line -> verdict name value limit]} {
      dict set clock [string trimright $name ,] [list $verdict $value $limit]
    }
  }
  close $in
}
foreach name {insertion skew spread} {
  if {![dict exists $clock $name]} {
    error "spare check: no $name figure from the clock-tree report, see $report.log"
  }
}

# The timer counts antenna diodes as fanout, while sign-off counts them as
# capacitance only, so each fanout violator of the report is counted again
# without its diodes.
proc ::spare_fanout {report} {
  set block [ord::get_db_block]
  set in [open $report]
  set lines [split [read $in] "\n"]
  close $in
  set count 0
  set worst 0
  set limit 0
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      continue
    }
    if {$section ne "fanout" || ![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+-?\d+ \(VIOLATED\)} $line -> pin limit]} {
      error "spare check: unread fanout line in $report: $line"
    }
    set cut [string last / $pin]
    set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
      error "spare check: no instance for fanout violator $pin in $report"
    }
    set loads 0
    foreach iterm [[[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
      set worst [expr {max($worst, $loads)}]
    }
  }
  return [list $count $worst $limit]
}
foreach {mode corner} {func slow func fast shift slow shift fast} {
  if {[lindex [dict get $views $mode $corner fanout] 0] > 0} {
    dict set views $mode $corner fanout [spare_fanout $::spare_work/${mode}_$corner.rpt]
  }
}

# figures and misses
set misses {}
puts [format "spare check: %-6s %-5s %10s %10s %6s %12s %7s" mode corner "setup (ns)" "hold (ns)" slew capacitance fanout]
foreach {mode corner} {func slow func fast shift slow shift fast} {
  set view [dict get $views $mode $corner]
  set counts {}
  foreach key {slew capacitance fanout} {
    lassign [dict get $view $key] count worst limit
    lappend counts $count
    if {$count > 0} {
      lappend misses "$mode $corner: $count $key violations, worst [format %.4g $worst] against [format %.4g $limit]"
    }
  }
  puts [format "spare check: %-6s %-5s %10.3f %10.3f %6d %12d %7d" $mode $corner [dict get $view max] \
    [dict get $view min] {*}$counts]
  foreach {key side} {max setup min hold} {
    if {[dict get $view $key] < 0} {
      lappend misses "$mode $corner: $side slack [format %.3f [dict get $view $key]] ns at\
        [llength [dict get $view ${key}_ends]] endpoints, first [lindex [dict get $view ${key}_ends] 0]"
    }
  }
}
foreach name {insertion skew spread} {
  lassign [dict get $clock $name] verdict value limit
  puts [format "spare check: clock %-9s %6.3f ns, limit %.2f ns, %s" $name $value $limit $verdict]
  if {$verdict != "PASS"} {
    lappend misses "clock $name $value ns over $limit ns"
  }
}
if {$clock_status && $misses == {}} {
  lappend misses "the clock-tree report failed, see $report.log"
}
if {$misses != {}} {
  foreach miss $misses {
    puts "spare check: miss: $miss"
  }
  error "spare check: [llength $misses] misses, nothing is repaired ([spare_minutes] min)"
}
puts "spare check: every figure met, nothing repaired ([spare_minutes] min)"
