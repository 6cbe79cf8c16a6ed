read_db $::env(ECO_DATABASE)

# Cut resistances in ohms per cut, as sign-off sets them. The technology
# LEF's values are far lower and made setup read 0.7 ns optimistic (run 014).
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_SPEF)
write_spef $spef.typ

# slow with max RC, fast with min RC
# The rules have one corner, so capacitance is scaled in the SPEF header and
# resistance is left as extracted.
set in [open $spef.typ]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $spef.$corner w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}
