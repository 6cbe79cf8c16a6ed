source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set ::eco_new {}
set ::eco_dropped {}
set ::eco_inverted {}
set ::eco_ties 0
set ::eco_chain_inserts {}

# names of release 1.0's cells as the database keeps them
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst == "NULL"} {
    error "eco: no cell $name in the start database"
  }
  return $inst
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell == "NULL"} {
    error "eco: no cell type $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst == "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::eco_new $inst
  return $inst
}

set ::eco_joined {}
set ::eco_port_chains {}

# a load joins a net of release 1.0, which the fanout pass below looks at again
proc join_net {iterm net} {
  $iterm connect $net
  if {![string match eco_* [$net getName]]} {
    dict lappend ::eco_joined [$net getName] $iterm
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# the net that a reference of the patch names
proc ref_net {ref} {
  lassign $ref kind first second
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet $first]
    }
    pin {
      set net [pin_net [find_inst $first] $second]
    }
    inverted {
      set key "$first/$second"
      if {![dict exists $::eco_inverted $key]} {
        set count [expr {[dict size $::eco_inverted] + 1}]
        set inverter [new_inst sg13g2_inv_1 eco_inverter_$count]
        set output [odb::dbNet_create $block eco_inverted_$count]
        join_net [$inverter findITerm A] [pin_net [find_inst $first] $second]
        [$inverter findITerm Y] connect $output
        dict set ::eco_inverted $key $output
      }
      set net [dict get $::eco_inverted $key]
    }
    port {
      set net [port_net $first]
    }
    default {
      error "eco: cannot read reference $ref"
    }
  }
  if {$net == "NULL"} {
    error "eco: no net for $ref"
  }
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Loads join the port's buffer, not the port. An input that release 1.0 left
# unread gets the buffers that the next lower bit of its bus has, without its
# hold delay cells, which the loop's hold repair adds in sign-off's view where
# they are needed.
proc port_net {name} {
  set block [ord::get_db_block]
  if {[dict exists $::eco_port_chains $name]} {
    return [dict get $::eco_port_chains $name]
  }
  set net [[$block findBTerm $name] getNet]
  set end $net
  while {1} {
    set loads [input_loads $end]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set end [pin_net [[lindex $loads 0] getInst] X]
  }
  if {$end != $net} {
    return $end
  }
  if {[llength [input_loads $net]] > 0} {
    error "eco: input $name has loads but no buffer of its own"
  }
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    error "eco: unread input $name has no bus to copy a buffer from"
  }
  set masters {}
  for {set other [expr {$bit - 1}]} {$other >= 0 && $masters == {}} {incr other -1} {
    set chain [[$block findBTerm "$bus\[$other\]"] getNet]
    while {1} {
      set loads [input_loads $chain]
      if {[llength $loads] != 1} {
        break
      }
      set cell [[lindex $loads 0] getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
        break
      }
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend masters [[$cell getMaster] getName]
      }
      set chain [pin_net $cell X]
    }
  }
  if {$masters == {}} {
    error "eco: no lower bit of $bus has an input buffer to copy"
  }
  set count [dict size $::eco_port_chains]
  set index 0
  foreach master $masters {
    incr index
    set cell [new_inst $master eco_input_${count}_$index]
    set output [odb::dbNet_create $block eco_input_net_${count}_$index]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    set net $output
  }
  dict set ::eco_port_chains $name $net
  return $net
}

# every constant input gets its own tie cell, as in the flow
proc connect {inst pin ref} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[lindex $ref 0] == "const"} {
    incr ::eco_ties
    set high [lindex $ref 1]
    set tie [new_inst [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}] eco_tie_$::eco_ties]
    set net [odb::dbNet_create [ord::get_db_block] eco_tie_net_$::eco_ties]
    [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
    $iterm connect $net
    return
  }
  join_net $iterm [ref_net $ref]
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master pins} {
  set inst [new_inst $master $name]
  foreach {pin ref} $pins {
    connect $inst $pin $ref
  }
}

# Liberty's fanout limit of 8 binds the clock leaves too
set ::eco_clock_limit 8
set ::eco_leaf_clones {}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT" && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# A new register joins the clock leaf of the first register of release 1.0 on
# the same clock whose leaf has room. With every leaf full, it joins a copy of
# the first leaf's buffer, beside it on the same parent net. It takes that
# register's scan enable and goes into its chain just ahead of it.
proc eco_flop {name master siblings clock_pin pins} {
  set inst [new_inst $master [db_name $name]]
  foreach {pin ref} $pins {
    connect $inst $pin $ref
  }
  set leaf NULL
  foreach sibling $siblings {
    set candidate [pin_net [find_inst $sibling] CLK]
    if {[sinks $candidate] < $::eco_clock_limit} {
      set leaf $candidate
      set neighbour [find_inst $sibling]
      break
    }
  }
  if {$leaf == "NULL"} {
    set neighbour [find_inst [lindex $siblings 0]]
    set full [pin_net $neighbour CLK]
    set driver NULL
    foreach iterm [$full getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "eco: the clock leaf of [$neighbour getName] has no buffer to copy"
    }
    set key [$driver getName]
    if {[dict exists $::eco_leaf_clones $key] && [sinks [dict get $::eco_leaf_clones $key]] < $::eco_clock_limit} {
      set leaf [dict get $::eco_leaf_clones $key]
    } else {
      set count [expr {[dict size $::eco_leaf_clones] + 1}]
      set clone [new_inst [[$driver getMaster] getName] eco_clkbuf_$count]
      set leaf [odb::dbNet_create [ord::get_db_block] eco_clknet_$count]
      $leaf setSigType CLOCK
      [$clone findITerm A] connect [pin_net $driver A]
      if {[sinks [pin_net $driver A]] > $::eco_clock_limit} {
        error "eco: the clock net above [$driver getName] is over the fanout limit with its copy"
      }
      [$clone findITerm X] connect $leaf
      dict set ::eco_leaf_clones $key $leaf
    }
  }
  [$inst findITerm $clock_pin] connect $leaf
  join_net [$inst findITerm SCE] [pin_net $neighbour SCE]
  set scan [$neighbour findITerm SCD]
  set chain [$scan getNet]
  $scan disconnect
  [$inst findITerm SCD] connect $chain
  $scan connect [pin_net $inst Q]
  lappend ::eco_chain_inserts [$inst getName] [$neighbour getName]
}

