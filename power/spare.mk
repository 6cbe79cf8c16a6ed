# release 1.4: spare groups with delay cells, and the own checks

# The stage writes a variant of its own, power-spare, because it starts from
# power's 6_final.odb and compares its final DEF with power's, which a stage
# written in place would overwrite. Sign-off reads power-spare.
POWER_SPARE_VARIANT = power-spare
POWER_SPARE_RESULTS = build/flow/results/ihp-sg13g2/mtf/$(POWER_SPARE_VARIANT)
POWER_SPARE_DELAY_CELLS = 2
POWER_SPARE_SETTINGS = SPARE_VARIANT=$(POWER_SPARE_VARIANT) SPARE_CONFIG=power/spare_config.mk \
                       SPARE_BEFORE_VARIANT=power SPARE_SOURCES=signoff/mtf_power.toml \
                       SPARE_START_RELEASE='1.4 without spares' SPARE_RELEASE=1.4 \
                       SPARE_DELAY_CELLS=$(POWER_SPARE_DELAY_CELLS) SPARE_TABLE=power/groups.txt \
                       SPARE_TRIALS=build/power/spare-trials

.PHONY: power-spare-stage power-spare-groups power-spare-bad-inputs power-picture

# groups placed, tie nets routed with every other wire held, the stage check,
# fill and final steps, DEF comparison
power-spare-stage:
	$(MAKE) --no-print-directory $(POWER_SPARE_SETTINGS) spare-stage

power-spare-groups:
	$(MAKE) --no-print-directory $(POWER_SPARE_SETTINGS) spare-groups

power-spare-bad-inputs:
	$(MAKE) --no-print-directory $(POWER_SPARE_SETTINGS) spare-bad-inputs

# routed layout picture of release 1.4, run 036
power-picture:
	$(PYTHON_EXE) flow/picture.py $(POWER_SPARE_RESULTS)/6_final.def runs/036-routed.png

# release 1.4's own checks on the stage's final database; no spare is in use
POWER_OWN = build/power/reports
POWER_SPARE_POWER = build/power/$(POWER_SPARE_VARIANT)
POWER_PARASITICS = build/signoff/mtf_power/parasitics
POWER_OWN_CHECKS = scan-shift reset-domains gated-flops reset-states mutant-ports shift-clocks clock-tree floorplan-final \
                   power-windows ir-drop leakage antenna-gds

.PHONY: power-own-checks power-own-checks-db $(addprefix power-own-,$(POWER_OWN_CHECKS)) power-reset-states-bad-input \
        power-shift-clocks-bad-input power-mutant-ports-bad-input power-antenna-gds-bad-input

power-own-checks: $(addprefix power-own-,$(POWER_OWN_CHECKS))

# the ones that read no file of the sign-off run
power-own-checks-db: $(addprefix power-own-,$(filter-out clock-tree,$(POWER_OWN_CHECKS)))

power-own-scan-shift:
	$(PYTHON) flow/scan_shift.py $(POWER_SPARE_RESULTS)/6_final.v --chains $(POWER_SPARE_RESULTS)/scan_chains.txt \
	  --out build/scan/$(POWER_SPARE_VARIANT)

power-own-reset-domains:
	$(PYTHON) flow/check_reset_domains.py $(POWER_SPARE_RESULTS)/6_final.v

# four-state reset simulation of release 1.4's own patched copies
power-own-reset-states:
	$(PYTHON) tests/reset/run_reset_x.py --design power/design.json --out build/xreset/power

# the same on a copy whose input-held interrupt bits miss the control reset must fail
power-reset-states-bad-input:
	rm -rf build/xreset/power-bad
	mkdir -p build/xreset/power-bad/rtl
	cp $(POWER_SRC)/rtl/ctl_regs.sv build/xreset/power-bad/rtl/
	patch -p1 -d build/xreset/power-bad --batch --fuzz=0 < tests/reset/in_held_unreset.patch
	if $(PYTHON) tests/reset/run_reset_x.py --design power/design.json --out build/xreset/power-bad/sim \
	  --replace $(POWER_SRC)/rtl/ctl_regs.sv=build/xreset/power-bad/rtl/ctl_regs.sv; then \
	  echo "reset_x passed a copy with unreset interrupt bits"; exit 1; fi

# the surviving mutants, each patched into a copy of release 1.4's patched RTL, against
# that RTL at the ports in every bench run of release 1.4's bench
power-own-mutant-ports:
	$(PYTHON) tests/mutants/compare_ports.py --design power/design.json --out build/power-mutant-ports --threads 4

# the same held to equal cycles on mutant 2, which the bench catches, must fail
power-mutant-ports-bad-input:
	if $(PYTHON) tests/mutants/compare_ports.py 2 --design power/design.json --out build/power-mutant-ports-bad \
	  --threads 4; then echo "mutant_ports passed mutant 2"; exit 1; fi

