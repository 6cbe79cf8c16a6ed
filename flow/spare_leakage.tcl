foreach library $::env(LEAKAGE_LIBERTY) {
  read_liberty $library
}
if {[info exists ::env(LEAKAGE_DATABASE)]} {
  read_db $::env(LEAKAGE_DATABASE)
} else {
  read_verilog $::env(LEAKAGE_NETLIST)
  link_design mtf
}

report_power -format json -digits 9

set spares [get_cells -quiet $::env(LEAKAGE_PREFIX)*]
puts "SPARES [llength $spares]"
foreach cell $spares {
  puts "SPARE [get_full_name $cell] [get_property $cell ref_name]"
}
if {[llength $spares] > 0} {
  report_power -instances $spares -format json -digits 9
}
