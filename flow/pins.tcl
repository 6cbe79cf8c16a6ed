source $::env(OBJECTS_DIR)/plan.tcl

foreach pin $plan::pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y]
}
