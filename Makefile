export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

ROOT := $(CURDIR)
BUILD := build/flow
ECO := build/eco
GRADE := build/grade

# The part that the targets build. 1g1 is the 1.1 GHz part: the base layout
# and its metal-only revision (eco/eco.mk), which is handed off and signed off.
# 1g2 is the 1.2 GHz speed grade (grade/design.json): the revision's RTL in a
# layout of its own.
PART ?= 1g1
ifeq ($(PART),1g1)
VARIANT := base
FINAL_VARIANT := eco
LEVEL := gme
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
FUNC_SDC := constraints/gme_func.sdc
SYNTH := $(BUILD)/synth
KEYS := $(BUILD)
RTL_READY :=
FINAL_RTL_FILES = $(ECO_RTL_FILES)
FINAL_RTL_READY = $(ECO)/rtl/applied
SIGNOFF_CONFIG ?= signoff/gme_eco.toml
EARLY_CONFIG := signoff/gme.toml
else ifeq ($(PART),1g2)
VARIANT := 1g2
FINAL_VARIANT := 1g2
LEVEL := gme_1g2
DESIGN_JSON := grade/design.json
FLOW_CONFIG := flow/config_1g2.mk
FUNC_SDC := constraints/gme_1g2_func.sdc
SYNTH := $(GRADE)/synth
KEYS := $(GRADE)
RTL_READY := $(ECO)/rtl/applied
FINAL_RTL_FILES = $(RTL_FILES)
FINAL_RTL_READY = $(ECO)/rtl/applied
SIGNOFF_CONFIG ?= signoff/gme_1g2.toml
EARLY_CONFIG := signoff/gme_1g2.toml
VIEWS := $(GRADE)/views
BENCH_DESIGN := grade/design.json
BENCH_DIR := $(GRADE)/sim
EXTRA_RUNS := fullsize ratiofull resetaxi
else ifeq ($(PART),square)
# the derivative for the square slot of the next chip (square/design.json): the
# revision's RTL at 1.1 GHz in an outline and pin sides of its own. ARRANGEMENT
# names the macro arrangement; the one other than the part's own is a trial,
# built in a folder of its own.
ARRANGEMENT ?= columns
VARIANT := square$(if $(filter columns,$(ARRANGEMENT)),,_$(ARRANGEMENT))
FINAL_VARIANT := $(VARIANT)
LEVEL := gme_square
DESIGN_JSON := square/design.json
FLOW_CONFIG := flow/config_square.mk
FUNC_SDC := constraints/gme_func.sdc
SQUARE := build/$(VARIANT)
SYNTH := build/square/synth
KEYS := $(SQUARE)
RTL_READY := $(ECO)/rtl/applied
FINAL_RTL_FILES = $(RTL_FILES)
FINAL_RTL_READY = $(ECO)/rtl/applied
SIGNOFF_CONFIG ?= signoff/gme_square.toml
EARLY_CONFIG := signoff/gme_square.toml
VIEWS := $(SQUARE)/views
BENCH_DESIGN := square/design.json
BENCH_DIR := $(SQUARE)/sim
EXTRA_RUNS := fullsize ratiofull resetaxi
PIN_REFERENCE ?= doc/lef_pins_square.txt
# the floorplan check's figures of the slot
CHECK_FLOORPLAN = CHECK_UTILIZATION_MOST=57.5 CHECK_ASPECT=1.0 CHECK_SLIVERS=$(if $(filter columns,$(ARRANGEMENT)),3,1) \
	CHECK_CORE_HEIGHT=219.0 CHECK_PIN_SIDES='$(PIN_SIDES_square)' CHECK_RAMS=9
