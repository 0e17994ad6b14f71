# the 1.33 GHz speed grade: the 1.1 GHz part's settings, with its own netlist
# and constraints, and the changes below
include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/grade_1g33/synth/gme.v
export SDC_FILE = $(ROOT_DIR)/constraints/gme_1g33_func.sdc
export FUNC_SDC_FILE = $(ROOT_DIR)/constraints/gme_1g33_func.sdc

# clock tree
# the port registers that no clock gate clocks arrive early, as in the 1.2 GHz
# grade, and the grade clocks arvalid, rready and tvalid ungated as well; one
# buffer on each of their clock nets keeps them near the register mean
export UNGATED_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
