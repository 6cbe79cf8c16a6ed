# Wire estimates for placement, the tree and global route, matched to sign-off's
# extraction: its cut resistances, and capacitance scaled like its SPEF at each
# corner (1.12 at slow, 0.88 at fast; resistance is not scaled).
source $::env(PLATFORM_DIR)/setRC.tcl

foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] "\n"]
close $platform_rc
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  foreach line $platform_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
    }
  }
}
