# Metal2 carries the cells' pin access, so global routing keeps most of it free
# and detailed routing takes far less time. Metal3 at 0.5 overflowed by one
# track in the flood logic, so it keeps 0.4.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

source [file join [file dirname [info script]] grt_layer_rc.tcl]

# Release 1.4 places a diode beside each macro input and each cell input that a
# macro output drives (flow/macro_diodes.tcl), ahead of routing, so that the
# router joins each to its pin from the start.
if {[env_var_equals MACRO_DIODES 1]} {
  source [file join [file dirname [info script]] macro_diodes.tcl]
  macro_diodes "before global route"
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  if {[macro_diodes_report "before global route"] > 0} {
    error "macro_diodes: targets without a diode of their own"
  }
}
