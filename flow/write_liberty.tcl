# Timing model of the routed block at one corner, in a session of its own:
# with several corners loaded, the fast model takes slow delays. DATABASE,
# CORNER, SPEF, MODEL_SDC, LIBERTY and EARLY_LIBERTY come from the
# environment.
set corner $::env(CORNER)
set libraries [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cell_corner macro_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name mtf_$corner -cell_name [[ord::get_db_block] getName] $::env(LIBERTY)

# The model maker writes the supply ports as signal inputs. They are taken
# out, as the kit's cell Liberty has no supply pins either and the LEF gives
# them.
set handle [open $::env(LIBERTY)]
set text [read $handle]
close $handle
set supplies 0
foreach net {VDD VSS} {
  incr supplies [regsub [format {\n\s*pin\("%s"\) \{[^{}]*\}} $net] $text "" text]
}
if {$supplies != 2} {
  error "found $supplies of the two supply pins in $::env(LIBERTY)"
}
set handle [open $::env(LIBERTY) w]
puts -nonewline $handle $text
close $handle

# The model maker writes one clock-to-output arc, the late one, which a timer
# would also use for hold. A second library holds the early arcs for the min
# side of the analysis: the same tables less the flat difference between the
# late and the early arrival at the port. The model's index is the whole net's
# capacitance, the block's own part being the pin capacitance, so the port is
# loaded with the rest. A load set after the parasitics is timed wrongly until
# they are read again.
regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $text -> index
set loads [split [string map {" " ""} $index] ,]
set outputs [dict create]
foreach {match name capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([-\d.e]+);\s*timing\(\)} $text] {
  dict set outputs $name $capacitance
}
if {![llength $loads] || ![dict size $outputs]} {
  error "no clock-to-output arc or load index in $::env(LIBERTY)"
}
set difference [dict create]
foreach load $loads {
  dict for {name capacitance} $outputs {
    set_load [expr {max($load - $capacitance, 0.0)}] [get_ports $name]
  }
  read_spef $::env(SPEF)
  dict for {name capacitance} $outputs {
    set pin [sta::get_port_pin [get_ports $name]]
    foreach {group quantity edge} {cell_rise arrival rise cell_fall arrival fall
                                   rise_transition slew rise fall_transition slew fall} {
      set late [get_property $pin ${quantity}_max_$edge]
      set early [get_property $pin ${quantity}_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no $edge $quantity at $name"
      }
      dict lappend difference $name,$group [expr {$late - $early}]
    }
  }
}

# the early library, table by table
set lines {}
set pin ""
set group ""
set arc ""
foreach line [split $text "\n"] {
  regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
  if {[regexp {^\s*timing\(\) \{$} $line]} {
    set arc ""
  }
  regexp {^\s*timing_type : (\w+);$} $line -> arc
  regexp {^\s*(\w+)\(template_1\) \{$} $line -> group
  if {$arc eq "rising_edge" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    if {![dict exists $difference $pin,$group]} {
      error "no early $group for $pin"
    }
    set early {}
    foreach value [split $values ,] shift [dict get $difference $pin,$group] {
      lappend early [format %.5f [expr {max($value - $shift, 0.0)}]]
    }
    set line "$head[join $early ,]$tail"
  }
  lappend lines $line
}
set early_text [join $lines "\n"]
if {[regsub "library \\(mtf_$corner\\)" $early_text "library (mtf_${corner}_early)" early_text] != 1} {
  error "no library mtf_$corner in $::env(LIBERTY)"
}
set handle [open $::env(EARLY_LIBERTY) w]
puts -nonewline $handle $early_text
close $handle
