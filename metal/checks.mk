# release 1.3: own checks, masks and picture of the metal-only change
