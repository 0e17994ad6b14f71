# the 1.33 GHz speed grade: the 1.1 GHz part's settings, with its own netlist
# and constraints, and the changes below
include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/grade_1g33/synth/gme.v
export SDC_FILE = $(ROOT_DIR)/constraints/gme_1g33_func.sdc
export FUNC_SDC_FILE = $(ROOT_DIR)/constraints/gme_1g33_func.sdc
