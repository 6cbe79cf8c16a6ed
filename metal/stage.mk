# release 1.3: the metal-only stage on release 1.2's final database

METAL_STAGE = build/metal-stage
METAL_WORK = build/flow/objects/ihp-sg13g2/mtf/metal/stage
METAL_REPORTS = build/flow/reports/ihp-sg13g2/mtf/metal
SPARE_FINAL = build/flow/results/ihp-sg13g2/mtf/spare
# The stage's thread count, pinned: a detailed route at another count can give
# another database, and run 029 made release 1.3's at 2. Every step of the
# stage runs at this count, whatever NUM_CORES the caller gives; the release
# chain reads it from here.
METAL_THREADS = 2
METAL_STAGE_ORFS = $(METAL_ORFS_BASE) NUM_CORES=$(METAL_THREADS)
# the router's iterations an attempt
METAL_ROUTE_ARGS ?= --end-iteration 8
# timing sessions at once, one thread each
METAL_JOBS ?= 2

.PHONY: metal-stage metal-patch metal-assign metal-route metal-check metal-antenna metal-timing metal-final-run metal-bad-inputs

# every step on an existing release 1.2 database and the patched synthesis
metal-stage:
	mkdir -p $(METAL_STAGE)/logs
	for step in patch assign route antenna timing final-run check; do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory metal-$$step > $(METAL_STAGE)/logs/$$step.log 2>&1; status=$$?; \
	  grep -E "^(patch|assign|antenna|spare|PASS|FAIL|check|metal check|new path|compare_def):|corner:$$" $(METAL_STAGE)/logs/$$step.log; \
	  echo "metal-$$step: exit $$status, $$(( ($$(date +%s) - start + 30) / 60 )) min" | tee -a $(METAL_STAGE)/logs/minutes.txt; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# cones of the new and changed registers, mapped onto the spare types
metal-patch:
	mkdir -p $(METAL_STAGE)
	$(PYTHON) metal/patch.py $(METAL_RESULTS)/1_2_yosys.v $(SPARE_FINAL)/6_final.v --renamed metal/renamed.txt \
	  --scan-replace flow/scan_replace.tcl --groups spare/groups.txt --work $(METAL_STAGE)/patch \
	  --out $(METAL_STAGE)/patch.json

