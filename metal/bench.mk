# release 1.3: bench and hand-made faults of the patched sources

.PHONY: metal-bench metal-faults

metal-bench: metal-sources
	signoff run signoff/mtf_metal.toml --only lock,design,bench --out build/signoff/metal-bench

# each patch of metal/faults/ on a copy of release 1.3's sources must fail a bench run,
# and the copy without one must pass them all
metal-faults: metal-sources
	$(PYTHON) metal/faults.py --jobs 2
