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
# The tester holds every functional input constant while it shifts: both resets
# inactive, because a reset would clear the chains through the bypassed
# synchronizers, and the stream, control port and clock enable inputs at 0.
# With scan_en at 1 no scan flop takes their value.
set_case_analysis 1 [get_ports {rst_n ctl_rst_n}]
set_case_analysis 0 [get_ports {ctl_clken s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set_case_analysis 0 [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]

# scan ports and outputs
set test [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$test -max 10.0 $test_inputs
set_input_delay {*}$test -min 0.0 $test_inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
