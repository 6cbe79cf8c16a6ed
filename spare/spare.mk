# release 1.2: groups of spare cells added to release 1.1's final database

# The stage's start, variant and group mix. These give release 1.2; another
# release runs the same targets with them set on the command line.
SPARE_VARIANT = spare
SPARE_CONFIG = spare/config.mk
SPARE_BEFORE_VARIANT = eco
SPARE_BEFORE = build/flow/results/ihp-sg13g2/mtf/$(SPARE_BEFORE_VARIANT)
SPARE_SOURCES = signoff/mtf_eco.toml
SPARE_START_RELEASE = 1.1
SPARE_RELEASE = 1.2
SPARE_DELAY_CELLS = 0
SPARE_TABLE = spare/groups.txt

SPARE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SPARE_CONFIG) \
             WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=$(SPARE_VARIANT) NUM_CORES=$(NUM_CORES)
SPARE_RESULTS = build/flow/results/ihp-sg13g2/mtf/$(SPARE_VARIANT)
SPARE_WORK = build/flow/objects/ihp-sg13g2/mtf/$(SPARE_VARIANT)/spare
SPARE_REPORTS = build/flow/reports/ihp-sg13g2/mtf/$(SPARE_VARIANT)
SPARE_OPENROAD = openroad -threads $(NUM_CORES) -no_splash -exit -python

.PHONY: spare-final spare-stage spare-place spare-route spare-check spare-final-run spare-def-check \
        spare-groups spare-picture spare-bad-inputs

spare-final: eco-final
	$(MAKE) --no-print-directory spare-stage

# the spare cells on an existing database of the release before, without making it again
spare-stage:
	$(MAKE) --no-print-directory spare-place
	$(MAKE) --no-print-directory spare-route
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory spare-final-run
	$(MAKE) --no-print-directory spare-def-check

# filler out, groups placed and tied
spare-place:
	mkdir -p $(SPARE_RESULTS) $(SPARE_WORK)
	ln -sfn ../$(SPARE_BEFORE_VARIANT)/6_final.odb $(SPARE_RESULTS)/5_spare_start.odb
	$(SPARE_ORFS) run RUN_LOG_NAME_STEM=5_spare_place RUN_SCRIPT="$(CURDIR)/spare/place.py \
	  --start $(CURDIR)/$(SPARE_RESULTS)/5_spare_start.odb --sources $(CURDIR)/$(SPARE_SOURCES) \
	  --odb $(CURDIR)/$(SPARE_WORK)/placed.odb --def $(CURDIR)/$(SPARE_WORK)/placed.def \
	  --groups $(CURDIR)/$(SPARE_WORK)/groups.json --delay-cells $(SPARE_DELAY_CELLS) \
	  --start-release '$(SPARE_START_RELEASE)'"

# tie nets routed with every wire of the start held, then the stage's
# database with the start's constraints and chains
spare-route:
	$(SPARE_ORFS) run RUN_LOG_NAME_STEM=5_spare_route RUN_SCRIPT="$(CURDIR)/spare/route.py \
	  --def $(CURDIR)/$(SPARE_WORK)/placed.def --target $(CURDIR)/$(SPARE_WORK)/placed.odb \
	  --out $(CURDIR)/$(SPARE_RESULTS)/5_2_route.odb --drc $(CURDIR)/$(SPARE_REPORTS)/5_spare_route_drc.rpt"
	cp $(SPARE_BEFORE)/5_1_grt.sdc $(SPARE_RESULTS)/5_1_grt.sdc
	cp $(SPARE_BEFORE)/scan_chains.txt $(SPARE_RESULTS)/scan_chains.txt

spare-check:
	$(SPARE_ORFS) run RUN_LOG_NAME_STEM=5_spare_check RUN_SCRIPT="$(CURDIR)/spare/check.py \
	  --database $(CURDIR)/$(SPARE_RESULTS)/5_2_route.odb --start $(CURDIR)/$(SPARE_BEFORE)/6_final.odb \
	  --antennas $(CURDIR)/$(SPARE_REPORTS)/5_spare_antennas.log --start-release '$(SPARE_START_RELEASE)'"

