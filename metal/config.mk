include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# the patched copies that metal/design.json names
export VERILOG_FILES := $(addprefix $(MTF_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MTF_ROOT)/metal/design.json))
