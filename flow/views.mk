# hand-off views of the final database, included from the top Makefile
#   make -j4 views views-check

VARIANT ?= base
RESULTS ?= build/flow/results/ihp-sg13g2/mtf/$(VARIANT)
VIEWS ?= build/views
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

VIEWS_WORK ?= build/views-work
VIEW_JOBS ?= 4
FINAL = $(RESULTS)/6_final
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
OPENROAD_VIEWS = openroad -threads 1 -no_init -no_splash -exit
KIT = $(PDK_ROOT)/ihp-sg13g2
TECH_LEF = $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# extraction rules and sign-off's parasitics of the same database
VIEW_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
SIGNOFF_PARASITICS ?= build/signoff/mtf/parasitics
SIGNOFF_CORNERS = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/mtf_$(corner).spef)
liberty_files = $(VIEWS)/lib/mtf_$(1).lib $(VIEWS)/lib/mtf_$(1)_early.lib

VIEW_FILES = $(VIEWS)/gds/mtf.gds \
             $(VIEWS)/netlist/mtf.v $(VIEWS)/netlist/mtf_pg.v \
             $(VIEWS)/lef/mtf.lef \
             $(foreach corner,$(VIEW_CORNERS),$(call liberty_files,$(corner)) $(VIEWS)/spef/mtf_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/mtf_$(mode).sdc)

.PHONY: views views-check views-check-lef views-check-drop-in views-check-liberty views-check-sdc views-check-spef \
  views-bad-inputs
.DELETE_ON_ERROR:
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/arrival_$(mode).tcl)

views: $(VIEW_FILES)

# layout and netlists as the flow wrote them
$(VIEWS)/gds/mtf.gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/netlist/mtf.v: $(FINAL).v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/netlist/mtf_pg.v: $(FINAL).odb flow/write_netlist.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	DATABASE=$< NETLIST=$@ $(OPENROAD_VIEWS) flow/write_netlist.tcl > $(VIEWS_WORK)/netlist_pg.log 2>&1

# abstract of the L
$(VIEWS)/lef/mtf.lef: $(FINAL).odb signoff/mtf.toml flow/write_lef.py
	mkdir -p $(@D)
	openroad -threads 1 -python -exit flow/write_lef.py $< signoff/mtf.toml $@

# parasitics, one extraction for every corner; the extractor leaves a
# capacitance table in its folder
$(VIEW_SPEF) &: $(FINAL).odb flow/write_spef.tcl
	mkdir -p $(VIEWS)/spef $(VIEWS_WORK)/spef
	cd $(VIEWS_WORK)/spef && DATABASE=$(abspath $<) RCX_RULES=$(VIEW_RCX_RULES) SPEF_PREFIX=$(abspath $(VIEWS))/spef/mtf_ \
	  $(OPENROAD_VIEWS) $(CURDIR)/flow/write_spef.tcl > extract.log 2>&1

# mean register arrival of each mode's clocks at the slow and fast corners
define arrival_rule
$(VIEWS_WORK)/arrival_$(1)_$(2).tcl: $(FINAL).odb $(VIEWS)/spef/mtf_$(2).spef constraints/$(1).sdc flow/write_arrivals.tcl
	mkdir -p $$(@D)
	DATABASE=$$< CORNER=$(2) SPEF=$$(word 2,$$^) MODE_SDC=$$(word 3,$$^) ARRIVALS=$$@ PORTS=$(VIEWS_WORK)/ports_$(1)_$(2).tcl \
	  $(OPENROAD_VIEWS) flow/write_arrivals.tcl > $(VIEWS_WORK)/arrival_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval $(call arrival_rule,$(mode),$(corner)))))

# constraints by mode with the helpers resolved, and the variant the models are written from
$(VIEWS_WORK)/arrival_%.tcl: $(VIEWS_WORK)/arrival_%_slow.tcl $(VIEWS_WORK)/arrival_%_fast.tcl
	cat $^ > $@

$(VIEWS)/sdc/mtf_%.sdc: constraints/%.sdc $(VIEWS_WORK)/arrival_%.tcl constraints/common.sdc flow/write_sdc.tcl
	mkdir -p $(@D)
	tclsh flow/write_sdc.tcl $< $(word 2,$^) $(VIEWS_WORK)/ports_$*_slow.tcl $@

