# release 1.3: the input-held interrupt and the metal revision, a metal-only
# change on release 1.2's final database

METAL = build/metal
METAL_PATCHES = $(sort $(wildcard metal/*.patch))
METAL_ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/metal/config.mk \
                  WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=metal
METAL_ORFS = $(METAL_ORFS_BASE) NUM_CORES=$(NUM_CORES)
METAL_RESULTS = build/flow/results/ihp-sg13g2/mtf/metal

.PHONY: metal-sources metal-synth

# copies of the sources with release 1.1's patches, then release 1.3's, and the cases of
# the patched model, whose 1.0 cases must equal the committed ones
metal-sources:
	rm -rf $(METAL)
	mkdir -p $(METAL)/tests/cases
	cp -r rtl tb model $(METAL)/
	rm -rf $(METAL)/model/__pycache__
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(METAL) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(METAL) && $(PYTHON) -m model.cases --out tests/cases
	diff -r --exclude='box_limit_*' --exclude='*.tcl' $(METAL)/tests/cases tests/cases

# the patched RTL synthesized as the flow does (files.synth of signoff/mtf_metal.toml)
metal-synth: metal-sources
	rm -f $(METAL_RESULTS)/1_*
	$(METAL_ORFS) synth

# the patched bench, the stage on release 1.2's database, and the own checks
include metal/bench.mk
include metal/stage.mk
include metal/checks.mk

.PHONY: metal-signoff metal-views

# release 1.3's sign-off, own checks and views on the stage's final database
metal-signoff:
	status=0; \
	signoff run signoff/mtf_metal.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) -k metal-own-checks || status=1; \
	$(MAKE) metal-views || status=1; \
	exit $$status

metal-views:
	$(MAKE) --no-print-directory -j4 views views-check VARIANT=metal VIEWS=build/metal-views \
	  VIEWS_WORK=build/metal-views-work SIGNOFF_PARASITICS=build/signoff/mtf_metal/parasitics
