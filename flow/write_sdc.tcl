# The model variant leaves out the driving cell and the derates, which the
# model maker ignores, and folds ctl_clk onto clk, since the model maker keeps
# only clocks that enter at a port.

lassign $argv sdc_file arrival_file ports_file output variant
if {[llength $argv] < 4} {
  puts stderr "usage: tclsh write_sdc.tcl SDC ARRIVALS PORTS OUTPUT ?model?"
  exit 2
}
set model [expr {$variant eq "model"}]
source $arrival_file
source $ports_file

# -max delays are resolved at the slow corner, -min delays at the fast one
set side_corner {max slow min fast}
set lines {}
set clock_ports {}
set means {}
set helpers [file normalize /opt/signoff/sdc.tcl]

proc emit {text} {
  lappend ::lines $text
}

proc fail {message} {
  puts stderr "write_sdc: $message"
  exit 1
}

proc braced {words} {
  return "{[join $words { }]}"
}

# objects
proc matching {pattern} {
  set found {}
  foreach port $::ports {
    if {[string match $pattern [lindex $port 0]]} {
      lappend found [lindex $port 0]
    }
  }
  return $found
}

proc get_ports {patterns} {
  set patterns [regexp -all -inline {\S+} $patterns]
  foreach pattern $patterns {
    if {![llength [matching $pattern]]} {
      fail "get_ports $pattern matches no port"
    }
  }
  return [list object "\[get_ports [braced $patterns]\]"]
}

proc get_pins {patterns} {
  return [list object "\[get_pins [braced [regexp -all -inline {\S+} $patterns]]\]"]
}

proc get_clocks {names} {
  set names [regexp -all -inline {\S+} $names]
  if {$::model} {
    set names [lsort -unique [string map {ctl_clk clk} $names]]
  }
  return [list object "\[get_clocks [braced $names]\]"]
}

proc all_outputs {} {
  return [list object {[all_outputs]}]
}

# a whole bus is named by its base and a wildcard
proc compact {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    }
  }
  set result {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base] && [llength [dict get $buses $base]] == [llength [matching "$base\\\[*\\\]"]]} {
      if {"$base\[*\]" ni $result} {
        lappend result "$base\[*\]"
      }
    } else {
      lappend result $name
    }
  }
  return $result
}

proc all_inputs {args} {
  if {$args eq ""} {
    return [list object {[all_inputs]}]
  }
  if {$args ne "-no_clocks"} {
    fail "all_inputs $args"
  }
  set names {}
  foreach port $::ports {
    lassign $port name direction
    if {$direction eq "input" && $name ni $::clock_ports} {
      lappend names $name
    }
  }
  return [list object "\[get_ports [braced [compact $names]]\]"]
}

# commands, written back with their objects named
proc word {value} {
  if {[llength $value] == 2 && [lindex $value 0] eq "object"} {
    return [lindex $value 1]
  }
  if {[string is double -strict $value] || [regexp {^[-\w.]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc command {name arguments {prefix ""}} {
  set words [list $name]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  emit $prefix[join $words " "]
}

foreach name {set_clock_uncertainty set_case_analysis unset_case_analysis set_load
              set_max_delay set_false_path set_clock_groups} {
  proc $name {args} "command $name \$args"
}

proc create_clock {args} {
  set source [lindex $args end]
  if {[lindex $source 0] eq "object" && [regexp {^\[get_ports \{(.*)\}\]$} [lindex $source 1] -> names]} {
    lappend ::clock_ports {*}$names
  }
  command create_clock $args
}

# the model variant keeps a folded clock's definition as a comment, from
# which the Liberty check compares its latency
proc create_generated_clock {args} {
  command create_generated_clock $args [expr {$::model ? "# folded onto clk: " : ""}]
}

proc set_timing_derate {args} {
  if {!$::model} {
    command set_timing_derate $args
  }
}

proc set_driving_cell {args} {
  if {!$::model} {
    command set_driving_cell $args
  }
}

proc at_mean_arrival {clock} {
  if {$clock ni $::means} {
    lappend ::means $clock
  }
  return [list -clock $clock -mean_arrival $clock]
}

# Without the reference pin, an input delay counts from the clock's late (or
# early) arrival at its own pin, zero for a port, instead of the reference
# register's. An output delay's required time takes the early arrival for
# setup and the late one for hold.
proc port_delay {name direction arguments} {
  set words {}
  set mean ""
  set side ""
  set value ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    switch -- $argument {
      -mean_arrival { set mean [lindex $arguments [incr i]] }
      -clock {
        set clock [lindex $arguments [incr i]]
        lappend words -clock [expr {$::model && $clock eq "ctl_clk" ? "clk" : $clock}]
      }
      -max - -min { set side [string range $argument 1 end]; lappend words $argument }
      -add_delay { lappend words $argument }
      default {
        if {[string is double -strict $argument] && $value eq ""} {
          set value $argument
        } else {
          lappend words $argument
        }
      }
    }
  }
  if {$value eq ""} {
    fail "$name without a delay: $arguments"
  }
  if {$mean ne ""} {
    if {$side eq ""} {
      fail "$name against $mean needs -max or -min"
    }
    set corner [dict get $::side_corner $side]
    set edge [expr {$direction eq "input" ? $side : ($side eq "max" ? "min" : "max")}]
    set key $corner,$mean,$edge
    if {![info exists ::reference($key)] || ![info exists ::source($key)]} {
      fail "no $corner arrival of $mean"
    }
    set shift [expr {$::reference($key) - $::source($key)}]
    set value [format %.3f [expr {$direction eq "input" ? $value + $shift : $value - $shift}]]
  }
  set objects [lindex $words end]
  command $name [concat [lrange $words 0 end-1] [list $value $objects]]
}

proc set_input_delay {args} {
  port_delay set_input_delay input $args
}

proc set_output_delay {args} {
  port_delay set_output_delay output $args
}

# the file, command by command, comments copied
rename source tcl_source
proc source {path} {
  if {[file normalize $path] eq $::helpers} {
    return
  }
  read_sdc $path
}

proc read_sdc {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set previous [info script]
  info script $path
  set pending ""
  foreach line [split $text "\n"] {
    if {$pending eq "" && [regexp {^\s*#} $line]} {
      emit [string trim $line]
      continue
    }
    if {$pending eq "" && [string trim $line] eq ""} {
      emit ""
      continue
    }
    append pending $line "\n"
    if {[info complete $pending]} {
      if {[catch {uplevel #0 $pending} message]} {
        fail "$path: $message in: [string trim $pending]"
      }
      set pending ""
    }
  }
  info script $previous
  if {$pending ne ""} {
    fail "$path ends inside a command"
  }
}

read_sdc $sdc_file

# blank lines from skipped commands and copied comments collapse to one
set text [string trim [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]]
set header "# generated by flow/write_sdc.tcl from constraints/[file tail $sdc_file]"
foreach clock $means {
  foreach {side corner} $side_corner {
    append header [format "\n# %s -%s delays: %s corner, reference register late %.3f ns, early %.3f ns, clock pin late %.3f ns, early %.3f ns" \
      $clock $side $corner $reference($corner,$clock,max) $reference($corner,$clock,min) \
      $source($corner,$clock,max) $source($corner,$clock,min)]
  }
}
if {$model} {
  append header "\n# timing model variant: no driving cell, no derate, ctl_clk folded onto clk"
}
set handle [open $output w]
puts $handle "$header\n\n$text\n\n# routed clocks\nset_propagated_clock \[all_clocks\]"
close $handle
