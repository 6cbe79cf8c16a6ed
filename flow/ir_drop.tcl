read_db $::env(IR_DATABASE)
foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_activity_annotation
report_power -digits 5

# SRAM access power counted edge by edge, in place of the duty-weighted figure.
# The solver adds a power set here to the one that it takes from the activity,
# so only the difference is set. Its report then leaves that share out of the
# total, which is why the current is judged at the feed points.
set added 0.0
set stream [open $::env(IR_MACROS)]
while {[gets $stream line] >= 0} {
  lassign $line name extra
  set_pdnsim_inst_power -inst $name -power $extra
  set added [expr {$added + $extra}]
}
close $stream
puts "macro power added [format %.6e $added] W"

# Cells that were added after the grid and never connected draw no current
# in the solver, so an old database can be connected here for a trial.
if {$::env(IR_CONNECT) == 1} {
  global_connect
}

# outline, macros and the top layer of the rail
set net $::env(IR_NET)
set block [ord::get_db_block]
set outline [open $::env(IR_OUT)/$net.outline w]
puts $outline "units [[ord::get_db_tech] getDbUnitsPerMicron]"
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  puts $outline "die [$point getX] [$point getY]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $outline "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set level 0
foreach swire [[$block findNet $net] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      continue
    }
    set layer [$wire getTechLayer]
    if {[$layer getRoutingLevel] > $level} {
      set level [$layer getRoutingLevel]
      set top [$layer getName]
    }
  }
}
puts $outline "layer $net $top"
close $outline

# static drop
set_pdnsim_net_voltage -net $net -voltage $::env(IR_VOLTAGE)
analyze_power_grid -net $net -vsrc $::env(IR_SOURCES) -voltage_file $::env(IR_OUT)/$net.voltage.csv \
  -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv -error_file $::env(IR_OUT)/$net.errors
