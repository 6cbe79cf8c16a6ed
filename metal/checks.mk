# release 1.3: own checks, masks and picture of the metal-only change

METAL_SPARES_USED = build/metal-stage/spares_used.txt
METAL_OWN = build/metal-reports
METAL_POWER = build/power/metal
METAL_PARASITICS = build/signoff/mtf_metal/parasitics
METAL_OWN_CHECKS = scan-shift reset-domains gated-flops clock-tree floorplan-final power-windows ir-drop leakage

.PHONY: metal-own-checks metal-own-checks-db $(addprefix metal-own-,$(METAL_OWN_CHECKS)) \
        metal-check-trials metal-masks metal-masks-bad-input metal-picture metal-hold-shift

metal-own-checks: $(addprefix metal-own-,$(METAL_OWN_CHECKS))

# the ones that read no file of the sign-off run
metal-own-checks-db: $(addprefix metal-own-,$(filter-out clock-tree,$(METAL_OWN_CHECKS)))

# the spares of the stage's table count as logic, the free ones keep their ties
metal-own-scan-shift:
	$(PYTHON) flow/scan_shift.py $(METAL_RESULTS)/6_final.v --chains $(METAL_RESULTS)/scan_chains.txt \
	  --spares-used $(METAL_SPARES_USED) --out build/scan/metal

metal-own-reset-domains:
	$(PYTHON) flow/check_reset_domains.py $(METAL_RESULTS)/6_final.v --spares-used $(METAL_SPARES_USED)

metal-own-gated-flops:
	$(PYTHON) flow/check_clock_gates.py $(METAL_RESULTS)/6_final.v --spares-used $(METAL_SPARES_USED)

metal-own-clock-tree:
	mkdir -p $(METAL_OWN)
	DATABASE=$(METAL_RESULTS)/6_final.odb SPEF=$(METAL_PARASITICS)/slow_1p08V_125C.spef REPORT=$(METAL_OWN)/clock_tree.txt \
	  openroad -exit -no_init flow/clock_report.tcl; \
	status=$$?; cat $(METAL_OWN)/clock_tree.txt; exit $$status

metal-own-floorplan-final:
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(METAL_RESULTS)/6_final.odb \
	  --spares-used $(METAL_SPARES_USED)

# the release 1.0 bench reads ID bits 7:4 as 0, so the patched copy of metal-sources runs
metal-own-power-windows:
	$(PYTHON) flow/power_windows.py --netlist $(METAL_RESULTS)/6_final.v --spef $(METAL_RESULTS)/6_final.spef \
	  --bench $(METAL)/tb/mtf_tb.sv --out $(METAL_POWER)

metal-own-ir-drop: metal-own-power-windows
	$(PYTHON) flow/ir_drop.py --database $(METAL_RESULTS)/6_final.odb --spef $(METAL_RESULTS)/6_final.spef \
	  --power $(METAL_POWER)/power.json --out $(METAL_POWER)/ir --config signoff/mtf_metal.toml \
	  --runs workload half_rate idle --threads $(NUM_CORES)

metal-own-leakage:
	$(PYTHON) flow/spare_leakage.py --database $(METAL_RESULTS)/6_final.odb --spares-used $(METAL_SPARES_USED) \
	  --out $(METAL_POWER)/leakage

# the own checks on copies of release 1.2 with spares taken, good and with the table short
metal-check-trials:
	$(PYTHON) tests/metal/run_trials.py --results $(SPARE_RESULTS)

