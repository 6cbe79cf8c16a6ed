export DESIGN_NAME = mtf
export PLATFORM = ihp-sg13g2

MTF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MTF_FLOW := $(MTF_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sources
export VERILOG_FILES = $(addprefix $(MTF_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MTF_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(MTF_FLOW)/synth.tcl
# ABC's buffers are left at one drive where it believes timing is met (five in
# series on the flood control's valid flag in run 014): they are removed at the
# floorplan, and placement repair buffers the real wires.
export REMOVE_ABC_BUFFERS = 1
export SDC_FILE = $(MTF_ROOT)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(MTF_ROOT)/constraints
# The flow takes the mapping period from the first -period in SDC_FILE, which
# is the scan clock's 40 ns. ABC maps for the core clock instead.
export ABC_CLOCK_PERIOD_IN_PS = 10000

# macros
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# corners for repair
export CORNERS = slow fast
export HOLD_SLACK_MARGIN ?= 0.05
# Global route's estimate read setup 0.75 ns better than sign-off's extraction
# in run 014, where the router's detours and the ECO's cells came after it.
export SETUP_SLACK_MARGIN ?= 0.15

# wire estimates at each corner as sign-off extracts them
export LAYER_PARASITICS_FILE = $(MTF_FLOW)/layer_rc.tcl

# floorplan
# Cell area in um2 that sizes the outline: the synthesized cells of the frozen
# RTL, flops counted as their scan twins (flow/utilization.py), so that 52% of
# the cell and macro area fixes the L.
export FLOORPLAN_CELL_AREA ?= 516333
export FLOORPLAN_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(MTF_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(MTF_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(MTF_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(MTF_FLOW)/macros.tcl
export TAPCELL_TCL = $(MTF_FLOW)/rows.tcl
export PDN_TCL = $(MTF_FLOW)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(MTF_FLOW)/pins.tcl

# scan: flops swapped ahead of the grid, chains stitched after the first placement
export POST_FLOORPLAN_TCL = $(MTF_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MTF_FLOW)/scan_stitch.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# repair
# Fanout and slew repair sizes its buffers for estimated wires, which grew in
# routing by enough to break the slew limit with one-drive buffers (run 010).
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20

# placement
export PLACE_DENSITY ?= 0.70
# Wire-length placement left the flood control's pixel path to a 55-stage chain
# of repair buffers and -1.42 ns after the tree (slow, sign-off's mode), where
# timing-driven placement of the same netlist read +0.20 ns with no chain.
export GPL_TIMING_DRIVEN ?= 1
# The placer's congestion estimate counts the SRAMs' area as full and inflated the
# cells by 40%, where global routing found no overflow: placement is driven by wire
# length only.
export GPL_ROUTABILITY_DRIVEN ?= 0

# clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTF_FLOW)/cts_constraints.tcl

# global route
# The stock repair after global route is replaced by flow/grt_repair.tcl,
# which judges hold in sign-off's view, one corner a session. The stock
# antenna repair is skipped too, because repair_design stops with EST-0104
# after it. flow/grt_repair.tcl repairs antennas last.
export PRE_GLOBAL_ROUTE_TCL = $(MTF_FLOW)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MTF_FLOW)/grt_repair.tcl
# Extraction read setup 0.39 ns worse than the calibrated estimate, on average
# over the 137 endpoints that failed on run 017's routed database.
export GRT_SETUP_MARGIN ?= 0.4

# repair on extracted parasitics after routing, ahead of the filler
export PRE_FILLCELL_TCL = $(MTF_FLOW)/eco.tcl

# filler without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final report on the polygon die
export PRE_FINAL_REPORT_TCL = $(MTF_FLOW)/final_report.tcl

# supply pins of the cells that repair adds after the grid
export POST_DETAIL_PLACE_TCL = $(MTF_FLOW)/connect_supply.tcl

# The clock enable ctl_clken gates the clock ahead of the generated clock, so
# report_checks -from on its paths never ends in the stage reports.
export SKIP_REPORT_METRICS = 1
