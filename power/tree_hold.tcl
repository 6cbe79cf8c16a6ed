# Hold endpoints of a database from the tree step on, placement parasitics, in
# one view: VIEW is flow (flow.sdc with both corners in one session, as the
# tree step's repair reads it) or a sign-off mode (func, shift) with CORNER
# alone. DATABASE and REPORT come from the environment; each line of the
# report is a pin, its hold slack in ns and the corner.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view $::env(VIEW)
set corners [expr {$view == "flow" ? {slow fast} : [list $::env(CORNER)]}]

define_corners {*}$corners
foreach corner $corners {
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
  foreach lib [glob $kit_dir/sg13g2_sram/lib/*_$macros.lib] {
    set copy $platform_dir/lib/[file tail $lib]
    read_liberty -corner $corner [expr {[file exists $copy] ? $copy : $lib}]
  }
}
read_db $::env(DATABASE)
set ::env(PLATFORM_DIR) $platform_dir
set ::env(CORNERS) $corners
source [file dirname [info script]]/../flow/layer_rc.tcl
estimate_parasitics -placement

set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [file normalize [file dirname [info script]]/../constraints]
source $::env(CONSTRAINTS_DIR)/$view.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {$view != "flow"} {
  set_operating_conditions -analysis_type on_chip_variation
}
estimate_parasitics -placement

set out [open $::env(REPORT) w]
set count 0
foreach corner $corners {
  foreach end [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0.05] {
    puts $out [list [get_full_name [$end pin]] [format %.4f [expr {[$end slack] * 1e9}]] $corner]
    incr count
  }
}
close $out
puts "tree hold: $view $corners, $count endpoints below 0.05 ns"