else ifeq ($(PART),ram128)
# the part with 128-bit rams (ram128/design.json): the revision's RTL at 1.1 GHz
# with each 256x256 built from two 256x128, in the 1.1 GHz part's outline and pin
# edges. ARRANGEMENT names the arrangement of the halves; the one other than
# the part's own is a trial, built in a folder of its own.
ARRANGEMENT ?= stacked
VARIANT := ram128$(if $(filter stacked,$(ARRANGEMENT)),,_$(ARRANGEMENT))
FINAL_VARIANT := $(VARIANT)
LEVEL := gme_ram128
DESIGN_JSON := ram128/design.json
FLOW_CONFIG := flow/config_ram128.mk
FUNC_SDC := constraints/gme_func.sdc
RAM128 := build/$(VARIANT)
SYNTH := build/ram128/synth
KEYS := $(RAM128)
RTL_READY := $(ECO)/rtl/applied
FINAL_RTL_FILES = $(RTL_FILES)
FINAL_RTL_READY = $(ECO)/rtl/applied
SIGNOFF_CONFIG ?= signoff/gme_ram128.toml
EARLY_CONFIG := signoff/gme_ram128.toml
VIEWS := $(RAM128)/views
BENCH_DESIGN := ram128/design.json
BENCH_DIR := $(RAM128)/sim
EXTRA_RUNS := fullsize ratiofull resetaxi
PIN_REFERENCE ?= doc/lef_pins_ram128.txt
PIN_INPUT := doc/lef_pins_ram128.txt
RAM_MASTERS := fakeram_256x128 fakeram7_64x256 fakeram7_256x32
CHECK_FLOORPLAN = CHECK_UTILIZATION_MOST=54.5 CHECK_ASPECT=1.6 CHECK_SLIVERS=9 CHECK_CORE_HEIGHT=170.0 \
	CHECK_PIN_SIDES='$(PIN_SIDES_released)' CHECK_RAMS=15
# the ram-enable bench counts each half of a pair
RAM_ENABLE_DEFINES := -DRAM_HALVES
else ifeq ($(PART),1g33)
# the 1.33 GHz speed grade (grade_1g33/design.json): the revision's RTL with the
# grade's own patches (grade_1g33/grade.mk) in the 1.1 GHz part's outline and pins
VARIANT := 1g33
FINAL_VARIANT := 1g33
LEVEL := gme_1g33
DESIGN_JSON := grade_1g33/design.json
FLOW_CONFIG := flow/config_1g33.mk
FUNC_SDC := constraints/gme_1g33_func.sdc
SYNTH := build/grade_1g33/synth
KEYS := build/grade_1g33
RTL_READY := build/grade_1g33/rtl/applied
FINAL_RTL_FILES = $(RTL_FILES)
FINAL_RTL_READY = build/grade_1g33/rtl/applied
SIGNOFF_CONFIG ?= signoff/gme_1g33.toml
EARLY_CONFIG := signoff/gme_1g33.toml
VIEWS := build/grade_1g33/views
BENCH_DESIGN := grade_1g33/design.json
BENCH_DIR := build/grade_1g33/sim
EXTRA_RUNS := fullsize ratiofull resetaxi
# The grade's first synthesis of its own RTL filled 54.73% of the fixed core,
# over the 54.5% that the 1.1 GHz part's check allows. The shipped RTL
# synthesized at 752 ps filled 53.92%, so the added stages take about 410 um2.
# The check allows 55.0%, which leaves the core about 140 um2 for later
# changes; the outline stays the 1.1 GHz part's.
CHECK_FLOORPLAN = CHECK_UTILIZATION_MOST=55.0 CHECK_ASPECT=1.6 CHECK_SLIVERS=3 CHECK_CORE_HEIGHT=170.0 \
	CHECK_PIN_SIDES='$(PIN_SIDES_released)' CHECK_RAMS=9
else
$(error PART is 1g1, 1g2, 1g33, square or ram128)
endif

# the pin list that placement reads, where the flow configuration names one
PIN_INPUT ?= doc/lef_pins.txt

# the rams' masters, for the scripts that read their views
RAM_MASTERS ?= fakeram7_256x256 fakeram7_64x256 fakeram7_256x32
export RAM_MASTERS

# the floorplan check's pin sides: where each interface meets the edge
PIN_SIDES_released = west {clk rst_n s_axis_pix_* scan_en scan_in* scan_out*} north {m_axi_fs_*} east {m_axis_match_*}
PIN_SIDES_square = south {clk rst_n s_axis_pix_* scan_en scan_in* scan_out*} west {m_axi_fs_*} north {m_axis_match_*}
CHECK_FLOORPLAN ?= CHECK_UTILIZATION_MOST=54.5 CHECK_ASPECT=1.6 CHECK_SLIVERS=3 CHECK_CORE_HEIGHT=170.0 \
	CHECK_PIN_SIDES='$(PIN_SIDES_released)' CHECK_RAMS=9

