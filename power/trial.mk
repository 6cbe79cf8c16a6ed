# tree-step trials on an existing placement: the tree, the balancing below the
# gates, the clock report at both corners and the tree's power at full load

TRIAL ?= trial
TRIAL_PLACE ?= build/flow/results/ihp-sg13g2/mtf/base
TRIAL_THREADS ?= 1
TRIAL_REPAIR ?= 1
TRIAL_PRUNE ?= 0
TRIAL_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 200
TRIAL_WORK = build/trials/results/ihp-sg13g2/mtf/$(TRIAL)
TRIAL_ACTIVITY ?= build/power/breakdown-1.3/gate_activity.txt

.PHONY: power-trial power-trial-report

power-trial:
	mkdir -p $(TRIAL_WORK)
	cp $(TRIAL_PLACE)/3_place.odb $(TRIAL_PLACE)/3_place.sdc $(TRIAL_WORK)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/power/trial_config.mk \
	  WORK_HOME=$(CURDIR)/build/trials FLOW_VARIANT=$(TRIAL) NUM_CORES=$(TRIAL_THREADS) \
	  TRIAL_CTS_ARGS="$(TRIAL_CTS_ARGS)" TRIAL_PRUNE=$(TRIAL_PRUNE) do-4_1_cts
	$(MAKE) --no-print-directory power-trial-report

power-trial-report:
	for corner in slow fast; do \
	  DATABASE=$(TRIAL_WORK)/4_1_cts.odb CORNER=$$corner REPORT=$(TRIAL_WORK)/clock_$$corner.txt \
	    openroad -exit -no_init -no_splash -threads 1 flow/clock_report.tcl > $(TRIAL_WORK)/clock_$$corner.log 2>&1 || true; \
	done
	DATABASE=$(TRIAL_WORK)/4_1_cts.odb REPORT=$(TRIAL_WORK)/tree_slew.txt \
	  openroad -exit -no_init -no_splash -threads 1 power/tree_slew.tcl > $(TRIAL_WORK)/tree_slew.log 2>&1
	DATABASE=$(TRIAL_WORK)/4_1_cts.odb ACTIVITY=$(TRIAL_ACTIVITY) REPORT=$(TRIAL_WORK)/tree_power.txt \
	  openroad -exit -no_init -no_splash -threads 1 power/tree_power.tcl > $(TRIAL_WORK)/tree_power.log 2>&1

# the tree with the flow's repair, then global route with its repair
.PHONY: power-trial-grt
power-trial-grt:
	mkdir -p $(TRIAL_WORK)
	cp $(TRIAL_PLACE)/3_place.odb $(TRIAL_PLACE)/3_place.sdc $(TRIAL_WORK)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/power/trial_config.mk \
	  WORK_HOME=$(CURDIR)/build/trials FLOW_VARIANT=$(TRIAL) NUM_CORES=$(TRIAL_THREADS) \
	  TRIAL_CTS_ARGS="$(TRIAL_CTS_ARGS)" TRIAL_REPAIR=$(TRIAL_REPAIR) TRIAL_PRUNE=$(TRIAL_PRUNE) do-4_1_cts do-4_cts do-5_1_grt
	$(MAKE) --no-print-directory power-trial-report

# the power figure with rates for the root gates alone, and the rate scan on a
# trace without the core clock: each must fail
.PHONY: power-trial-bad-input
power-trial-bad-input:
	mkdir -p build/trials/bad
	grep 'u_cell ' $(TRIAL_ACTIVITY) > build/trials/bad/root_only.txt
	! DATABASE=$(TRIAL_WORK)/4_1_cts.odb ACTIVITY=build/trials/bad/root_only.txt REPORT=build/trials/bad/tree_power.txt \
	  openroad -exit -no_init -no_splash -threads 1 power/tree_power.tcl > build/trials/bad/tree_power.log 2>&1
	grep 'tree power: no rate for' build/trials/bad/tree_power.log
	printf '$$timescale 1ps $$end\n$$enddefinitions $$end\n#0\n' > build/trials/bad/empty.vcd
	! $(PYTHON) power/gate_activity.py build/trials/bad/empty.vcd --out build/trials/bad/rates.txt
