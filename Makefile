export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tb/bench.mk

ROOT := $(CURDIR)
BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/gme/base
REPORTS := $(BUILD)/reports/asap7/gme/base
FLOW = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(BUILD)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SCRIPTS = flow/config.mk flow/rc.tcl tools/tools.mk
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/pins.tcl

.PHONY: synth floorplan place eqcheck early check-floorplan picture stage-report cell-counts clean formal ci
.DELETE_ON_ERROR:

# a stage runs again only when the content of its inputs changes: each key file is
# rewritten only when the digest of those inputs differs from the one it holds
define content_key
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# synthesis
synth: $(BUILD)/synth/gme.v

$(BUILD)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no rtl files: design.json lists none"; exit 1; }
	$(call content_key,$(RTL_FILES),$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/gme_func.sdc)

$(BUILD)/synth/gme.v: $(BUILD)/synth.key
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.txt
	$(call synthesize,$(BUILD)/synth,$(BUILD)/synth/files.txt)

# floorplan: outline, rams, taps and grid
floorplan: $(RESULTS)/2_floorplan.def

$(BUILD)/floorplan.key: $(BUILD)/synth/gme.v FORCE
	$(call content_key,,$(BUILD)/synth/gme.v constraints/gme_func.sdc $(FLOW_SCRIPTS) $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.def: $(BUILD)/floorplan.key
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/gme.v $(RESULTS)/1_2_yosys.v
	cp constraints/gme_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/write_def.tcl STAGE=2_floorplan

# placement, with the scan chains stitched after the first global placement
place: $(RESULTS)/3_place.def $(REPORTS)/3_place_timing.rpt

$(BUILD)/place.key: $(RESULTS)/2_floorplan.def FORCE
	$(call content_key,,$(BUILD)/floorplan.key $(FLOW_SCRIPTS) $(PLACE_SCRIPTS))

$(RESULTS)/3_place.def: $(BUILD)/place.key
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/write_def.tcl STAGE=3_place

$(REPORTS)/3_place_timing.rpt: $(RESULTS)/3_place.def flow/report_place.tcl
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	tail -4 $@

# equivalence of the placed netlist with the rtl, in the functional mode
eqcheck: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/passed: $(RESULTS)/3_place.def flow/export_netlist.tcl tools/eqcheck.yaml.in
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/export_netlist.tcl RUN_LOG_NAME_STEM=3_export
	mkdir -p $(BUILD)/equivalence
	cp $(BUILD)/synth/files.txt $(BUILD)/equivalence/files.txt
	$(call prove_equal,$(BUILD)/equivalence,$(RESULTS)/3_place_equivalence.v,$(BUILD)/synth/stages)
	touch $@

# floorplan and scan rules on the floorplan and the placed design
check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	FLOW_CONFIG=flow/config.mk FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(RESULTS)/3_place.def \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(FAIL|floorplan check)|rror' $(REPORTS)/check_floorplan.log; exit $$status

# sign-off's early checks of the constraints and taps on the placed design
early: $(RESULTS)/3_place.def
	signoff run signoff/gme.toml -j 8 --early $(RESULTS)/3_place.def --out build/signoff/gme.early

# scoring stages against the floor of 55% of the period
stage-report: $(RESULTS)/3_place.def scripts/stage_report.tcl
	rm -f $(REPORTS)/stage_report.txt
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=3_stages > $(BUILD)/stage_report.log 2>&1 || true
	test -s $(REPORTS)/stage_report.txt || { tail -5 $(BUILD)/stage_report.log; exit 1; }
	cat $(REPORTS)/stage_report.txt
	tail -1 $(REPORTS)/stage_report.txt | grep -q ' 0 of '

# layout picture of the placed design
picture: $(BUILD)/gme_place.png

$(BUILD)/gme_place.png: $(RESULTS)/3_place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$@ \
		openroad -exit -no_splash scripts/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

# cells by module, from a synthesis that keeps the hierarchy
cell-counts: $(BUILD)/counts/cells.rpt

$(BUILD)/counts/cells.rpt: $(BUILD)/synth.key
	rm -rf $(BUILD)/counts && mkdir -p $(BUILD)/counts
	printf '%s\n' $(RTL_FILES) > $(BUILD)/counts/files.txt
	$(call count_cells,$(BUILD)/counts,$(BUILD)/counts/files.txt)
	grep -E '^=== |cells$$' $@

# line buffer access rules, proved by induction
formal:
	sh tests/formal/prove.sh $(ROOT)/build/formal

# the checks of every landing
ci:
	bash scripts/ci.sh