# the synthesis is the part's, whatever the arrangement
SYNTH_KEY := $(if $(filter square ram128,$(PART)),build/$(PART)/synth.key,$(KEYS)/synth.key)
RESULTS := $(BUILD)/results/asap7/gme/$(VARIANT)
BASE_RESULTS := $(BUILD)/results/asap7/gme/base
REPORTS := $(BUILD)/reports/asap7/gme/$(VARIANT)
FINAL_RESULTS := $(BUILD)/results/asap7/gme/$(FINAL_VARIANT)
FINAL_REPORTS := $(BUILD)/reports/asap7/gme/$(FINAL_VARIANT)
FLOW = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(ROOT)/$(BUILD) $(if $(filter-out 1g1,$(PART)),FLOW_VARIANT=$(VARIANT)) $(if $(filter square ram128,$(PART)),MACRO_ARRANGEMENT=$(ARRANGEMENT))

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(call design_files,$(DESIGN_JSON))
BASE_RTL_FILES := $(call design_files,design.json)
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

include tb/bench.mk
FLOW_CONFIGS = $(sort flow/config.mk $(FLOW_CONFIG))
FLOW_SCRIPTS = $(FLOW_CONFIGS) flow/rc.tcl tools/tools.mk
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/pins.tcl flow/clone.tcl flow/spare_flops.tcl flow/spare_grid.tcl $(PIN_INPUT)
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts_post.tcl $(FUNC_SDC)
ROUTE_SCRIPTS = flow/route_eco.tcl flow/spares.tcl flow/spare_grid.tcl constraints/gme_shift.sdc

.PHONY: synth floorplan place cts grt route finish gds signoff release equivalence early check-floorplan picture picture-routed stage-report stage-report-routed cell-counts clean formal ci
.DELETE_ON_ERROR:

# a stage runs again only when the content of its inputs changes: each key file is
# rewritten only when the digest of those inputs differs from the one it holds.
# The digest goes to a file named after the shell's process, since two parts
# built side by side refresh the same key of the changed RTL.
define content_key
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; cat $(2); } | sha256sum > $@.$$$$.new; \
		if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

FORCE:

# synthesis
synth: $(SYNTH)/gme.v

$(SYNTH_KEY): $(RTL_READY) FORCE
	@test -n "$(RTL_FILES)" || { echo "no rtl files: $(DESIGN_JSON) lists none"; exit 1; }
	$(call content_key,$(RTL_FILES),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC))

$(SYNTH)/gme.v: $(SYNTH_KEY)
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.txt
	$(call synthesize,$(SYNTH),$(SYNTH)/files.txt,$(FUNC_SDC))

# floorplan: outline, rams, taps and grid
floorplan: $(RESULTS)/2_floorplan.def

$(KEYS)/floorplan.key: $(SYNTH)/gme.v FORCE
	$(call content_key,$(if $(filter square ram128,$(PART)),$(ARRANGEMENT)),$(SYNTH)/gme.v $(FUNC_SDC) $(FLOW_SCRIPTS) $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.def: $(KEYS)/floorplan.key
	mkdir -p $(RESULTS)
	cp $(SYNTH)/gme.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/write_def.tcl STAGE=2_floorplan

# placement, with the scan chains stitched after the first global placement
place: $(RESULTS)/3_place.def $(REPORTS)/3_place_timing.rpt

$(KEYS)/place.key: $(RESULTS)/2_floorplan.def FORCE
	$(call content_key,,$(KEYS)/floorplan.key $(FLOW_SCRIPTS) $(PLACE_SCRIPTS))

$(RESULTS)/3_place.def: $(KEYS)/place.key
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/write_def.tcl STAGE=3_place

$(REPORTS)/3_place_timing.rpt: $(RESULTS)/3_place.def flow/report_place.tcl
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	tail -4 $@

# clock tree, with timing repair at both corners once the port budgets follow it
cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_cts_timing.rpt

$(KEYS)/cts.key: $(RESULTS)/3_place.def FORCE
	$(call content_key,,$(KEYS)/place.key $(CTS_SCRIPTS))

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(FLOW) do-cts

$(REPORTS)/4_cts_timing.rpt: $(RESULTS)/4_cts.odb flow/report_stage.tcl
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_stage.tcl STAGE=4_cts RUN_LOG_NAME_STEM=4_report
	tail -6 $@

# global route and its repair
grt: $(RESULTS)/5_1_grt.odb $(REPORTS)/5_1_grt_timing.rpt

$(KEYS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call content_key,,$(KEYS)/cts.key)

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	$(FLOW) do-5_1_grt

$(REPORTS)/5_1_grt_timing.rpt: $(RESULTS)/5_1_grt.odb flow/report_stage.tcl
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_stage.tcl STAGE=5_1_grt RUN_LOG_NAME_STEM=5_report
	tail -6 $@

# detailed route and filler cells
route: $(RESULTS)/5_route.odb

$(KEYS)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_key,,$(KEYS)/grt.key $(ROUTE_SCRIPTS))

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final netlist, def and parasitics, then the merged gds
finish: $(RESULTS)/6_final.def $(REPORTS)/6_final_timing.rpt
base-gds: $(RESULTS)/6_final.gds

