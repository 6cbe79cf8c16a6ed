include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# tree step only, on a placement from another build
export CTS_ARGS = $(TRIAL_CTS_ARGS)
export POST_CTS_TCL = $(MTF_ROOT)/power/tree_trial.tcl
export TRIAL_BALANCE ?= $(MTF_FLOW)/clock_balance.tcl
export TRIAL_REPAIR ?= 0
export TRIAL_PRUNE ?= 0
