include $(dir $(lastword $(MAKEFILE_LIST)))../eco/config.mk

# The spare cells change no logic of release 1.1, so the step ahead of the
# filler only times the database in sign-off's view and stops on a miss.
# Release 1.0's loop cannot end cleanly on 1.1's database.
export PRE_FILLCELL_TCL = $(MTF_ROOT)/spare/prefill_check.tcl
