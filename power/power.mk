# release 1.4: release 1.3's function laid out again for less power

include power/flow.mk
include power/spare.mk
include power/trial.mk

# release 1.3's power by part, on its final database and the traces of metal-own-power-windows

BREAKDOWN_OUT = build/power/breakdown
BREAKDOWN_TRIALS = build/power/breakdown-trials
BREAKDOWN_JOBS = 3

.PHONY: metal-power-breakdown metal-power-breakdown-bad-input

metal-power-breakdown:
	$(PYTHON) power/breakdown.py --netlist $(METAL_RESULTS)/6_final.v --spef $(METAL_RESULTS)/6_final.spef \
	  --power $(METAL_POWER) --out $(BREAKDOWN_OUT) --jobs $(BREAKDOWN_JOBS)

# the idle run with its trace cut short, with the clock mux taken out of the
# netlist, and against a counted total 1% high: each must fail
metal-power-breakdown-bad-input:
	rm -rf $(BREAKDOWN_TRIALS)
	mkdir -p $(BREAKDOWN_TRIALS)/short $(BREAKDOWN_TRIALS)/counted
	head -n -10000 $(METAL_POWER)/idle.vcd > $(BREAKDOWN_TRIALS)/short/idle.vcd
	ln -s $(abspath $(METAL_POWER))/power.json $(BREAKDOWN_TRIALS)/short/power.json
	awk '/u_clock_mux\.u_cell/ {skip = 1} skip {if (/;/) skip = 0; next} {print}' $(METAL_RESULTS)/6_final.v \
	  > $(BREAKDOWN_TRIALS)/no_mux.v
	ln -s $(abspath $(METAL_POWER))/idle.vcd $(BREAKDOWN_TRIALS)/counted/idle.vcd
	$(PYTHON) -c "import json, sys; data = json.load(open(sys.argv[1])); \
	  data['runs']['idle']['counted_total_mw'] *= 1.01; json.dump(data, open(sys.argv[2], 'w'))" \
	  $(METAL_POWER)/power.json $(BREAKDOWN_TRIALS)/counted/power.json
	for trial in "short:$(METAL_RESULTS)/6_final.v:short:spans" \
	             "no_mux:$(BREAKDOWN_TRIALS)/no_mux.v:counted:has no clock mux" \
	             "counted:$(METAL_RESULTS)/6_final.v:counted:counted total is"; do \
	  IFS=:; set -- $$trial; IFS=' '; \
	  name=$$1; netlist=$$2; power=$$3; expected=$$4; \
	  $(PYTHON) power/breakdown.py --netlist $$netlist --spef $(METAL_RESULTS)/6_final.spef \
	    --power $(BREAKDOWN_TRIALS)/$$power --out $(BREAKDOWN_TRIALS)/$$name.out --runs idle \
	    > $(BREAKDOWN_TRIALS)/$$name.txt; \
	  status=$$?; grep "BREAKDOWN FAIL" $(BREAKDOWN_TRIALS)/$$name.txt; \
	  if test $$status = 1 && grep -q "BREAKDOWN FAIL.*$$expected" $(BREAKDOWN_TRIALS)/$$name.txt; then \
	    echo "caught: $$name"; else echo "MISSED: $$name, exit $$status"; exit 1; fi; \
	done
