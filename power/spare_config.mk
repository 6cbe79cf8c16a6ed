include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The spare cells change no logic of release 1.4, so the step ahead of the
# filler only times the database in sign-off's view and stops on a miss, as
# in release 1.2's stage. The flow's own loop has already run on the database.
export PRE_FILLCELL_TCL = $(MTF_ROOT)/spare/prefill_check.tcl
