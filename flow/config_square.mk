# the square slot of the next chip (level gme_square): the 1.1 GHz part's
# settings and constraints, with the revision's netlist, and the outline, pin
# sides and macro arrangement of the slot
include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/square/synth/gme.v

# floorplan
# the slot's 224 x 224 um less the 2.16 um margin, on the row and site grid:
# 4,068 sites and 813 rows
export FLOORPLAN_CORE = 219.672 219.510
# the arrangement of the rams (flow/macros.tcl); the Makefile's ARRANGEMENT sets it
export MACRO_ARRANGEMENT ?= columns

# pins: each interface on the edge that faces its neighbour in the chip, centred
# on the unit behind it (flow/pins.tcl): edge, layer, unit, ports in order
export PIN_LIST =
export PIN_EDGES = south M5 u_pixel_in {s_axis_pix_* clk rst_n scan_*} \
	west M4 u_patch_fetch {m_axi_fs_*} \
	north M5 u_match_out {m_axis_match_*}

# spares: the 1.1 GHz part's inventory, about 2% of the standard-cell area, on
# a grid centred on the square core. 14.4 um gives a 15 by 15 grid with 9 um at
# every edge and 126 groups outside the rams (the 1.1 GHz part has 117 on its
# 16 um grid), and the flops are clocked from the tree
export SPARE_PITCH = 14.4
export SPARE_GRID_CENTRED = 1
export SPARE_FLOPS_CLOCKED = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_flops.tcl