proc eco_rewire {name pin ref} {
  set iterm [[find_inst $name] findITerm $pin]
  lappend ::eco_dropped [$iterm getNet]
  $iterm disconnect
  connect [$iterm getInst] $pin $ref
}

proc eco_port {name ref} {
  error "eco: output port $name changes, which this stage does not handle"
}

# the patch
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_new] cells added, [dict size $::eco_inverted] of them inverters, [dict size $::eco_leaf_clones]\
  clock buffers and $::eco_ties tie cells"

# Nets of release 1.0 that the new loads put over the fanout limit are left to
# the loop's repair_design in sign-off's view. That repair round also gives the
# loop the detailed route that its last checks need: it stops with DRT-0002
# when it has routed nothing.
set over {}
dict for {name iterms} $::eco_joined {
  set net [$block findNet $name]
  if {[$net getSigType] != "CLOCK" && [sinks $net] > $::eco_clock_limit} {
    lappend over $name
  }
}
puts "eco: [llength $over] nets of release 1.0 over the fanout limit left to the loop,\
  [dict size $::eco_port_chains] inputs given a buffer chain"

# cells that drive nothing any more
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      incr count
    }
  }
  return $count
}

set removed {}
set reroute {}
set pending {}
foreach net $::eco_dropped {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net == "NULL"} {
    continue
  }
  if {[lsearch -exact $reroute [$net getName]] < 0} {
    lappend reroute [$net getName]
  }
  if {[loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(sdf|df|dll|slgcp|lgcp)|^RM_} $master]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" && [loads [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  set index [lsearch -exact $reroute [$net getName]]
  set reroute [lreplace $reroute $index $index]
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}
puts "eco: [llength $removed] cells removed"
flush stdout
set out [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $out [join $removed "\n"]
close $out

# new cells go where their connections are, then legalize with every start
# cell locked
proc location {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst} {
        continue
      }
      if {[dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $::eco_new
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set point [location $inst $placed]
    if {$point == {}} {
      lappend next $inst
    } else {
      dict set placed [$inst getName] $point
    }
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells have no placed neighbour"
}
foreach inst $::eco_new {
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of every net whose pins changed
foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [lsearch -exact $reroute [$net getName]] < 0} {
      lappend reroute [$net getName]
    }
  }
}
set rerouted 0
foreach name $reroute {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
set out [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $out [join [lsort $reroute] "\n"]
close $out
global_route -end_incremental

proc route {} {
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_edit_drc.rpt -verbose 1 {*}$route_args
}
route
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  route
}

set drc [drt::detailed_route_num_drvs]
if {$drc > 0} {
  error "eco: $drc routing violations left, see 5_eco_edit_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "eco: unrouted nets left"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rule"
}

# The loop of flow/eco.tcl counts antenna diodes as fanout, which sign-off
# does not. On a net that only its diodes put over the limit, a repair round
# would split the driver again and stop on the name that release 1.0's own
# split took. Those diodes leave and the net is routed again. Where the new
# route breaks the antenna rule, the loop's antenna repair puts diodes back
# after its rounds, in release 1.0's order.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set diodes {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "INPUT"} {
      continue
    }
    incr loads
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    }
  }
  if {[llength $diodes] > 0 && $loads > $::eco_clock_limit && $loads - [llength $diodes] <= $::eco_clock_limit} {
    puts "eco: [llength $diodes] antenna diodes taken off [$net getName]"
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    lappend diode_nets [$net getName]
  }
}
if {[llength $diode_nets] > 0} {
  global_route -start_incremental
  foreach name $diode_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route
  set drc [drt::detailed_route_num_drvs]
  if {$drc > 0} {
    error "eco: $drc routing violations left after the diodes left, see 5_eco_edit_drc.rpt"
  }
  if {![design_is_routed -verbose]} {
    error "eco: unrouted nets left after the diodes left"
  }
  set antennas [check_antennas]
  if {$antennas > [llength $diode_nets]} {
    error "eco: $antennas nets break the antenna rule, more than the [llength $diode_nets] left to the loop"
  }
}

# scan chains with the new registers
set in [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set chains {}
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> chain position name]} {
    error "eco: cannot read chain line $line"
  }
  dict lappend chains $chain $name
}
foreach {name neighbour} $::eco_chain_inserts {
  set found 0
  dict for {chain names} $chains {
    set index [lsearch -exact $names $neighbour]
    if {$index >= 0} {
      dict set chains $chain [linsert $names $index $name]
      set found 1
      break
    }
  }
  if {!$found} {
    error "eco: $neighbour is in no scan chain"
  }
}
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $out "# generated by eco/edit.tcl from release 1.0's chains: chain, position, scan flop"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $out "$chain $position $name"
    incr position
  }
}
close $out

set added [llength $::eco_new]
puts "eco: $added cells added, [llength $removed] removed, $rerouted nets rerouted, [expr {[llength $::eco_chain_inserts] / 2}] scan flops stitched,\
  [llength $diode_nets] nets left to the loop's antenna repair"
write_db $::env(RESULTS_DIR)/5_2_route.odb
