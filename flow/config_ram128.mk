# the part with 128-bit rams (level gme_ram128): the 1.1 GHz part's settings,
# outline, edges and constraints, with the revision's netlist in which each
# 256x256 ram is two 256x128 halves
include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/ram128/synth/gme.v
RAM_MASTERS = fakeram_256x128 fakeram7_64x256 fakeram7_256x32

# floorplan
# the arrangement of the halves (flow/macros.tcl); the Makefile's ARRANGEMENT sets it
export MACRO_ARRANGEMENT ?= stacked

# pins: the released places, with the read port over the middle channel and
# the match stream in the mid-height gap of u_desc_ram1, both inside their
# allowed ranges (doc/lef_pins_ram128.txt, written by scripts/lef_pins.py)
export PIN_LIST = $(ROOT_DIR)/doc/lef_pins_ram128.txt

# spares: the 1.1 GHz part's inventory and grid, with the flops clocked from the tree
export SPARE_FLOPS_CLOCKED = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_flops.tcl

# clock tree
# The halves of each pair share one clock buffer, a BUFx6f for the two pins:
# a BUFx12f for each half took 34.5 uW a pair at TT on the workload, and the
# part stood 0.35 mW over the 1.1 GHz part's standard-cell power with them
export RAM_CLOCK_SHARE = 30
export RAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L

# routing: the clock branches that the tree leaves early get delay buffers on
# the routed wires (flow/route_eco.tcl). The flow's timer reads the spread of
# the register arrivals at SS about an eighth wider than sign-off's, so 60 ps
# here stands for about 53 ps against the part's 58.2 ps of skew.
export CLOCK_SPREAD = 60
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_DELAY_STEP = 15
