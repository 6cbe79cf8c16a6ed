include $(dir $(lastword $(MAKEFILE_LIST)))../metal/config.mk

# clock tree
# The builder's buffers are sg13g2_buf_8 in place of the sg13g2_buf_16 that it
# picks by itself, without dummy loads, and the buffers that the balancing
# leaves without a load are removed: the tree step's clock power fell from 14.1
# to 8.6 mW at full load with the same insertion delay (run record Run 032).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 200 -buf_list sg13g2_buf_8 -dont_use_dummy_load
export POST_CTS_TCL = $(MTF_ROOT)/power/cts_constraints.tcl
# release 1.3's mean sink arrival in the balancing session (run 028's tree step)
export CLOCK_ROOT_TARGET = 3.111

# A diode beside each macro input and each cell input that a macro output
# drives (flow/macro_diodes.tcl): the macros' own wires and output drivers lie
# where check_antennas does not see them.
export MACRO_DIODES = 1

# release 1.4's patched copies
export VERILOG_FILES := $(addprefix $(MTF_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MTF_ROOT)/power/design.json))
