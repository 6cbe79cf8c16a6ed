# Capacitance per micron for the global-route estimate, fitted to run 017's
# extraction over the estimate's own lengths (nets of 100 um or more with four
# or more pins). The platform's values put Metal5 at less than half of this and
# Metal2 at nearly twice, so long nets on Metal4 and Metal5 read light and the
# tree's nets on Metal2 and Metal3 heavy. Resistance stays as the platform has
# it, and each corner is scaled like its SPEF.
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.17E-04
    Metal3 1.54329E-03 1.61E-04
    Metal4 6.31424E-04 1.56E-04
    Metal5 6.84051E-04 1.95E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
