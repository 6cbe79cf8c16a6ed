# Final netlist with the supply ports and the cells' supply pins, for the
# SoC's LVS. Filler cells hold no device and are left out; antenna diodes stay.
# DATABASE and NETLIST come from the environment.
read_db $::env(DATABASE)

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(NETLIST)