# the flow's fill and final steps, with the timing check ahead of the filler
spare-final-run:
	$(SPARE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

spare-def-check:
	$(PYTHON) spare/compare_def.py $(SPARE_BEFORE)/6_final.def $(SPARE_RESULTS)/6_final.def \
	  --releases '$(SPARE_START_RELEASE)' '$(SPARE_RELEASE)'

# largest distance from a logic cell to a group, and the table of groups
spare-groups:
	$(SPARE_OPENROAD) spare/groups.py --database $(SPARE_RESULTS)/6_final.odb --plan $(SPARE_WORK)/groups.json \
	  --out $(SPARE_TABLE)

# layout picture of the spare cells (red) and their tie cells (blue)
spare-picture:
	$(PYTHON_EXE) spare/picture.py $(SPARE_RESULTS)/6_final.def build/spare-cells.png

# each of the stage's checks on a bad input, which it must refuse
SPARE_TRIALS = build/spare-trials

spare-bad-inputs:
	mkdir -p $(SPARE_TRIALS)
	$(SPARE_OPENROAD) spare/bad_inputs.py --database $(SPARE_RESULTS)/5_2_route.odb --def $(SPARE_RESULTS)/6_final.def \
	  --out $(SPARE_TRIALS)
	! $(SPARE_OPENROAD) spare/check.py --database $(SPARE_TRIALS)/check/5_2_route.odb \
	  --start $(SPARE_BEFORE)/6_final.odb --antennas $(SPARE_TRIALS)/check/antennas.log \
	  --start-release '$(SPARE_START_RELEASE)'
	! $(PYTHON) spare/compare_def.py $(SPARE_BEFORE)/6_final.def $(SPARE_TRIALS)/6_final.def \
	  --releases '$(SPARE_START_RELEASE)' '$(SPARE_RELEASE)'
	$(SPARE_ORFS) run RUN_LOG_NAME_STEM=5_spare_trial RUN_SCRIPT=$(CURDIR)/spare/trial_prefill.tcl \
	  SPARE_TRIAL=$(CURDIR)/$(SPARE_TRIALS)/prefill

# release 1.2's sign-off, own checks and views on the spare stage's final database
SPARE_OWN = build/spare-reports
SPARE_POWER = build/power/spare
SPARE_PARASITICS = build/signoff/mtf_spare/parasitics
SPARE_OWN_CHECKS = scan-shift reset-domains gated-flops clock-tree floorplan-final power-windows ir-drop leakage

.PHONY: spare-signoff spare-views spare-own-checks spare-own-checks-db $(addprefix spare-own-,$(SPARE_OWN_CHECKS))

spare-signoff: spare-final
	status=0; \
	signoff run signoff/mtf_spare.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) -k spare-own-checks || status=1; \
	$(MAKE) spare-views || status=1; \
	exit $$status

spare-views:
	$(MAKE) --no-print-directory -j4 views views-check VARIANT=spare VIEWS=build/spare-views \
	  VIEWS_WORK=build/spare-views-work SIGNOFF_PARASITICS=$(SPARE_PARASITICS)

spare-own-checks: $(addprefix spare-own-,$(SPARE_OWN_CHECKS))

# the ones that read no file of the sign-off run
spare-own-checks-db: $(addprefix spare-own-,$(filter-out clock-tree,$(SPARE_OWN_CHECKS)))

spare-own-scan-shift:
	$(PYTHON) flow/scan_shift.py $(SPARE_RESULTS)/6_final.v --chains $(SPARE_RESULTS)/scan_chains.txt --out build/scan/spare

spare-own-reset-domains:
	$(PYTHON) flow/check_reset_domains.py $(SPARE_RESULTS)/6_final.v

spare-own-gated-flops:
	$(PYTHON) flow/check_clock_gates.py $(SPARE_RESULTS)/6_final.v

spare-own-clock-tree:
	mkdir -p $(SPARE_OWN)
	DATABASE=$(SPARE_RESULTS)/6_final.odb SPEF=$(SPARE_PARASITICS)/slow_1p08V_125C.spef REPORT=$(SPARE_OWN)/clock_tree.txt \
	  openroad -exit -no_init flow/clock_report.tcl; \
	status=$$?; cat $(SPARE_OWN)/clock_tree.txt; exit $$status

spare-own-floorplan-final:
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(SPARE_RESULTS)/6_final.odb

spare-own-power-windows:
	$(PYTHON) flow/power_windows.py --netlist $(SPARE_RESULTS)/6_final.v --spef $(SPARE_RESULTS)/6_final.spef --out $(SPARE_POWER)

spare-own-ir-drop: spare-own-power-windows
	$(PYTHON) flow/ir_drop.py --database $(SPARE_RESULTS)/6_final.odb --spef $(SPARE_RESULTS)/6_final.spef \
	  --power $(SPARE_POWER)/power.json --out $(SPARE_POWER)/ir --config signoff/mtf_spare.toml \
	  --runs workload half_rate idle --threads $(NUM_CORES)

spare-own-leakage:
	$(PYTHON) flow/spare_leakage.py --database $(SPARE_RESULTS)/6_final.odb --out $(SPARE_POWER)/leakage

# the tie wires' tree encoding on drawn wires: one wire must come out joined,
# with the same metal, and one cut wire in two pieces (tests/spares/wire_tree.py)
.PHONY: spare-wire-tree
spare-wire-tree:
	openroad -python -exit tests/spares/wire_tree.py
