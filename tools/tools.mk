# tool commands; the rest of the build names none of them

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis: $(1) output folder, $(2) file list, $(3) functional constraints
define synthesize
	gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(Warning|Error|slvt|Note: \[FLOW-040)' $(1)/synth.log || true
endef

# place and route, through the stock flow
export OPENROAD_EXE := $(shell command -v laypnr)
export PNR_SEED = 1

# equivalence: $(1) folder, $(2) netlist; the rtl list is $(1)/files.txt
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# job template of the equivalence check
EQUIVALENCE_JOB := tools/eqcheck.yaml.in

define prove_equal
	rm -rf $(1)/golden $(1)/revised $(1)/hints && mkdir -p $(1)/golden $(1)/revised
	gatesyn ref --top gme $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(1)/golden/ref.v -f $(1)/files.txt > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/revised/gme.v
	cp -r $(3) $(1)/hints
	sed -e 's|@LIBS@|$(foreach lib,$(SS_LIBS),"$(lib)",)|; s|,]|]|' tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -5 eqcheck.log; exit $$status
endef

# cell counts by module: $(1) output folder, $(2) file list, $(3) functional constraints
define count_cells
	gatesyn tools/synth.tcl $(1) $(2) $(3) by_module > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# four-state simulation: $(1) file list, $(2) top; plusargs follow the call
simulate_four_state = poppy sim -f $(1) --top $(2) --threads 4 --build-threads 4

# a netlist, with the cells' timing left out
simulate_netlist = $(call simulate_four_state,$(1),$(2)) -nospecify