# hold estimate, spares taken and the edit
metal-assign:
	mkdir -p $(METAL_WORK)
	$(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_assign RUN_SCRIPT="$(CURDIR)/metal/assign.py \
	  --database $(CURDIR)/$(SPARE_FINAL)/6_final.odb --spef $(CURDIR)/$(SPARE_FINAL)/6_final.spef \
	  --patch $(CURDIR)/$(METAL_STAGE)/patch.json --chains $(CURDIR)/$(SPARE_FINAL)/scan_chains.txt \
	  --out $(CURDIR)/$(METAL_WORK) --table $(CURDIR)/$(METAL_STAGE)/spares_used.txt"

# the changed nets routed with every other wire held, then their antennas
# A violation at a held wire stays through every iteration, so after a failed
# attempt the held nets that the violations name are routed as well.
metal-route:
	mkdir -p $(METAL_REPORTS)
	cp $(METAL_WORK)/changed_nets.txt $(METAL_WORK)/route_nets.txt
	for attempt in 1 2 3; do \
	  rm -f $(METAL_WORK)/widen.txt; \
	  $(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_route_$$attempt RUN_SCRIPT="$(CURDIR)/spare/route.py \
	    --def $(CURDIR)/$(METAL_WORK)/edited.def --target $(CURDIR)/$(METAL_WORK)/edited.odb \
	    --nets $(CURDIR)/$(METAL_WORK)/route_nets.txt --widen $(CURDIR)/$(METAL_WORK)/widen.txt $(METAL_ROUTE_ARGS) \
	    --out $(CURDIR)/$(METAL_RESULTS)/5_2_route.odb --drc $(CURDIR)/$(METAL_REPORTS)/5_metal_route_$$attempt.rpt" \
	    && break; \
	  [ -s $(METAL_WORK)/widen.txt ] && [ $$attempt -lt 3 ] || exit 1; \
	  cat $(METAL_WORK)/widen.txt >> $(METAL_WORK)/route_nets.txt; \
	done
	cp $(METAL_WORK)/scan_chains.txt $(METAL_RESULTS)/scan_chains.txt
	for file in 5_1_grt.sdc 5_route.sdc 6_1_fill.sdc; do cp $(SPARE_FINAL)/$$file $(METAL_RESULTS)/$$file; done

# A spare diode of the nearest group joins each net of the change over the
# antenna rule, and the net is routed again. A net still over the rule after
# that is routed once more, with layer jumpers where global routing finds them.
metal-antenna:
	$(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_antenna RUN_SCRIPT="$(CURDIR)/metal/antenna.py \
	  --database $(CURDIR)/$(METAL_RESULTS)/5_2_route.odb --nets $(CURDIR)/$(METAL_WORK)/route_nets.txt \
	  --out $(CURDIR)/$(METAL_WORK)/antenna --table $(CURDIR)/$(METAL_STAGE)/spares_used.txt"
	$(call metal_antenna_route,antenna,)
	$(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_antenna_again RUN_SCRIPT="$(CURDIR)/metal/antenna.py \
	  --database $(CURDIR)/$(METAL_RESULTS)/5_2_route.odb --nets $(CURDIR)/$(METAL_WORK)/route_nets.txt \
	  --out $(CURDIR)/$(METAL_WORK)/antenna_again --table $(CURDIR)/$(METAL_STAGE)/spares_used.txt --no-diodes"
	$(call metal_antenna_route,antenna_again,--jumpers)

define metal_antenna_route
	if [ -s $(METAL_WORK)/$(1)/antenna_nets.txt ]; then \
	  $(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_route_$(1) RUN_SCRIPT="$(CURDIR)/spare/route.py \
	    --def $(CURDIR)/$(METAL_WORK)/$(1)/diodes.def --target $(CURDIR)/$(METAL_WORK)/$(1)/diodes.odb \
	    --nets $(CURDIR)/$(METAL_WORK)/$(1)/antenna_nets.txt $(METAL_ROUTE_ARGS) $(2) \
	    --out $(CURDIR)/$(METAL_RESULTS)/5_2_route.odb --drc $(CURDIR)/$(METAL_REPORTS)/5_metal_route_$(1).rpt" \
	  || exit 1; \
	fi
endef

# sign-off's view of the edited database ahead of any fill step, without repair
metal-timing:
	$(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_timing RUN_SCRIPT=$(CURDIR)/metal/timing.tcl METAL_JOBS=$(METAL_JOBS)
	for corner in fast slow; do \
	  $(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_new_paths_$$corner RUN_SCRIPT=$(CURDIR)/metal/new_paths.tcl \
	    METAL_CORNER=$$corner METAL_SPEF=$(CURDIR)/$(METAL_WORK)/timing/check.spef.$$corner \
	    METAL_ENDPOINTS=$(CURDIR)/$(METAL_WORK)/endpoints.txt > $(METAL_WORK)/timing/new_paths_$$corner.txt || exit 1; \
	  echo "$$corner corner:"; grep "^new path:" $(METAL_WORK)/timing/new_paths_$$corner.txt; \
	done

# The filler stays as release 1.2 has it, so the routed database goes to the
# final report and GDS in place of a fill step.
metal-final-run:
	cp $(METAL_RESULTS)/5_2_route.odb $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_STAGE_ORFS) do-6_final.sdc do-6_report do-gds

metal-check:
	$(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_check RUN_SCRIPT="$(CURDIR)/metal/check.py \
	  --database $(CURDIR)/$(METAL_RESULTS)/6_final.odb --start $(CURDIR)/$(SPARE_FINAL)/6_final.odb \
	  --table $(CURDIR)/$(METAL_STAGE)/spares_used.txt --nets $(CURDIR)/$(METAL_WORK)/route_nets.txt \
	  --antennas $(CURDIR)/$(METAL_REPORTS)/5_metal_antennas.log"

# the stage check on a table of spares in use with one line left out, which it must refuse
metal-bad-inputs:
	mkdir -p $(METAL_STAGE)/trials
	grep -v "^#" $(METAL_STAGE)/spares_used.txt | tail -n +2 > $(METAL_STAGE)/trials/spares_used.txt
	! $(METAL_STAGE_ORFS) run RUN_LOG_NAME_STEM=5_metal_check_trial RUN_SCRIPT="$(CURDIR)/metal/check.py \
	  --database $(CURDIR)/$(METAL_RESULTS)/6_final.odb --start $(CURDIR)/$(SPARE_FINAL)/6_final.odb \
	  --table $(CURDIR)/$(METAL_STAGE)/trials/spares_used.txt --nets $(CURDIR)/$(METAL_WORK)/route_nets.txt \
	  --antennas $(CURDIR)/$(METAL_STAGE)/trials/antennas.log"
