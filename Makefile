# mtf: model, bench, flow and sign-off
# The flow's results go to build/flow/results/ihp-sg13g2/mtf/base.

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
# detailed routing and the ECO stage give a different database at another
# thread count: 10 gives run 024's
NUM_CORES ?= 10
VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/results/ihp-sg13g2/mtf/$(VARIANT)
VIEWS = build/views

.PHONY: all cases model-check flood-unit bench verify synth floorplan place cts route final \
        flow-checks early utilization own-checks own-checks-db spare-check-trials signoff signoff-chain signoff-1.4 signoff-1.0 eco-sources eco-model-check eco-flood-unit eco-bench eco-verify ci clean

all: signoff

# model and test data
cases:
	$(PYTHON) -m model.cases

model-check:
	$(PYTHON) -m model.check
	$(PYTHON) -m model.cases --out build/model/cases
	diff -r --exclude='*.tcl' build/model/cases tests/cases

flood-unit:
	$(PYTHON) tests/flood/check_flood.py --lanes 4

# testbench, mutants and coverage on the RTL
bench:
	signoff run signoff/mtf.toml --only lock,design,bench --out build/signoff/bench

verify:
	signoff run signoff/mtf.toml --only lock,design,bench,mutants,coverage --out build/signoff/verify -j 6

# physical flow
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# floorplan, scan and constraint checks on the placed database
flow-checks: place
	$(PYTHON) flow/check_clock_gates.py $(RESULTS)/1_2_yosys.v
	$(PYTHON) flow/check_reset_domains.py $(RESULTS)/1_2_yosys.v
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(RESULTS)/3_place.odb
	DATABASE=$(RESULTS)/3_place.odb openroad -exit -no_init flow/check_supply.tcl
	signoff run signoff/mtf.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

early: flow-checks

# outline at 52% of the synthesized cell and macro area
utilization: synth
	openroad -python -no_splash -exit flow/utilization.py $(RESULTS)/1_synth.odb

# the project's own checks of the final netlist and layout, each run even when
# another fails, and the figures of the targets that sign-off does not measure
REPORTS = build/reports
OWN_CHECKS = scan-shift reset-domains gated-flops reset-states mutant-ports clock-tree floorplan-final power-windows ir-drop

own-checks: $(addprefix own-,$(OWN_CHECKS))

# the ones that read no file of the sign-off run
own-checks-db: $(addprefix own-,$(filter-out clock-tree,$(OWN_CHECKS)))

own-scan-shift:
	$(PYTHON) flow/scan_shift.py $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt

own-reset-domains:
	$(PYTHON) flow/check_reset_domains.py $(RESULTS)/6_final.v

own-gated-flops:
	$(PYTHON) flow/check_clock_gates.py $(RESULTS)/6_final.v

own-reset-states:
	$(PYTHON) tests/reset/run_reset_x.py

own-mutant-ports:
	$(PYTHON) tests/mutants/compare_ports.py --threads 3

own-clock-tree:
	mkdir -p $(REPORTS)
	DATABASE=$(RESULTS)/6_final.odb SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef REPORT=$(REPORTS)/clock_tree.txt \
	  openroad -exit -no_init flow/clock_report.tcl; \
	status=$$?; cat $(REPORTS)/clock_tree.txt; exit $$status

own-floorplan-final:
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(RESULTS)/6_final.odb

own-power-windows:
	$(PYTHON) flow/power_windows.py --netlist $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef

own-ir-drop: own-power-windows
	$(PYTHON) flow/ir_drop.py --database $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --power build/power/base/power.json --runs workload half_rate idle --threads $(NUM_CORES)

# the own checks on spare groups added to copies of release 1.1's final netlist and
# database: the good copies must pass and each bad one must fail (tests/spares)
SPARE_TRIALS_RESULTS ?= $(ECO_RESULTS)

spare-check-trials:
	$(PYTHON) tests/spares/run_trials.py --results $(SPARE_TRIALS_RESULTS)

# release 1.4, the release handed over, in one piece from an empty build: its
# flow, spare groups, sign-off, own checks and views (flow/releases.sh), with
# the parts' logs and summary table in build/logs/releases-1.4
signoff: signoff-1.4

# releases 1.0 to 1.3 by dependency, each with its sign-off and own checks and
# release 1.3's views, in build/logs/releases; their records are those of the
# commit that the README names, because the shift constraints have changed since
signoff-chain:
	NUM_CORES=$(NUM_CORES) bash flow/releases.sh

signoff-1.4:
	NUM_CORES=$(NUM_CORES) RELEASES_SET=1.4 bash flow/releases.sh

# both release targets' part graphs in dry mode: each part's command is
# written to its log and none is run, so a fault in the script shows in seconds
releases-dry:
	rm -rf build/releases-dry
	NUM_CORES=$(NUM_CORES) RELEASES_DRY=1 RELEASES_SET=1.4 RELEASES_LOGS=build/releases-dry/1.4 bash flow/releases.sh
	NUM_CORES=$(NUM_CORES) RELEASES_DRY=1 RELEASES_SET=1.3 RELEASES_LOGS=build/releases-dry/1.3 bash flow/releases.sh

# release 1.0 alone: its flow, sign-off, own checks and views
signoff-1.0: final
	status=0; \
	signoff run signoff/mtf.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

# hand-off views of the final database
include flow/views.mk

# release 1.1: copies of the 1.0 sources with the patches of eco/, and the cases of the
# patched model, whose 1.0 cases must equal the committed ones
ECO = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

eco-sources:
	rm -rf $(ECO)
	mkdir -p $(ECO)/tests/cases
	cp -r rtl tb model $(ECO)/
	rm -rf $(ECO)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO) && $(PYTHON) -m model.cases --out tests/cases
	diff -r --exclude='box_limit_*' --exclude='*.tcl' $(ECO)/tests/cases tests/cases

eco-model-check: eco-sources
	cd $(ECO) && $(PYTHON) -m model.check --cases tests/cases

eco-flood-unit: eco-sources
	$(PYTHON) tests/flood/check_flood.py --lanes 4 --eco --box-limits 1 7 8 \
	  --sets hazards directed noisy workload box_limit

eco-bench: eco-sources
	signoff run signoff/mtf_eco.toml --only lock,design,bench --out build/signoff/eco-bench

eco-verify: eco-sources
	signoff run signoff/mtf_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco-verify -j 4

# the ECO stage, its sign-off, own checks and views
include eco/eco.mk

# release 1.2: spare cells on release 1.1's final database
include spare/spare.mk

# release 1.3: the input-held interrupt, a metal-only change on release 1.2
include metal/metal.mk

# release 1.4: release 1.3's function with less power
include power/power.mk

# continuous integration: function on the RTL, then the flow through placement
ci: model-check eco-model-check releases-dry power-antenna-gds-bad-input spare-wire-tree power-own-reset-states power-reset-states-bad-input power-verify power-flow-checks

clean:
	rm -rf build/flow build/signoff build/model build/views build/views-work build/eco build/eco-* \
	  build/reports build/power build/power-* build/scan build/logs build/spare-* build/metal build/metal-* build/trials \
	  build/xreset build/shift-clocks-bad build/releases-dry build/antenna-bad
