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
# After the ECO loop, a diode beside each gate whose antenna ratio in
# check_antennas' count is within 10% of the limit (flow/eco.tcl): the GDS count
# read run 036's two gates nearest the limit 1.2% and 1.8% above check_antennas.
export ANTENNA_GDS_MARGIN = 10
# The diodes' inputs count as no fanout, as in sign-off's electrical check: the
# flow reads run-time copies of the standard-cell Liberty with 'fanout_load : 0'
# on sg13g2_antennanp's pin A (flow/diode_liberty.py). With the stock Liberty
# the timer counted each diode as a load against the limit of 8, and the ECO
# loop's repair_design buffered 90 nets that had 8 real loads or fewer; the
# buffers lengthened the BIST write data by 0.7 ns (run 035).
DIODE_LIB_DIR := $(MTF_ROOT)/build/diode-lib
DIODE_LIB_SRC := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
DIODE_LIBS_MADE := $(shell $(PYTHON_EXE) $(MTF_ROOT)/flow/diode_liberty.py $(DIODE_LIB_DIR) \
  $(DIODE_LIB_SRC)/sg13g2_stdcell_slow_1p08V_125C.lib $(DIODE_LIB_SRC)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(DIODE_LIB_SRC)/sg13g2_stdcell_typ_1p20V_25C.lib && echo made)
$(if $(DIODE_LIBS_MADE),,$(error flow/diode_liberty.py did not write the Liberty copies))
export SLOW_LIB_FILES = $(DIODE_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(DIODE_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(DIODE_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# release 1.4's patched copies
export VERILOG_FILES := $(addprefix $(MTF_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MTF_ROOT)/power/design.json))
