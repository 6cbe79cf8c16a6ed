source /opt/signoff/sdc.tcl

# scan shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# The clock mux selects scan_clk and the reset synchronizers are bypassed.
# scan_en stays free, so that its paths to the scan flops and clock gates are
# timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# functional inputs
# The tester holds both resets inactive while it shifts, because a reset would
# clear the chains through the bypassed synchronizers. The other functional
# inputs get the tester's delay, as the scan ports do, and no case analysis:
# timing takes a clock gate whose GATE pin is a constant 0 as a stopped clock
# and ignores SCE, though scan_en opens it in silicon, so a constant clock
# enable or stream valid would leave the registers behind it unclocked.
set_case_analysis 1 [get_ports {rst_n ctl_rst_n}]

# scan, functional inputs and outputs
set test [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_en scan_in* ctl_clken s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready
  s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr*
  s_axil_arvalid s_axil_rready}]
set_input_delay {*}$test -max 10.0 $test_inputs
set_input_delay {*}$test -min 0.0 $test_inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
