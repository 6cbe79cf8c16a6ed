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

# pins and nets of the spares, for their ties
if {[info exists ::env(LEAKAGE_TIES)]} {
  set nets {}
  foreach cell $spares {
    foreach pin [get_pins -of_objects $cell] {
      # an open pin gives the net NULL
      set net [get_nets -quiet -of_objects $pin]
      set net_name -
      if {[llength $net] && $net ne "NULL"} {
        set net_name [get_full_name $net]
        dict set nets $net_name $net
      }
      puts "PIN [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name]\
        [get_property $pin direction] $net_name"
    }
  }
  dict for {name net} $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      puts "NET $name [get_property $pin direction] [get_full_name $cell] [get_property $cell ref_name]\
        [get_property $pin lib_pin_name]"
    }
    foreach port [get_ports -quiet -of_objects $net] {
      puts "NET $name port [get_property $port direction] [get_full_name $port]"
    }
  }
  puts "TIES DONE"
}
