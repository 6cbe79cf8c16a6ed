# Delay at the root
# The SoC's tree reaches clk early by the block's arrival at its port
# registers, so a tree with less insertion delay than release 1.3's gets the
# difference back ahead of the gates, where it is common to every path. The
# target is release 1.3's mean sink arrival in this session, as run 028's tree
# step gave it (3.111 ns at the slow corner).

set root_target $::env(CLOCK_ROOT_TARGET)
set_case_analysis 0 [get_ports test_mode]
set root_sinks {}
foreach name $roots {
  lappend root_sinks {*}$sinks($name)
}
set root_mean [mean_arrival $root_sinks]
set root_net [output_net $mux]
set root_cells 0
while {$root_target - $root_mean > 0.02} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [escape [$root_net getName]]] \
    -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 10.0}]] \
    -buffer_name clock_root_delay_$root_cells -net_name clock_root_delay_$root_cells
  estimate_parasitics -placement
  set new_mean [mean_arrival $root_sinks]
  if {$new_mean - $root_mean < 0.01} {
    error "clock root delay: sg13g2_buf_4 added no delay"
  }
  set root_mean $new_mean
  incr root_cells
  if {$root_cells > 10} {
    error "clock root delay: still [format %.3f [expr {$root_target - $root_mean}]] ns short after 10 cells"
  }
}
unset_case_analysis [get_ports test_mode]
puts [format "clock root delay: %d cells, mean sink arrival %.3f ns against %.3f" $root_cells $root_mean $root_target]