$(VIEWS_WORK)/mtf_func_model.sdc: constraints/func.sdc $(VIEWS_WORK)/arrival_func.tcl constraints/common.sdc flow/write_sdc.tcl
	tclsh flow/write_sdc.tcl $< $(word 2,$^) $(VIEWS_WORK)/ports_func_slow.tcl $@ model

# timing models, one session a corner, each with its early clock-to-output arcs
# in a library of their own
define liberty_rule
$(call liberty_files,$(1)) &: $(FINAL).odb $(VIEWS)/spef/mtf_$(1).spef $(VIEWS_WORK)/mtf_func_model.sdc flow/write_liberty.tcl
	mkdir -p $(VIEWS)/lib
	DATABASE=$$< CORNER=$(1) SPEF=$$(word 2,$$^) MODEL_SDC=$$(word 3,$$^) LIBERTY=$(VIEWS)/lib/mtf_$(1).lib \
	  EARLY_LIBERTY=$(VIEWS)/lib/mtf_$(1)_early.lib $(OPENROAD_VIEWS) flow/write_liberty.tcl > $(VIEWS_WORK)/liberty_$(1).log 2>&1
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_rule,$(corner))))

# checks of the views, each run even when another fails
# The checks wait for the views. Under -j their own makes would otherwise build
# the same files beside this one, and an arrival session could then read a
# SPEF that the second extraction was rewriting.
views-check: views
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-lef || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-drop-in || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-liberty || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-sdc || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-spef || status=1; \
	exit $$status

views-check-lef: $(VIEWS)/lef/mtf.lef $(VIEWS)/gds/mtf.gds
	openroad -threads 1 -python -exit flow/check_lef.py $< --database $(FINAL).odb --gds $(VIEWS)/gds/mtf.gds \
	  --config signoff/mtf.toml

views-check-drop-in: $(VIEWS)/lef/mtf.lef
	openroad -threads 1 -python -exit flow/check_drop_in.py $< --tech-lef $(TECH_LEF) --work $(VIEWS_WORK)/drop_in

views-check-liberty: $(FINAL).odb $(VIEWS_WORK)/mtf_func_model.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(call liberty_files,$(corner)) $(VIEWS)/spef/mtf_$(corner).spef)
	$(PYTHON) flow/check_liberty.py --database $< --sdc $(VIEWS_WORK)/mtf_func_model.sdc --work $(VIEWS_WORK)/liberty \
	  --jobs $(VIEW_JOBS) \
	  $(foreach corner,$(VIEW_CORNERS),--corner \
	    $(corner)=$(VIEWS)/lib/mtf_$(corner).lib,$(VIEWS)/lib/mtf_$(corner)_early.lib,$(VIEWS)/spef/mtf_$(corner).spef)

views-check-sdc: $(FINAL).odb $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/mtf_$(mode).sdc) \
    $(VIEWS)/spef/mtf_slow.spef $(VIEWS)/spef/mtf_fast.spef
	$(PYTHON) flow/check_sdc.py --database $< --spef $(VIEWS)/spef/mtf_{corner}.spef --work $(VIEWS_WORK)/sdc \
	  --jobs $(VIEW_JOBS) \
	  $(foreach mode,$(VIEW_MODES),--mode constraints/$(mode).sdc=$(VIEWS)/sdc/mtf_$(mode).sdc)

views-check-spef: $(VIEW_SPEF)
	$(PYTHON) flow/check_spef.py $(foreach pair,$(SIGNOFF_CORNERS),--corner $(call corner_files,$(pair)))

corner_files = $(firstword $(subst =, ,$(1)))=$(VIEWS)/spef/mtf_$(firstword $(subst =, ,$(1))).spef,$(SIGNOFF_PARASITICS)/$(lastword $(subst =, ,$(1))).spef

# the checks on bad inputs: a rectangular abstract, a moved pin, a TopMetal2
# obstruction, a setup value 50 ps off, a minimum output delay 50 ps long, a
# short input delay, parasitics at the wrong scale and a missing layout
views-bad-inputs: views
	$(PYTHON) tests/views/run_bad_inputs.py --views $(VIEWS) --results $(RESULTS) --work $(VIEWS_WORK)/bad \
	  --model-sdc $(VIEWS_WORK)/mtf_func_model.sdc --signoff-parasitics $(SIGNOFF_PARASITICS) --pdk-root $(PDK_ROOT)
