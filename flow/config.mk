FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = gme
export DESIGN_NICKNAME = gme
export PLATFORM = asap7
export NUM_CORES ?= 8

# design
export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/flow/synth/gme.v
export SDC_FILE = $(ROOT_DIR)/constraints/gme_func.sdc

# the flow leaves scan_en free, so that the shift paths get hold repair too
export SCAN_EN_FREE = 1

# libraries at ss; rvt comes first, so taps, ties and fill are rvt
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
RAM_MASTERS = fakeram7_256x256 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# repair at ss and ff; the rams have their typical view at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the weak xp cells stay out, except the hold buffers HB1xp67 to HB4xp67, which
# give hold repair more delay a cell than plain buffers. The platform sets this
# list after the design's, so it is an override.
WEAK_CELLS = A2O1A1I A2O1A1O1I O2A1O1I AOI HA INV MAJI NAND NOR OAI XNOR XOR
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach prefix,$(WEAK_CELLS),$(prefix)*xp*_ASAP7*) \
	SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# floorplan
# the outline fixed at RTL freeze (commit a495bab), where the synthesized
# netlist filled 54% of a 1.6:1 core; later netlists keep it
export FLOORPLAN_CORE = 286.416 179.010
export FLOORPLAN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_LIST = $(ROOT_DIR)/doc/lef_pins.txt
export PLACE_DENSITY = 0.62

# registers with loads too many or too far apart for their slack are listed
# (clone_candidates.txt). The broadcast register's copies are made in the RTL,
# where the equivalence check pairs them by name; copies made here find no
# proof within its budget, so none are made.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/clone.tcl
export CLONE_LOADS = 12
export CLONE_SPAN = 60
export CLONE_SLACK = 25
export CLONE_COPIES = 0

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
# slvt buffers keep the insertion delay, and the ocv on it, short: the tree
# arrives about a fifth earlier than with lvt, for 0.1 mW more at TT
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -repair_clock_nets -max_skew 30 -no_inverters \
	-buf_list {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_SL)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export RAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
# the four group gates, which every register's clock passes, are slvt: that
# takes about 18 ps off the tree's mean arrival at ss, for four cells
export GROUP_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export RAM_SETUP_RESERVE = 30
export RAM_HOLD_AIM_IN = 30
export RAM_HOLD_AIM_OUT = 15
# the lanes' active registers copy the shadow registers, the broadcast copies
# the read register, and the descriptor RAMs take the result register through
# an inverter: the source registers' gates get one buffer each, the fastest
# that brings hold into the copy to this much slack before repair
export COPY_LAUNCH_GATES = u_matcher.lanes*.u_lane.u_shadow_gate.u_icg u_matcher.u_read_gate.u_icg \
	u_descriptor.u_result_gate.u_icg
export COPY_DELAY_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L
export COPY_HOLD_AIM = 15
export COPY_SETUP_RESERVE = 30
export FUNC_SDC_FILE = $(ROOT_DIR)/constraints/gme_func.sdc
export SHIFT_SDC_FILE = $(ROOT_DIR)/constraints/gme_shift.sdc

# timing repair. Hold is repaired to the 8 ps of uncertainty and no more, since
# a margin pads thousands of ends that meet narrowly; what routing takes back is
# repaired on the extracted wires, whose figures are sign-off's
export HOLD_SLACK_MARGIN = 0
# setup is repaired to 15 ps at ss, which routing takes back to about the 15
# ps that sign-off must keep
export SETUP_SLACK_MARGIN = 15

# routing, and a last hold repair on the routed wires
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl
export ROUTED_HOLD_MARGIN = 2

# spare groups for metal-only changes, about 2% of the standard-cell area, so
# that every cell has a spare gate of each type within 18 um. They go into free
# sites after routing (route_eco.tcl): inserted after placement they gave a
# clock tree with 16% more buffers and 0.14 mW more power at TT, and after the
# tree step 0.04 mW more.
export SPARE_PITCH = 16
export SPARE_MACRO_CLEARANCE = 3
export SPARE_FLOP_EVERY = 4

# reports
export SKIP_REPORT_METRICS = 1