# the base, then its revision with the synthesis of the changed rtl; or the
# speed grade alone
ifeq ($(PART),1g1)
gds: $(RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.gds $(ECO)/synth/gme.v
else
gds: $(RESULTS)/6_final.gds
endif

$(KEYS)/finish.key: $(RESULTS)/5_route.odb FORCE
	$(call content_key,,$(KEYS)/route.key)

$(RESULTS)/6_final.def: $(KEYS)/finish.key
	$(FLOW) do-finish

$(REPORTS)/6_final_timing.rpt: $(RESULTS)/6_final.def flow/report_stage.tcl
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_stage.tcl STAGE=6_final RUN_LOG_NAME_STEM=6_report_stage
	tail -6 $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	rm -f $(RESULTS)/6_1_merged.gds
	$(FLOW) -o $(ROOT)/$(RESULTS)/6_final.def $(ROOT)/$(RESULTS)/6_final.gds

# hand-off views of the final layout and their check
include flow/views.mk
include eco/eco.mk
include grade_1g33/grade.mk

# the whole level from a clean build to gds, the sign-off run, then the project's own checks
SIGNOFF_CHECKS = views check-views check-pins scan-shift reset-check vt-mix idle-power ram-enables check-floorplan stage-report-routed

SIGNOFF_JOBS ?= 12
# the revision's configuration: the base's checks, with [frozen] against the
# base layout and the changed rtl's synthesis
SIGNOFF_CONFIG ?= signoff/gme_eco.toml

# sign-off with the given flags and folder, then every own check; fails if any fails
define signoff_and_checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(1) --out $(2); \
		status=$$?; \
		for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
		exit $$status
endef

signoff:
	$(MAKE) clean
	$(MAKE) gds
	$(call signoff_and_checks,,build/signoff/$(LEVEL).full)

# the release bars on the design as built (make gds): every check, with the
# design's own bench alone counting for mutants and coverage, then the own checks
release:
	$(call signoff_and_checks,--release,build/signoff/$(LEVEL).release)

# the figures of the design as built, written to runs/signoff.csv, which every
# later run compares with; the checks that only the tests move are left out
RECORD_CHECKS = lock,design,bench,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
.PHONY: record
record:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --only $(RECORD_CHECKS) --out build/signoff/$(LEVEL).record

# the LEF abstract's outline and every pin shape, layer and position against the
# list taken from Release 1.0.1's abstract, so that the block stays a drop-in
PIN_REFERENCE ?= doc/lef_pins.txt
.PHONY: check-pins
check-pins: $(VIEWS)/gme.lef
	python3 scripts/lef_pins.py check $(VIEWS)/gme.lef $(PIN_REFERENCE)

# equivalence of the placed netlist with the rtl, in the functional mode
equivalence: $(KEYS)/equivalence/passed

$(KEYS)/equivalence/passed: $(RESULTS)/3_place.def flow/export_netlist.tcl $(EQUIVALENCE_JOB)
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/export_netlist.tcl RUN_LOG_NAME_STEM=3_export
	mkdir -p $(KEYS)/equivalence
	cp $(SYNTH)/files.txt $(KEYS)/equivalence/files.txt
	$(call prove_equal,$(KEYS)/equivalence,$(RESULTS)/3_place_equivalence.v,$(SYNTH)/stages)
	touch $@

# floorplan and scan rules on the floorplan and the placed design
check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	FLOW_CONFIG='$(FLOW_CONFIGS)' FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN) \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(FAIL|floorplan check)|rror' $(REPORTS)/check_floorplan.log; exit $$status

