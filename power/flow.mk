
POWER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/power/config.mk \
             WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=power NUM_CORES=$(NUM_CORES)
POWER_RESULTS = build/flow/results/ihp-sg13g2/mtf/power
START_RESULTS = build/flow/results/ihp-sg13g2/mtf/start

.PHONY: power-sources power-bench power-verify power-flow-checks power-start power-start-agreement power-synth power-place power-cts power-grt power-final

# release 1.3's patched copies with release 1.4's patches
POWER_SRC = build/power-src
POWER_PATCHES = $(sort $(wildcard power/*.patch))

power-sources: metal-sources
	rm -rf $(POWER_SRC)
	cp -r $(METAL) $(POWER_SRC)
	for patch in $(POWER_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(POWER_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# the start of frozen: release 1.0's flow up to pin placement
power-start:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=start NUM_CORES=$(NUM_CORES) \
	  $(CURDIR)/$(START_RESULTS)/3_2_place_iop.odb

# the start against release 1.3's final database, on the keys that frozen keeps
power-start-agreement: power-start
	signoff run signoff/mtf_power.toml --only frozen -D final=$(METAL_RESULTS) \
	  --out build/signoff/power-start-agreement

power-synth: power-sources
	rm -f $(POWER_RESULTS)/1_*
	$(POWER_ORFS) synth

# release 1.4's bench, mutants and coverage on its patched copies
power-bench: power-sources
	signoff run signoff/mtf_power.toml --only lock,design,bench --out build/signoff/power-bench

power-verify: power-sources
	signoff run signoff/mtf_power.toml --only lock,design,bench,mutants,coverage --out build/signoff/power-verify -j 6

# release 1.4's flow through placement, with the floorplan, scan, constraint and
# early sign-off checks on the placed database
power-flow-checks: power-sources
	$(POWER_ORFS) place
	$(PYTHON) flow/check_clock_gates.py $(POWER_RESULTS)/1_2_yosys.v
	$(PYTHON) flow/check_reset_domains.py $(POWER_RESULTS)/1_2_yosys.v
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(POWER_RESULTS)/3_place.odb
	DATABASE=$(POWER_RESULTS)/3_place.odb openroad -exit -no_init flow/check_supply.tcl
	DATABASE=$(POWER_RESULTS)/3_place.odb SDC=constraints/shift.sdc openroad -exit -no_init -no_splash flow/shift_clocks.tcl
	$(MAKE) --no-print-directory power-shift-clocks-bad-input SHIFT_CLOCKS_DATABASE=$(POWER_RESULTS)/3_place.odb
	signoff run signoff/mtf_power.toml --early $(POWER_RESULTS)/3_place.odb --out build/signoff/power-early

# stages of release 1.4's flow, each on the last
power-place:
	$(POWER_ORFS) place

power-cts:
	$(POWER_ORFS) cts

power-grt:
	$(POWER_ORFS) $(CURDIR)/$(POWER_RESULTS)/5_1_grt.odb

power-final: power-synth
	$(POWER_ORFS) finish

# release 1.4's views and their checks on the spare stage's final database
.PHONY: power-views power-breakdown
power-views:
	$(MAKE) --no-print-directory -j4 views views-check VARIANT=power-spare VIEWS=build/power-views \
	  VIEWS_WORK=build/power-views-work SIGNOFF_PARASITICS=build/signoff/mtf_power/parasitics

# release 1.4's power by part, on the traces of its own power windows
power-breakdown:
	$(PYTHON) power/breakdown.py --netlist $(POWER_SPARE_RESULTS)/6_final.v --spef $(POWER_SPARE_RESULTS)/6_final.spef \
	  --power $(POWER_SPARE_POWER) --out build/power/breakdown-1.4 --jobs $(BREAKDOWN_JOBS)
