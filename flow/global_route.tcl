# Metal2 carries the cells' pin access, so global routing keeps most of it free
# and detailed routing takes far less time. Metal3 at 0.5 overflowed by one
# track in the flood logic, so it keeps 0.4.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

source [file join [file dirname [info script]] grt_layer_rc.tcl]
