set ::metal_flow [file normalize [file join [file dirname [info script]] .. flow]]
set ::metal_database $::env(RESULTS_DIR)/5_2_route.odb
set ::metal_work $::env(OBJECTS_DIR)/stage/timing
file mkdir $::metal_work
set ::metal_began [clock seconds]

proc ::metal_minutes {} {
  return [format %.1f [expr {([clock seconds] - $::metal_began) / 60.0}]]
}

# extraction as sign-off sets it, in a session of its own
set spef $::metal_work/check.spef
if {[catch {exec env ECO_DATABASE=$::metal_database ECO_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
               -threads [ord::thread_count] $::metal_flow/eco_extract.tcl >& $spef.log} message]} {
  error "metal check: extraction failed ($message), see $spef.log"
}
puts "metal check: extracted in [metal_minutes] min"

# one session per mode and corner, each with one corner loaded, as sign-off
# times them; only failing endpoints are listed
set views {}
set pending {func slow func fast shift slow shift fast}
while {$pending != {}} {
  set runs {}
  foreach {mode corner} [lrange $pending 0 [expr {2 * $::env(METAL_JOBS) - 1}]] {
    set out $::metal_work/${mode}_$corner
    set command [list env ECO_LIBS=$::env([string toupper $corner]_LIB_FILES) ECO_DATABASE=$::metal_database \
      ECO_SPEF=$spef.$corner ECO_MODE=$mode ECO_OUT=$out.txt ECO_WINDOW=0 ECO_SETUP_WINDOW=0 \
      $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::metal_flow/eco_timing.tcl >& $out.log]
    lappend runs [list [open |$command w] $mode $corner $out]
  }
  set pending [lrange $pending [expr {2 * $::env(METAL_JOBS)}] end]
  foreach run $runs {
    lassign $run channel mode corner out
    if {[catch {close $channel} message]} {
      error "metal check: timing of $mode at $corner failed ($message), see $out.log"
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
        error "metal check: no $key figure in $out.txt"
      }
    }
    dict set views $mode $corner $view
  }
}
puts "metal check: timed in [metal_minutes] min"

# the clock-tree report judges its own budget and exits 1 over it
set report $::metal_work/clock_tree.txt
set clock_status [catch {exec env DATABASE=$::metal_database SPEF=$spef.slow REPORT=$report $::env(OPENROAD_EXE) \
                           -exit -no_init -no_splash -threads 1 $::metal_flow/clock_report.tcl >& $report.log}]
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
    error "metal check: no $name figure from the clock-tree report, see $report.log"
  }
}

# figures and misses
set misses {}
puts [format "metal check: %-6s %-5s %10s %10s %6s %12s %7s" mode corner "setup (ns)" "hold (ns)" slew capacitance fanout]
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
  puts [format "metal check: %-6s %-5s %10.3f %10.3f %6d %12d %7d" $mode $corner [dict get $view max] \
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
  puts [format "metal check: clock %-9s %6.3f ns, limit %.2f ns, %s" $name $value $limit $verdict]
  if {$verdict != "PASS"} {
    lappend misses "clock $name $value ns over $limit ns"
  }
}
if {$clock_status && $misses == {}} {
  lappend misses "the clock-tree report failed, see $report.log"
}
if {$misses != {}} {
  foreach miss $misses {
    puts "metal check: miss: $miss"
  }
  error "metal check: [llength $misses] misses, nothing is repaired ([metal_minutes] min)"
}
puts "metal check: every figure met, nothing repaired ([metal_minutes] min)"
