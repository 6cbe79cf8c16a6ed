# release 1.3: model, bench and hand-made faults of the patched sources