# every register clocked in scan shift; the shift SDC with its functional inputs held by
# case analysis must fail
power-own-shift-clocks:
	DATABASE=$(POWER_SPARE_RESULTS)/6_final.odb SDC=constraints/shift.sdc openroad -exit -no_init -no_splash flow/shift_clocks.tcl

SHIFT_CLOCKS_DATABASE = $(POWER_SPARE_RESULTS)/6_final.odb

power-shift-clocks-bad-input:
	rm -rf build/shift-clocks-bad
	mkdir -p build/shift-clocks-bad
	cp -r constraints build/shift-clocks-bad/
	patch -p1 -d build/shift-clocks-bad --batch --fuzz=0 < tests/faults/shift_held_inputs.patch
	if DATABASE=$(SHIFT_CLOCKS_DATABASE) SDC=build/shift-clocks-bad/constraints/shift.sdc \
	  openroad -exit -no_init -no_splash flow/shift_clocks.tcl; then \
	  echo "shift_clocks passed the shift SDC with held inputs"; exit 1; fi

power-own-gated-flops:
	$(PYTHON) flow/check_clock_gates.py $(POWER_SPARE_RESULTS)/6_final.v

power-own-clock-tree:
	mkdir -p $(POWER_OWN)
	DATABASE=$(POWER_SPARE_RESULTS)/6_final.odb SPEF=$(POWER_PARASITICS)/slow_1p08V_125C.spef \
	  REPORT=$(POWER_OWN)/clock_tree.txt openroad -exit -no_init flow/clock_report.tcl; \
	status=$$?; cat $(POWER_OWN)/clock_tree.txt; exit $$status

power-own-floorplan-final:
	openroad -python -exit flow/check_floorplan.py flow/config.mk $(POWER_SPARE_RESULTS)/6_final.odb

# release 1.3's bench, patched by power-sources, reads ID bits 7:4 as 1
power-own-power-windows:
	$(PYTHON) flow/power_windows.py --netlist $(POWER_SPARE_RESULTS)/6_final.v --spef $(POWER_SPARE_RESULTS)/6_final.spef \
	  --bench $(POWER_SRC)/tb/mtf_tb.sv --out $(POWER_SPARE_POWER)

power-own-ir-drop: power-own-power-windows
	$(PYTHON) flow/ir_drop.py --database $(POWER_SPARE_RESULTS)/6_final.odb --spef $(POWER_SPARE_RESULTS)/6_final.spef \
	  --power $(POWER_SPARE_POWER)/power.json --out $(POWER_SPARE_POWER)/ir --config signoff/mtf_power.toml \
	  --runs workload half_rate idle --threads $(NUM_CORES)

power-own-leakage:
	$(PYTHON) flow/spare_leakage.py --database $(POWER_SPARE_RESULTS)/6_final.odb --out $(POWER_SPARE_POWER)/leakage

# The antenna rule on the final GDS, with the macros' own metal and gates, in a
# strict copy of the kit's deck: a diode or driver protects a gate only from the
# layer that joins it (flow/antenna_gds.py).
power-own-antenna-gds:
	openroad -python -exit flow/antenna_gds.py --gds $(POWER_SPARE_RESULTS)/6_final.gds \
	  --database $(POWER_SPARE_RESULTS)/6_final.odb --out $(POWER_OWN)/antenna-gds --threads $(NUM_CORES)

# four gates drawn on long and short Metal2: the one without a diode and the one whose
# diode joins only at Metal3 must be listed, and only they; then an SRAM with 120 um of
# Metal2 on an address pin must fail without a diode and pass with one at the wire's end
power-antenna-gds-bad-input:
	rm -rf build/antenna-bad
	mkdir -p build/antenna-bad
	$(PYTHON_EXE) tests/antenna/mini_gds.py build/antenna-bad/mini.gds
	if openroad -python -exit flow/antenna_gds.py --gds build/antenna-bad/mini.gds --out build/antenna-bad/check \
	  --threads 2; then echo "antenna_gds passed a gate on 300 um of Metal2"; exit 1; fi
	grep -q "FAIL, 2 gates over the limits" build/antenna-bad/check/antenna_gds.txt
	grep -q "gate at (1.00, 0.50)" build/antenna-bad/check/antenna_gds.txt
	grep -q "gate at (21.00, 0.50)" build/antenna-bad/check/antenna_gds.txt
	$(PYTHON_EXE) tests/antenna/sram_gds.py build/antenna-bad/sram.gds 120 none
	if openroad -python -exit flow/antenna_gds.py --gds build/antenna-bad/sram.gds --out build/antenna-bad/sram \
	  --threads 2; then echo "antenna_gds passed an SRAM address pin on 120 um of Metal2"; exit 1; fi
	grep -q "Ant.b from Metal2" build/antenna-bad/sram/antenna_gds.txt
	$(PYTHON_EXE) tests/antenna/sram_gds.py build/antenna-bad/sram-diode.gds 120 diode
	openroad -python -exit flow/antenna_gds.py --gds build/antenna-bad/sram-diode.gds --out build/antenna-bad/sram-diode \
	  --threads 2