# sign-off's early checks of the constraints and taps on the placed design
early: $(RESULTS)/3_place.def
	signoff run $(EARLY_CONFIG) -j 8 --early $(RESULTS)/3_place.def --out build/signoff/$(LEVEL).early

# scoring stages against the floor of 55% of the period, on the placed design
# or, with STAGE_REPORT=6_final, on the routed one with its extracted wires
STAGE_REPORT ?= 3_place
STAGE_VARIANT ?= $(VARIANT)
STAGE_REPORTS = $(BUILD)/reports/asap7/gme/$(STAGE_VARIANT)
stage-report: $(BUILD)/results/asap7/gme/$(STAGE_VARIANT)/$(STAGE_REPORT).odb scripts/stage_report.tcl
	rm -f $(STAGE_REPORTS)/stage_report.txt
	$(FLOW) FLOW_VARIANT=$(STAGE_VARIANT) run RUN_SCRIPT=$(ROOT)/scripts/stage_report.tcl STAGE=$(STAGE_REPORT) \
		RUN_LOG_NAME_STEM=$(STAGE_REPORT)_stages > $(KEYS)/stage_report.log 2>&1 || true
	test -s $(STAGE_REPORTS)/stage_report.txt || { tail -5 $(KEYS)/stage_report.log; exit 1; }
	cat $(STAGE_REPORTS)/stage_report.txt
	tail -1 $(STAGE_REPORTS)/stage_report.txt | grep -q ' 0 of '

stage-report-routed:
	$(MAKE) stage-report STAGE_REPORT=6_final STAGE_VARIANT=$(FINAL_VARIANT)

# worst setup slack at ss of every endpoint of a saved stage (SLACK_STAGE), for
# scripts/unit_slack.py, in build/<part>/slack/<stage>
SLACK_STAGE ?= 3_place
.PHONY: stage-slack
stage-slack: $(RESULTS)/$(SLACK_STAGE).odb scripts/stage_slack.tcl
	rm -rf $(KEYS)/slack/$(SLACK_STAGE) && mkdir -p $(KEYS)/slack/$(SLACK_STAGE)
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/stage_slack.tcl STAGE=$(SLACK_STAGE) SLACK_OUT=$(ROOT)/$(KEYS)/slack/$(SLACK_STAGE) \
		RUN_LOG_NAME_STEM=$(SLACK_STAGE)_slack > $(KEYS)/slack/$(SLACK_STAGE).log 2>&1 || { tail -5 $(KEYS)/slack/$(SLACK_STAGE).log; exit 1; }
	grep '^stage slack' $(KEYS)/slack/$(SLACK_STAGE).log

# hold buffers by endpoint class, clock arrivals by branch, and the broadcast
# copies with the pipeline's stage gates, at a saved stage (REPORT_STAGE)
REPORT_STAGE ?= 6_final
REPORT_VARIANT ?= $(FINAL_VARIANT)
LAYOUT_REPORTS = hold-report clock-report copies-report cell-classes ram-paths
hold-report_SCRIPT = hold_breakdown
ram-paths_SCRIPT = ram_paths
clock-report_SCRIPT = clock_report
copies-report_SCRIPT = copies_report
cell-classes_SCRIPT = cell_classes
.PHONY: $(LAYOUT_REPORTS)

$(LAYOUT_REPORTS): %: $(BUILD)/results/asap7/gme/$(REPORT_VARIANT)/$(REPORT_STAGE).odb
	$(FLOW) FLOW_VARIANT=$(REPORT_VARIANT) run RUN_SCRIPT=$(ROOT)/scripts/$($@_SCRIPT).tcl STAGE=$(REPORT_STAGE) \
		RUN_LOG_NAME_STEM=$(REPORT_STAGE)_$($@_SCRIPT) > $(KEYS)/$($@_SCRIPT).log 2>&1 \
		|| { tail -5 $(KEYS)/$($@_SCRIPT).log; exit 1; }

# global-route congestion of the part, as a map and a picture
.PHONY: picture-congestion
picture-congestion: $(KEYS)/gme_congestion.png

