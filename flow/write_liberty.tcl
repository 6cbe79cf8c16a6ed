# Timing model of the routed block at one corner, in a session of its own:
# with several corners loaded, the fast model takes slow delays. DATABASE,
# CORNER, SPEF, MODEL_SDC and LIBERTY come from the environment.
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
