# the pre-fill check on a bad database, which it must refuse
set ::env(RESULTS_DIR) $::env(SPARE_TRIAL)
set ::env(OBJECTS_DIR) $::env(SPARE_TRIAL)
if {![catch {source [file join [file dirname [info script]] prefill_check.tcl]} message]} {
  puts "trial: the pre-fill check passed a bad database"
  exit 1
}
puts "trial: the pre-fill check refused the bad database: $message"
