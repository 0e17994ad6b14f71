# the 1.2 GHz speed grade: the 1.1 GHz part's settings, with its own netlist
# and constraints, and the changes below
include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/grade/synth/gme.v
export SDC_FILE = $(ROOT_DIR)/constraints/gme_1g2_func.sdc
export FUNC_SDC_FILE = $(ROOT_DIR)/constraints/gme_1g2_func.sdc

# clock tree
# the registers that no clock gate clocks arrived 37 ps before the register
# mean at SS, which gave 60.6 ps of skew against the 58.2 ps that the part
# holds; one buffer on each of their five clock nets took it to 51.9 ps
export UNGATED_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
