# Mean register arrival of each clock of a mode at one corner, for the
# resolved SDC. DATABASE, CORNER, SPEF, MODE_SDC and ARRIVALS come from the
# environment, and PORTS names a file for the port list.
set corner $::env(CORNER)
set libraries [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cell_corner macro_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_spef $::env(SPEF)

# the tree is built, so the helpers measure the propagated clocks
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# The port delays count from the late or early arrival at the register that
# at_mean_arrival names. A generated clock's port delays count from its own
# pin, so its arrival there is recorded too.
set handle [open $::env(ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $handle [format "set arrival(%s,%s) %.4f" $corner $name [mean_clock_arrival $name]]
  set words [at_mean_arrival $name]
  set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  if {[lsearch $words -reference_pin] < 0} {
    error "$name has no reference register"
  }
  set source_max 0.0
  set source_min 0.0
  if {[get_property $clock is_generated]} {
    set source_max [get_property [get_property $clock sources] arrival_max_rise]
    set source_min [get_property [get_property $clock sources] arrival_min_rise]
  }
  foreach {key value} [list reference,max [get_property $reference arrival_max_rise] \
                            reference,min [get_property $reference arrival_min_rise] \
                            source,max $source_max source,min $source_min] {
    lassign [split $key ,] kind side
    puts $handle [format "set %s(%s,%s,%s) %.4f" $kind $corner $name $side $value]
  }
  puts [format "%s %s: mean register arrival %.4f ns, at %s late %.4f early %.4f, source late %.4f early %.4f" \
    $corner $name [mean_clock_arrival $name] [get_full_name $reference] [get_property $reference arrival_max_rise] \
    [get_property $reference arrival_min_rise] $source_max $source_min]
}
close $handle

if {[info exists ::env(PORTS)]} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
  }
  set handle [open $::env(PORTS) w]
  puts $handle "set ports [list [lsort -index 0 -dictionary $ports]]"
  close $handle
}
