# mtf: model, bench, flow and sign-off
# The flow's results go to build/flow/results/ihp-sg13g2/mtf/base.

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/results/ihp-sg13g2/mtf/$(VARIANT)
VIEWS = build/views

.PHONY: all cases model-check flood-unit bench verify synth floorplan place cts route final \
        flow-checks early views signoff ci clean

all: views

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
	signoff run signoff/mtf.toml --only lock,design,bench,mutants --out build/signoff/verify -j 6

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
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(RESULTS)/3_place.odb
	DATABASE=$(RESULTS)/3_place.odb openroad -exit -no_init flow/check_supply.tcl
	signoff run signoff/mtf.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

early: flow-checks

signoff: final
	signoff run signoff/mtf.toml

# continuous integration: function on the RTL, then the flow through placement
ci: model-check verify flow-checks

clean:
	rm -rf build/flow build/signoff build/model build/views
