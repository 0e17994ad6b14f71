# hand-off views of the final layout (FINAL_RESULTS): gds, lef abstract, timing
# models, netlist, parasitics and the constraints of both modes

VIEWS ?= $(BUILD)/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_THREADS ?= 4
# the timer settings of the session that writes the timing models
VIEW_TIMER_TCL = $(ROOT)/tools/views_timer.tcl
VIEW_CORNERS = SS TT FF
VIEWS_FLOW = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(ROOT)/$(VIEWS_WORK) NUM_CORES=$(VIEWS_THREADS)

# libraries of one corner; the rams have a typical view only, which stands in at every corner
VIEW_RAMS = $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
view_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(VIEW_RAMS)

VIEW_INPUTS = $(foreach file,odb v spef,$(FINAL_RESULTS)/6_final.$(file))
VIEW_FILES = $(addprefix $(VIEWS)/,gme.gds gme.lef gme.v gme_func.sdc gme_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),gme_$(corner).lib gme_$(corner).spef))

# a flow script on the final database: $(1) script, $(2) log, then the script's variables
view_run = mkdir -p $(VIEWS_WORK) && echo "views: $(2)" && $(VIEWS_FLOW) run RUN_SCRIPT=$(ROOT)/flow/$(1) \
	RUN_LOG_NAME_STEM=$(2) VIEW_ODB=$(ROOT)/$(FINAL_RESULTS)/6_final.odb
view_log = > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 5 $(VIEWS_WORK)/$(1).log; exit 1; }

.PHONY: views check-views

views: $(VIEW_FILES)

$(VIEW_INPUTS):
	@test -s $@ || { echo "views: $@ is missing; the routed block comes from make gds"; exit 1; }

# the flow's gds, merged with the rams' layouts; its own rule would start the flow
$(VIEWS)/gme.gds: $(FINAL_RESULTS)/6_final.odb
	@test -s $(FINAL_RESULTS)/6_final.gds || { echo "views: $(FINAL_RESULTS)/6_final.gds is missing"; exit 1; }
	@test $(FINAL_RESULTS)/6_final.gds -nt $(FINAL_RESULTS)/6_final.def || \
		{ echo "views: $(FINAL_RESULTS)/6_final.gds is older than the final DEF; make gds writes it"; exit 1; }
	mkdir -p $(@D)
	cp $(FINAL_RESULTS)/6_final.gds $@

$(VIEWS)/gme.v: $(FINAL_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so every corner gets the flow's final extraction
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gme_$(corner).spef): $(FINAL_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gme.lef: $(FINAL_RESULTS)/6_final.odb flow/abstract.tcl
	@$(call view_run,abstract.tcl,abstract) VIEW_OUT=$(ROOT)/$(VIEWS) $(call view_log,abstract)

# each mode's constraints as the part has them
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = constraints/gme_shift.sdc

.SECONDEXPANSION:
$(VIEWS)/gme_%.sdc: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef $$(MODE_SDC_$$*) flow/mode_sdc.tcl
	@$(call view_run,mode_sdc.tcl,sdc_$*) VIEW_OUT=$(ROOT)/$@ VIEW_SDC=$(ROOT)/$(MODE_SDC_$*) \
		VIEW_SPEF=$(ROOT)/$(FINAL_RESULTS)/6_final.spef 'VIEW_LIBS=$(call view_libs,SS)' $(call view_log,sdc_$*)

# The models are written without the drivers of the ports, since the chip
# times its own drivers. With the clock's driver in the model, the chip would
# count it twice.
$(VIEWS_WORK)/gme_views.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

$(VIEWS)/gme_%.lib: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef $(VIEWS_WORK)/gme_views.sdc flow/views.tcl $(VIEW_TIMER_TCL)
	@$(call view_run,views.tcl,model_$*) VIEW_OUT=$(ROOT)/$(VIEWS) VIEW_CORNER=$* VIEW_TIMER_TCL=$(VIEW_TIMER_TCL) VIEW_SDC=$(ROOT)/$(VIEWS_WORK)/gme_views.sdc \
		VIEW_SPEF=$(ROOT)/$(FINAL_RESULTS)/6_final.spef 'VIEW_LIBS=$(call view_libs,$*)' $(call view_log,model_$*)

# Each corner's model is timed at its ports and compared with flat timing of
# the routed netlist at the same corner. Inputs and clk switch in 20 ps and
# outputs drive 4 fF, on both sides.
# A model may be at most 5 ps optimistic and at most 5 ps pessimistic. The
# models are written with each input of a gate timed on its own
# (tools/views_timer.tcl), as the sign-off timer that gives the flat figures
# times them. With the router timer's default, which times the inputs that
# carry one signal as switching together, the 128-bit RAM part's SS model asked
# 11.6 ps more hold at m_axi_fs_arready than flat timing, and the pessimistic
# bound had been 10 ps. Written as now, no part's figure differs from flat
# timing by more than 0.84 ps.
VIEWS_TOLERANCE_PS ?= 5
VIEWS_PESSIMISM_PS ?= 5
VIEWS_CHECK = $(VIEWS_WORK)/check
PORT_TIMING = PORT_SLEW=20 PORT_LOAD=4 NETLIST=$(VIEWS)/gme.v SDC=$(VIEWS_WORK)/gme_views.sdc \
	sta -exit -no_splash -threads 1 scripts/port_timing.tcl

check-views: $(VIEW_FILES) scripts/port_timing.tcl scripts/compare_views.tcl
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@$(foreach corner,$(VIEW_CORNERS),SIDE=flat LIBS='$(call view_libs,$(corner))' SPEF=$(VIEWS)/gme_$(corner).spef \
		FIGURES=$(VIEWS_CHECK)/flat_$(corner).txt $(PORT_TIMING) > $(VIEWS_CHECK)/flat_$(corner).log 2>&1 &) wait
	@$(foreach corner,$(VIEW_CORNERS),SIDE=model MODEL=$(VIEWS)/gme_$(corner).lib LEF=$(VIEWS)/gme.lef WORK=$(VIEWS_CHECK) \
		FIGURES=$(VIEWS_CHECK)/model_$(corner).txt $(PORT_TIMING) > $(VIEWS_CHECK)/model_$(corner).log 2>&1;) true
	@for log in $(VIEWS_CHECK)/*.log; do \
		grep -q '^port timing written' $$log || { echo "$$log:"; tail -n 5 $$log; }; \
	done
	@tclsh scripts/compare_views.tcl $(VIEWS_TOLERANCE_PS) $(VIEWS_PESSIMISM_PS) $(foreach corner,$(VIEW_CORNERS),$(corner) \
		$(VIEWS_CHECK)/flat_$(corner).txt $(VIEWS_CHECK)/model_$(corner).txt) > $(VIEWS_CHECK)/compare.txt 2>&1; \
		status=$$?; cat $(VIEWS_CHECK)/compare.txt; exit $$status
