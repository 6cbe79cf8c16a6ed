# release 1.3: the metal-only stage on release 1.2's final database
