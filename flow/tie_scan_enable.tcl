set top $::env(DESIGN_NAME)
select -assert-count 1 $top/i:scan_en

# clockgate ties the test enable low, which would leave the registers behind
# each inferred gate without a clock in scan shift
set gates [split [string trim [tee -q -s result.string select -list $top/t:sg13g2_slgcp_1]] "\n"]
foreach path $gates {
  set cell [string range $path [expr { [string first / $path] + 1 }] end]
  connect -port $cell SCE scan_en $top
}
puts "tie_scan_enable: [llength $gates] clock gates on scan_en"

# no gate without a test enable, none left off the port
select -assert-none $top/t:sg13g2_lgcp_1
select -assert-count [llength $gates] $top/i:scan_en %co:+\[SCE\] $top/t:sg13g2_slgcp_1 %i
