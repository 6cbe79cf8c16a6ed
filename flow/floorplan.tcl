# outline, macro and pin positions from the generator, held to the floorplan rules
set flow_dir [file dirname [info script]]
set plan_file $::env(OBJECTS_DIR)/plan.tcl
exec $::env(OPENROAD_EXE) -python -no_splash -exit $flow_dir/floorplan.py \
  $::env(RESULTS_DIR)/1_synth.odb $plan_file >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) $flow_dir/check_floorplan.py $flow_dir/config.mk $plan_file >@ stdout 2>@ stderr
source $plan_file

set ::env(DIE_AREA) $plan::die
set ::env(CORE_AREA) $plan::core
