source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 10.0 [get_ports clk]

# control clock
# The SoC raises ctl_clken in every second core cycle, in the cycle that ends
# at the rising edge of its 50 MHz clock, so the gated clock keeps only every
# second pulse of clk and rises with that edge.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_ctl_gate.u_cell/GCLK]

set_clock_uncertainty -setup 0.3 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctl_clk}]

# functional mode
# The clock mux selects clk, the reset synchronizers are in use and every
# scan flop and clock gate takes its functional input, so scan_in reaches no
# register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]

# streams and control clock enable
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready ctl_clken}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 4.5 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 4.0 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# control port and interrupt
set control [at_mean_arrival ctl_clk]
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$control -max 9.0 $control_inputs
set_input_delay {*}$control -min 0.0 $control_inputs
set_output_delay {*}$control -max 9.0 $control_outputs
set_output_delay {*}$control -min 0.0 $control_outputs

# resets
# rst_n and ctl_rst_n are asynchronous and reach only the first stage of their
# synchronizers, so their paths are bounded, not timed against a clock. Every
# other register takes the synchronized reset, a timed recovery path. The bound
# names the capturing clocks, not the synchronizer pins, because scan insertion
# rebuilds those flops after this file is read.
set reset_ports [get_ports {rst_n ctl_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports -to [get_clocks {clk ctl_clk}]
set_false_path -hold -from $reset_ports -to [get_clocks {clk ctl_clk}]
