# DATABASE, RCX_RULES and SPEF come from the environment.
read_db $::env(DATABASE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

# extraction that finds nothing writes no file and does not stop the session
if {![file exists $::env(SPEF)]} {
  error "no parasitics written to $::env(SPEF)"
}
