source $::env(OBJECTS_DIR)/plan.tcl

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, Metal5 straps across, TopMetal1 straps up, no ring
set metal5_spacing [expr {$plan::grid_metal5_pitch / 2 - $plan::grid_metal5_width}]
set topmetal1_spacing [expr {$plan::grid_topmetal1_pitch / 2 - $plan::grid_topmetal1_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $plan::grid_rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $plan::grid_metal5_width \
  -pitch $plan::grid_metal5_pitch -offset $plan::grid_metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $plan::grid_topmetal1_width \
  -pitch $plan::grid_topmetal1_pitch -offset $plan::grid_topmetal1_offset -spacing $topmetal1_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their Metal4 supply pins meet the Metal5 straps
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [[$inst getMaster] getName]
  }
}
set srams [lsort -unique $srams]
define_pdn_grid -name sram -macro -cells $srams -grid_over_pg_pins -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
