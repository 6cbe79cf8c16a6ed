# outline, macro and pin positions from the generator
set plan_file $::env(OBJECTS_DIR)/plan.tcl
exec $::env(OPENROAD_EXE) -python -no_splash -exit [file dirname [info script]]/floorplan.py \
  $::env(RESULTS_DIR)/1_synth.odb $plan_file >@ stdout 2>@ stderr
source $plan_file

set ::env(DIE_AREA) $plan::die
set ::env(CORE_AREA) $plan::core
