# release 1.1: the box-limit ECO on release 1.0's final database

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
           WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)
ECO_RESULTS = build/flow/results/ihp-sg13g2/mtf/eco
BASE_RESULTS = build/flow/results/ihp-sg13g2/mtf/base

.PHONY: eco-synth eco-edit eco-final eco-stage eco-edit-run eco-final-run eco-signoff eco-views eco-picture

eco-synth: eco-sources
	rm -f $(ECO_RESULTS)/1_*
	$(ECO_ORFS) synth

eco-edit: final eco-synth
	$(MAKE) --no-print-directory eco-edit-run

eco-final: eco-edit
	$(MAKE) --no-print-directory eco-final-run

# the ECO stage on the finished 1.0 database and the patched synthesis, without
# making either again: the edit, then the flow's fill and final steps
eco-stage: eco-edit-run
	$(MAKE) --no-print-directory eco-final-run

eco-edit-run:
	mkdir -p build/eco-edit
	$(PYTHON) eco/patch.py $(ECO_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/6_final.v --renamed eco/renamed.txt \
	  --scan-replace flow/scan_replace.tcl --out build/eco-edit/patch.tcl
	ln -sfn ../base/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	ln -sfn ../base/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	cp $(BASE_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/edit.tcl RUN_LOG_NAME_STEM=5_eco_edit \
	  ECO_PATCH=$(CURDIR)/build/eco-edit/patch.tcl ECO_CHAINS_IN=$(CURDIR)/$(BASE_RESULTS)/scan_chains.txt

eco-final-run:
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# release 1.1's sign-off, own checks and views on the ECO's final database
eco-signoff: eco-final
	status=0; \
	signoff run signoff/mtf_eco.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	$(MAKE) eco-views || status=1; \
	exit $$status

eco-views:
	$(MAKE) --no-print-directory views views-check VARIANT=eco VIEWS=build/eco-views VIEWS_WORK=build/eco-views-work \
	  SIGNOFF_PARASITICS=$(ECO_PARASITICS)

# the own checks on the ECO's database, each with folders of its own
ECO_REPORTS = build/eco-reports
ECO_POWER = build/power/eco
ECO_PARASITICS = build/signoff/mtf_eco/parasitics
ECO_OWN_CHECKS = scan-shift reset-domains gated-flops clock-tree floorplan-final power-windows ir-drop

.PHONY: eco-own-checks eco-own-checks-db $(addprefix eco-own-,$(ECO_OWN_CHECKS))

eco-own-checks: $(addprefix eco-own-,$(ECO_OWN_CHECKS))

# the ones that read no file of the sign-off run
eco-own-checks-db: $(addprefix eco-own-,$(filter-out clock-tree,$(ECO_OWN_CHECKS)))

eco-own-scan-shift:
	$(PYTHON) flow/scan_shift.py $(ECO_RESULTS)/6_final.v --chains $(ECO_RESULTS)/scan_chains.txt --out build/scan/eco

eco-own-reset-domains:
	$(PYTHON) flow/check_reset_domains.py $(ECO_RESULTS)/6_final.v

eco-own-gated-flops:
	$(PYTHON) flow/check_clock_gates.py $(ECO_RESULTS)/6_final.v

eco-own-clock-tree:
	mkdir -p $(ECO_REPORTS)
	DATABASE=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef REPORT=$(ECO_REPORTS)/clock_tree.txt \
	  openroad -exit -no_init flow/clock_report.tcl; \
	status=$$?; cat $(ECO_REPORTS)/clock_tree.txt; exit $$status

eco-own-floorplan-final:
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(ECO_RESULTS)/6_final.odb

eco-own-power-windows:
	$(PYTHON) flow/power_windows.py --netlist $(ECO_RESULTS)/6_final.v --spef $(ECO_RESULTS)/6_final.spef --out $(ECO_POWER)

eco-own-ir-drop: eco-own-power-windows
	$(PYTHON) flow/ir_drop.py --database $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --power $(ECO_POWER)/power.json --out $(ECO_POWER)/ir --config signoff/mtf_eco.toml \
	  --runs workload half_rate idle --threads $(NUM_CORES)

# layout picture of the ECO: cells added in red, removed in blue
eco-picture:
	$(PYTHON_EXE) eco/picture.py $(BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def runs/025-eco-cells.png