$(KEYS)/gme_congestion.png: $(RESULTS)/5_1_grt.odb scripts/congestion_map.tcl scripts/congestion_picture.py
	mkdir -p $(@D)
	$(FLOW) run RUN_SCRIPT=$(ROOT)/scripts/congestion_map.tcl CONGESTION_OUT=$(ROOT)/$(KEYS)/congestion.txt \
		RUN_LOG_NAME_STEM=5_1_grt_congestion > $(KEYS)/congestion.log 2>&1 || { tail -5 $(KEYS)/congestion.log; exit 1; }
	grep '^congestion map' $(KEYS)/congestion.log
	python3 scripts/congestion_picture.py $(KEYS)/congestion.txt $@ 800

# layout pictures of the floorplan, the placed and the routed design
picture: $(KEYS)/gme_place.png
picture-routed: $(KEYS)/gme_final.png
picture-floorplan: $(KEYS)/gme_floorplan.png

$(KEYS)/gme_floorplan.png: $(RESULTS)/2_floorplan.def scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/2_floorplan.def IMAGE=$@ \
		openroad -exit -no_splash scripts/picture.tcl > $(KEYS)/picture_floorplan.log 2>&1 || { tail -5 $(KEYS)/picture_floorplan.log; exit 1; }

$(KEYS)/gme_final.png: $(FINAL_RESULTS)/6_final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$@ \
		openroad -exit -no_splash scripts/picture.tcl > $(KEYS)/picture_final.log 2>&1 || { tail -5 $(KEYS)/picture_final.log; exit 1; }

$(KEYS)/gme_place.png: $(RESULTS)/3_place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$@ \
		openroad -exit -no_splash scripts/picture.tcl > $(KEYS)/picture.log 2>&1 || { tail -5 $(KEYS)/picture.log; exit 1; }

# the spare cells of the final layout, those in use marked
.PHONY: picture-spares
picture-spares: $(KEYS)/gme_spares.png

$(KEYS)/gme_spares.png: $(FINAL_RESULTS)/6_final.def scripts/picture_spares.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$@ WIDTH=1600 \
		openroad -exit -no_splash -threads 1 scripts/picture_spares.tcl > $(KEYS)/picture_spares.log 2>&1 || { tail -5 $(KEYS)/picture_spares.log; exit 1; }

# cells coloured by unit with the rams named, at placement and small from the final layout,
# and the clock tree over the final placement
.PHONY: picture-units picture-clock picture-floorplan
picture-units: $(KEYS)/gme_units.png $(KEYS)/gme_units_small.png
picture-clock: $(KEYS)/gme_clock.png

$(KEYS)/gme_units.png: $(RESULTS)/3_place.def scripts/picture_units.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$@ WIDTH=1600 \
		openroad -exit -no_splash -threads 1 scripts/picture_units.tcl > $(KEYS)/picture_units.log 2>&1 || { tail -5 $(KEYS)/picture_units.log; exit 1; }

$(KEYS)/gme_units_small.png: $(FINAL_RESULTS)/6_final.def scripts/picture_units.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$@ WIDTH=600 \
		openroad -exit -no_splash -threads 1 scripts/picture_units.tcl > $(KEYS)/picture_units_small.log 2>&1 || { tail -5 $(KEYS)/picture_units_small.log; exit 1; }

$(KEYS)/gme_clock.png: $(FINAL_RESULTS)/6_final.def scripts/picture_clock.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$@ WIDTH=1600 \
		openroad -exit -no_splash -threads 1 scripts/picture_clock.tcl > $(KEYS)/picture_clock.log 2>&1 || { tail -5 $(KEYS)/picture_clock.log; exit 1; }

clean:
	rm -rf $(BUILD) $(ECO) $(GRADE) build/grade_1g33 build/square build/square_* build/ram128 build/ram128_*

# cells by module, from a synthesis that keeps the hierarchy
cell-counts: $(KEYS)/counts/cells.rpt

$(KEYS)/counts/cells.rpt: $(SYNTH_KEY)
	rm -rf $(KEYS)/counts && mkdir -p $(KEYS)/counts
	printf '%s\n' $(RTL_FILES) > $(KEYS)/counts/files.txt
	$(call count_cells,$(KEYS)/counts,$(KEYS)/counts/files.txt,$(FUNC_SDC))
	grep -E '^=== |cells$$' $@

