# DATABASE, RCX_RULES and SPEF_PREFIX come from the environment. One
# extraction serves the three corners, which differ only in their unit of
# capacitance, as in sign-off's extraction.
read_db $::env(DATABASE)

# Each cut layer takes sign-off's resistance per cut before extraction. The
# values equal the technology LEF's today, and are set here so that the views
# keep to sign-off's extraction if the LEF changes.
set cut_ohms {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
foreach {name ohms} $cut_ohms {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(SPEF_PREFIX)nominal.spef
write_spef $nominal

# extraction that finds nothing writes no file and does not stop the session
if {![file exists $nominal]} {
  error "no parasitics written to $nominal"
}

# corners by capacitance scale, resistance nominal
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set corner_text $text
  if {[regsub {\n\*C_UNIT 1 PF\n} $corner_text "\n*C_UNIT $scale PF\n" corner_text] != 1} {
    error "$nominal has no *C_UNIT 1 PF line"
  }
  set handle [open $::env(SPEF_PREFIX)$corner.spef w]
  puts -nonewline $handle $corner_text
  close $handle
}
file delete $nominal
