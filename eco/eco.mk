# the metal-only revision of the routed base: the rtl change of eco/ applied to
# a copy of rtl/, which stays as the base was built, and the eco script run on
# the base's routed database

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_RESULTS := $(BUILD)/results/asap7/gme/eco
ECO_REPORTS := $(BUILD)/reports/asap7/gme/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco
ECO_SCRIPTS = eco/ratio_off.tcl

# New wiring stays on the lowest layers that reach the spares, so that the
# revision changes as few masks as it can. Nets that the script touches keep
# what is left of their wiring, and where that reaches M4 the router joins or
# trims it there, so M4 and its vias change too; nothing above M4 may.
ECO_ROUTING_LAYERS ?= M2-M3
ECO_ROUTER_SEEDS ?= 0 1 2 3 4 5 6 7
ECO_HELD_LAYERS ?= M5 M6 M7

.PHONY: eco-rtl eco-synth eco-layout eco-equivalence

# the changed rtl
eco-rtl: $(ECO)/rtl/applied

$(ECO)/rtl.key: FORCE
	$(call content_key,,$(BASE_RTL_FILES) $(ECO_PATCHES))

$(ECO)/rtl/applied: $(ECO)/rtl.key
	rm -rf $(ECO)/rtl && mkdir -p $(ECO)/rtl
	cp $(BASE_RTL_FILES) $(ECO)/rtl/
	for patch in $(ECO_PATCHES); do patch -d $(ECO) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# the rest builds on the base layout, so it belongs to the 1.1 GHz part
ifeq ($(PART),1g1)

# its synthesis, against which sign-off proves the revision
eco-synth: $(ECO)/synth/gme.v

$(ECO)/synth.key: $(ECO)/rtl/applied FORCE
	$(call content_key,,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/gme_func.sdc)

$(ECO)/synth/gme.v: $(ECO)/synth.key
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO)/synth/files.txt
	$(call synthesize,$(ECO)/synth,$(ECO)/synth/files.txt,constraints/gme_func.sdc)

# the revision: the eco script on a copy of the base's routed and filled
# database, then the final netlist, parasitics and gds as for the base
eco-layout: $(ECO_RESULTS)/6_final.def

$(ECO)/layout.key: $(BASE_RESULTS)/6_final.def FORCE
	$(call content_key,$(ECO_ROUTING_LAYERS) $(ECO_ROUTER_SEEDS) $(ECO_HELD_LAYERS),$(BUILD)/finish.key $(ECO_SCRIPTS) scripts/wire_changes.py)

$(ECO_RESULTS)/6_final.def: $(ECO)/layout.key
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(BASE_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_base.sdc
	for seed in $(ECO_ROUTER_SEEDS); do \
		rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.def; \
		$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/ratio_off.tcl RUN_LOG_NAME_STEM=6_eco \
			ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) ECO_ROUTER_SEED=$$seed > $(ECO_RESULTS)/eco.log 2>&1 \
			|| { tail -5 $(ECO_RESULTS)/eco.log; exit 1; }; \
		grep '^eco:' $(ECO_RESULTS)/eco.log; \
		$(ECO_FLOW) do-6_report > $(ECO_RESULTS)/report.log 2>&1 || { tail -5 $(ECO_RESULTS)/report.log; exit 1; }; \
		python3 scripts/wire_changes.py $(BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
			--held $(ECO_HELD_LAYERS) > $(ECO_REPORTS)/wire_changes.txt; \
		status=$$?; tail -3 $(ECO_REPORTS)/wire_changes.txt; \
		[ $$status -eq 0 ] && break; \
		rm -f $(ECO_RESULTS)/6_final.def; \
	done; \
	test -s $(ECO_RESULTS)/6_final.def || { echo "eco: every router seed changed a held layer"; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	rm -f $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_FLOW) -o $(ROOT)/$(ECO_RESULTS)/6_final.def $(ROOT)/$(ECO_RESULTS)/6_final.gds

# the revision's netlist against the changed rtl, in the functional mode
eco-equivalence: $(ECO)/equivalence/passed

$(ECO)/equivalence/passed: $(ECO_RESULTS)/6_final.def $(ECO)/synth/gme.v $(EQUIVALENCE_JOB)
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/flow/export_netlist.tcl EXPORT_STAGE=6_final RUN_LOG_NAME_STEM=6_export
	mkdir -p $(ECO)/equivalence
	cp $(ECO)/synth/files.txt $(ECO)/equivalence/files.txt
	$(call prove_equal,$(ECO)/equivalence,$(ECO_RESULTS)/6_final_equivalence.v,$(ECO)/synth/stages)
	touch $@

endif

# the testbench runs the revision's rtl (BENCH_DESIGN in tb/bench.mk)
$(BENCH_DIR)/files.f: $(ECO)/rtl/applied