# standard-cell density of each channel between ram columns, on the placed design
.PHONY: channel-density
channel-density: $(RESULTS)/3_place.def scripts/channel_density.tcl
	DEF=$(RESULTS)/3_place.def openroad -exit -no_splash scripts/channel_density.tcl > $(REPORTS)/channel_density.log 2>&1 \
		|| { tail -5 $(REPORTS)/channel_density.log; exit 1; }
	grep -E '^(column|channel)' $(REPORTS)/channel_density.log

# line buffer access rules, proved by induction
formal:
	sh tests/formal/prove.sh $(ROOT)/build/formal

# the checks of every landing
ci:
	bash scripts/ci.sh

# checks of the newest netlist that sign-off does not make
NETLIST ?= $(FINAL_RESULTS)/6_final.v
SPEF ?= $(FINAL_RESULTS)/6_final.spef
SCAN_CHAIN_LIST ?= $(REPORTS)/scan_chains.txt
RESET_RTL ?= $(FINAL_RTL_FILES)
SLVT_LIMIT_PCT ?= 32
CHECKS := $(if $(filter 1g2,$(PART)),$(GRADE)/checks,$(if $(filter 1g33 square ram128,$(PART)),$(KEYS)/checks,build/checks))
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
NETLIST_MODELS = $(CELL_MODELS) tests/cells/asap7_icg.v $(wildcard tb/macros/*.v)

.PHONY: scan-shift reset-check vt-mix idle-power

define need_file
	@test -s $(1) || { echo "$(2): $(1) is missing"; exit 1; }
endef

# cell models from the Liberty; the clock gates come from tests/cells, since read_liberty skips them
$(CELL_MODELS): Makefile
	@test -n "$(CELL_LIBERTY)" || { echo "no Liberty files under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
		> $(@D)/yosys.log 2>&1 || { rm -f $@; tail -5 $(@D)/yosys.log; exit 1; }

# every chain shifts a random sequence from scan_in to scan_out in exactly its length
scan-shift: $(CELL_MODELS)
	$(call need_file,$(NETLIST),scan-shift)
	$(call need_file,$(SCAN_CHAIN_LIST),scan-shift)
	mkdir -p $(CHECKS)/scan
	tclsh scripts/scan_lengths.tcl $(NETLIST) $(SCAN_CHAIN_LIST) > $(CHECKS)/scan/lengths.txt
	@echo "spare flops, outside the chains: $$(grep -cE '^ *DFF[A-Za-z0-9_]+ +spare_r[0-9]+_c[0-9]+_dff ' $(NETLIST))"
	printf '%s\n' $(NETLIST) $(NETLIST_MODELS) tb/scan_shift_tb.sv > $(CHECKS)/scan/files.f
	$(call simulate_netlist,$(CHECKS)/scan/files.f,scan_shift_tb) $$(cat $(CHECKS)/scan/lengths.txt) \
		> $(CHECKS)/scan/sim.log 2>&1; \
		grep -E '^(chain|SCAN SHIFT)' $(CHECKS)/scan/sim.log || tail -5 $(CHECKS)/scan/sim.log; \
		grep -q '^SCAN SHIFT PASS' $(CHECKS)/scan/sim.log

# control outputs known from the first reset edge and low during reset, on the rtl and the netlist
reset-check: $(CELL_MODELS) $(FINAL_RTL_READY)
	$(call need_file,$(NETLIST),reset-check)
	mkdir -p $(CHECKS)/reset
	printf '%s\n' $(RESET_RTL) $(wildcard tb/macros/*.v) $(BENCH_CELLS) tb/reset_check_tb.sv > $(CHECKS)/reset/rtl.f
	printf '%s\n' $(NETLIST) $(NETLIST_MODELS) tb/reset_check_tb.sv > $(CHECKS)/reset/netlist.f
	@status=0; \
	$(call simulate_four_state,$(CHECKS)/reset/rtl.f,reset_check_tb) > $(CHECKS)/reset/rtl.log 2>&1; \
	$(call simulate_netlist,$(CHECKS)/reset/netlist.f,reset_check_tb) > $(CHECKS)/reset/netlist.log 2>&1; \
	for view in rtl netlist; do \
		log=$(CHECKS)/reset/$$view.log; \
		if grep -q '^RESET CHECK PASS' $$log; then echo "$$view: $$(grep '^RESET CHECK' $$log)"; \
		else status=1; echo "$$view:"; grep -m5 -E '^(unknown|control|RESET CHECK)' $$log || tail -5 $$log; fi; \
	done; exit $$status

# slvt share of the standard cells
vt-mix:
	$(call need_file,$(NETLIST),vt-mix)
	tclsh scripts/vt_mix.tcl $(NETLIST) $(SLVT_LIMIT_PCT)

# standard-cell power at TT with the block configured and idle, against a
# window of steady streaming in the workload run; both from the netlist in simulation
IDLE_BENCH ?= tests/power/idle_activity_tb.sv
IDLE_LIMIT_PCT ?= 15
WORKLOAD_FROM_CYCLE ?= 40000
WORKLOAD_CYCLES ?= 5000
IDLE_FROM_CYCLE ?= 200
IDLE_CYCLES ?= 5000
POWER := $(CHECKS)/power
POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) SPEF=$(SPEF)

# each ram's clocked cycles against its enabled ones, over the whole workload
# run and over the power window, from the rtl
RAM_ENABLES := $(CHECKS)/ram_enables
.PHONY: ram-enables
ram-enables: $(BENCH_DIR)/files.f
	mkdir -p $(RAM_ENABLES)
	{ cat $(BENCH_DIR)/files.f; echo tests/power/ram_enable_tb.sv; } > $(RAM_ENABLES)/files.f
	verilator --binary --timing -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ram_enable_tb $(RAM_ENABLE_DEFINES) \
		-Mdir $(RAM_ENABLES)/obj -f $(RAM_ENABLES)/files.f > $(RAM_ENABLES)/build.log 2>&1 \
		|| { tail -20 $(RAM_ENABLES)/build.log; exit 1; }
	$(RAM_ENABLES)/obj/Vram_enable_tb +test=workload +from_cycle=$(WORKLOAD_FROM_CYCLE) +cycles=$(WORKLOAD_CYCLES) \
		> $(RAM_ENABLES)/workload.log 2>&1 || { tail -5 $(RAM_ENABLES)/workload.log; exit 1; }
	sed -n '/^RAM ENABLES over/,/^RAM ENABLES/p' $(RAM_ENABLES)/workload.log
	grep -q '^RAM ENABLES DONE' $(RAM_ENABLES)/workload.log

idle-power: $(CELL_MODELS)
	$(call need_file,$(NETLIST),idle-power)
	$(call need_file,$(SPEF),idle-power)
	rm -rf $(POWER) && mkdir -p $(POWER)
	printf '%s\n' $(NETLIST) $(NETLIST_MODELS) tb/gme_tb.sv tests/power/workload_activity_tb.sv > $(POWER)/workload.f
	printf '%s\n' $(NETLIST) $(NETLIST_MODELS) $(IDLE_BENCH) > $(POWER)/idle.f
	@$(call simulate_netlist,$(POWER)/workload.f,workload_activity_tb) +test=workload +period_ns=$(PERIOD_NS) +activity=$(POWER)/workload.vcd \
		+from_cycle=$(WORKLOAD_FROM_CYCLE) +cycles=$(WORKLOAD_CYCLES) > $(POWER)/workload_sim.log 2>&1 & workload=$$!; \
	$(call simulate_netlist,$(POWER)/idle.f,idle_activity_tb) +period_ns=$(PERIOD_NS) +activity=$(POWER)/idle.vcd \
		+from_cycle=$(IDLE_FROM_CYCLE) +cycles=$(IDLE_CYCLES) > $(POWER)/idle_sim.log 2>&1; \
	wait $$workload; \
	for run in workload idle; do \
		grep -q '^ACTIVITY DONE' $(POWER)/$${run}_sim.log || { echo "$$run run:"; tail -5 $(POWER)/$${run}_sim.log; exit 1; }; \
	done
	@$(POWER_ENV) ACTIVITY=$(POWER)/workload.vcd SCOPE=workload_activity_tb/bench/dut \
		sta -exit -no_splash -threads 2 scripts/cell_power.tcl > $(POWER)/workload.power 2>&1 & workload=$$!; \
	$(POWER_ENV) ACTIVITY=$(POWER)/idle.vcd SCOPE=idle_activity_tb/dut \
		sta -exit -no_splash -threads 2 scripts/cell_power.tcl > $(POWER)/idle.power 2>&1; \
	wait $$workload; \
	tclsh scripts/idle_power.tcl $(POWER)/workload.power $(POWER)/idle.power $(IDLE_LIMIT_PCT)
