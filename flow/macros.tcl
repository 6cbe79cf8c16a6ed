source $::env(OBJECTS_DIR)/plan.tcl
set block [ord::get_db_block]

foreach macro $plan::macros {
  lassign $macro role name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED
}