# layers on which release 1.3's GDS differs from release 1.2's, by merged region
metal-masks:
	mkdir -p $(METAL_OWN)
	$(PYTHON_EXE) metal/masks.py $(SPARE_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds > $(METAL_OWN)/masks.txt; \
	status=$$?; cat $(METAL_OWN)/masks.txt; exit $$status

# the comparison on copies of release 1.2's GDS: a via pad on a pin passes, a
# GatPoly shape and a Metal1 wire must fail, and so must release 1.1 against
# 1.2, whose spare cells are on the base layers
METAL_MASK_TRIALS = build/metal-mask-trials

metal-masks-bad-input:
	mkdir -p $(METAL_MASK_TRIALS)
	$(PYTHON_EXE) tests/metal/mask_inputs.py $(SPARE_RESULTS)/6_final.gds --out $(METAL_MASK_TRIALS)
	$(PYTHON_EXE) metal/masks.py $(SPARE_RESULTS)/6_final.gds $(METAL_MASK_TRIALS)/pad_on_pin.gds \
	  > $(METAL_MASK_TRIALS)/pad_on_pin.txt; \
	status=$$?; cat $(METAL_MASK_TRIALS)/pad_on_pin.txt; test $$status = 0 && grep -q "^Metal1.drawing .* Via1 pads on cell pins" \
	  $(METAL_MASK_TRIALS)/pad_on_pin.txt
	for trial in gatpoly:"GatPoly.drawing (5/0) differs" metal1_wire:"lies away from every changed Via1 cut"; do \
	  name=$${trial%%:*}; \
	  $(PYTHON_EXE) metal/masks.py $(SPARE_RESULTS)/6_final.gds $(METAL_MASK_TRIALS)/$$name.gds > $(METAL_MASK_TRIALS)/$$name.txt; \
	  status=$$?; cat $(METAL_MASK_TRIALS)/$$name.txt; \
	  if test $$status = 1 && grep -qF "$${trial#*:}" $(METAL_MASK_TRIALS)/$$name.txt; then echo "caught: $$name"; \
	  else echo "MISSED: $$name, exit $$status"; exit 1; fi; \
	done
	$(PYTHON_EXE) metal/masks.py $(ECO_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds > $(METAL_MASK_TRIALS)/spare_cells.txt; \
	status=$$?; cat $(METAL_MASK_TRIALS)/spare_cells.txt; \
	if test $$status = 1 && grep -qF "Activ.drawing (1/0) differs" $(METAL_MASK_TRIALS)/spare_cells.txt; then \
	  echo "caught: spare_cells"; else echo "MISSED: spare_cells, exit $$status"; exit 1; fi

# taken spares (red) and their new wires (blue), the free spares pale
metal-picture:
	$(PYTHON_EXE) metal/picture.py $(SPARE_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def $(METAL_SPARES_USED) \
	  runs/029-metal-change.png

# hold of release 1.3 against release 1.2, each on its own sign-off parasitics:
# one endpoint's capture clock path stage by stage, and every endpoint that
# lost more than 2 ps at the fast corner (eight one-thread timing sessions)
HOLD_SPARE_BUILD = build
HOLD_METAL_BUILD = build
HOLD_SPARE_DATABASE = $(HOLD_SPARE_BUILD)/flow/results/ihp-sg13g2/mtf/spare/6_final.odb
HOLD_SPARE_SIGNOFF = $(HOLD_SPARE_BUILD)/signoff/mtf_spare
HOLD_METAL_DATABASE = $(HOLD_METAL_BUILD)/flow/results/ihp-sg13g2/mtf/metal/6_final.odb
HOLD_METAL_SIGNOFF = $(HOLD_METAL_BUILD)/signoff/mtf_metal
HOLD_CHANGED = $(HOLD_METAL_BUILD)/flow/objects/ihp-sg13g2/mtf/metal/stage/route_nets.txt
HOLD_ENDPOINT = u_restore_walk.record_valid$$_DFF_PN0_/SCD
HOLD_JOBS = 2
HOLD_OUT = $(METAL_OWN)/hold_shift

metal-hold-shift:
	$(PYTHON) metal/hold_shift.py --spare-database $(HOLD_SPARE_DATABASE) --spare-signoff $(HOLD_SPARE_SIGNOFF) \
	  --metal-database $(HOLD_METAL_DATABASE) --metal-signoff $(HOLD_METAL_SIGNOFF) --changed $(HOLD_CHANGED) \
	  --endpoint '$(HOLD_ENDPOINT)' --jobs $(HOLD_JOBS) --out $(HOLD_OUT)
