`verilator_config

// Only the netlist and the macro pins are traced. Wide testbench variables
// would stop the VCD reader of the power analysis.
tracing_off -scope "power_trace*"
tracing_on -scope "power_trace.tb.dut*"
tracing_off -scope "*.i_SRAM_*"
