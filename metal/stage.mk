# release 1.3: the metal-only stage on release 1.2's final database

METAL_STAGE = build/metal-stage
METAL_WORK = build/flow/objects/ihp-sg13g2/mtf/metal/stage
METAL_REPORTS = build/flow/reports/ihp-sg13g2/mtf/metal
SPARE_FINAL = build/flow/results/ihp-sg13g2/mtf/spare

.PHONY: metal-stage metal-patch metal-assign metal-route metal-check metal-timing metal-final-run

# every step on an existing release 1.2 database and the patched synthesis
metal-stage:
	mkdir -p $(METAL_STAGE)/logs
	$(MAKE) --no-print-directory metal-patch 2>&1 | tee $(METAL_STAGE)/logs/1_patch.log
	$(MAKE) --no-print-directory metal-assign 2>&1 | tee $(METAL_STAGE)/logs/2_assign.log
	$(MAKE) --no-print-directory metal-route 2>&1 | tee $(METAL_STAGE)/logs/3_route.log
	$(MAKE) --no-print-directory metal-timing 2>&1 | tee $(METAL_STAGE)/logs/4_timing.log
	$(MAKE) --no-print-directory metal-final-run 2>&1 | tee $(METAL_STAGE)/logs/5_final.log
	$(MAKE) --no-print-directory metal-check 2>&1 | tee $(METAL_STAGE)/logs/6_check.log

# cones of the new and changed registers, mapped onto the spare types
metal-patch:
	mkdir -p $(METAL_STAGE)
	$(PYTHON) metal/patch.py $(METAL_RESULTS)/1_2_yosys.v $(SPARE_FINAL)/6_final.v --renamed metal/renamed.txt \
	  --scan-replace flow/scan_replace.tcl --groups spare/groups.txt --work $(METAL_STAGE)/patch \
	  --out $(METAL_STAGE)/patch.json

# hold estimate, spares taken and the edit
metal-assign:
	mkdir -p $(METAL_WORK)
	$(METAL_ORFS) run RUN_LOG_NAME_STEM=5_metal_assign RUN_SCRIPT="$(CURDIR)/metal/assign.py \
	  --database $(CURDIR)/$(SPARE_FINAL)/6_final.odb --spef $(CURDIR)/$(SPARE_FINAL)/6_final.spef \
	  --patch $(CURDIR)/$(METAL_STAGE)/patch.json --chains $(CURDIR)/$(SPARE_FINAL)/scan_chains.txt \
	  --out $(CURDIR)/$(METAL_WORK) --table $(CURDIR)/$(METAL_STAGE)/spares_used.txt"

# the changed nets routed with every other wire held, then their antennas
metal-route:
	mkdir -p $(METAL_REPORTS)
	$(METAL_ORFS) run RUN_LOG_NAME_STEM=5_metal_route RUN_SCRIPT="$(CURDIR)/spare/route.py \
	  --def $(CURDIR)/$(METAL_WORK)/edited.def --target $(CURDIR)/$(METAL_WORK)/edited.odb \
	  --nets $(CURDIR)/$(METAL_WORK)/changed_nets.txt \
	  --out $(CURDIR)/$(METAL_RESULTS)/5_2_route.odb --drc $(CURDIR)/$(METAL_REPORTS)/5_metal_route_drc.rpt"
	cp $(METAL_WORK)/scan_chains.txt $(METAL_RESULTS)/scan_chains.txt
	for file in 5_1_grt.sdc 5_route.sdc 6_1_fill.sdc; do cp $(SPARE_FINAL)/$$file $(METAL_RESULTS)/$$file; done

# sign-off's view of the edited database ahead of any fill step, without repair
metal-timing:
	$(METAL_ORFS) run RUN_LOG_NAME_STEM=5_metal_timing RUN_SCRIPT=$(CURDIR)/spare/prefill_check.tcl

# The filler stays as release 1.2 has it, so the routed database goes to the
# final report and GDS in place of a fill step.
metal-final-run:
	cp $(METAL_RESULTS)/5_2_route.odb $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_final.sdc do-6_report do-gds

metal-check:
	$(METAL_ORFS) run RUN_LOG_NAME_STEM=5_metal_check RUN_SCRIPT="$(CURDIR)/metal/check.py \
	  --database $(CURDIR)/$(METAL_RESULTS)/6_final.odb --start $(CURDIR)/$(SPARE_FINAL)/6_final.odb \
	  --table $(CURDIR)/$(METAL_STAGE)/spares_used.txt --nets $(CURDIR)/$(METAL_WORK)/changed_nets.txt \
	  --antennas $(CURDIR)/$(METAL_REPORTS)/5_metal_antennas.log"
