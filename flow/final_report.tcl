# The polygon die keeps system obstructions over the notch, which odb refuses to
# delete (ODB-1111), so the stock step that clears obstructions for the final
# DEF skips them.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
