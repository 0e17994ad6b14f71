# testbench runs, from the project root

BENCH_DIR ?= build/sim
BENCH_DESIGN ?= eco/design.json
BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
EXTRA_RUNS ?= fullsize ratiofull resets
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = tb/gme_tb.sv $(BENCH_RTL) $(wildcard tb/macros/*.v) $(BENCH_CELLS)
BENCH_CASES = $(wildcard tests/cases/*)

.PHONY: sim sim-fullsize sim-extra sim-four-state cases FORCE

FORCE:

cases:
	python3 tests/gen_cases.py

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_DIR)/verilator/Vgme_tb: $(BENCH_DIR)/files.f $(BENCH_FILES)
	verilator --binary --timing -O3 -j 6 -Wno-fatal -Wno-lint -Wno-style --top-module gme_tb \
		-Mdir $(BENCH_DIR)/verilator -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

# a run is NAME or NAME:SEED, and passes when its log ends in BENCH PASS
define bench_runs
	@status=0; for run in $(BENCH_RUNS); do \
		name=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
		log=$(BENCH_DIR)/$(1)-$$name-$$seed.log; \
		start=$$(date +%s%N); \
		$(2) +test=$$name +seed=$$seed > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
		else result=FAIL; status=1; fi; \
		printf '%-12s seed %-3s %-5s %4d.%03d s  %s\n' $$name $$seed $$result \
			$$((milliseconds / 1000)) $$((milliseconds % 1000)) \
			"$$(grep -m1 -E '^error|BENCH FAIL' $$log)"; \
	done; exit $$status
endef

sim: $(BENCH_DIR)/verilator/Vgme_tb $(BENCH_CASES)
	$(call bench_runs,verilator,$(BENCH_DIR)/verilator/Vgme_tb)

# the full-size run takes minutes, so it stays out of the main list that the netlists repeat
sim-fullsize: BENCH_RUNS = fullsize
sim-fullsize: $(BENCH_DIR)/verilator/Vgme_tb $(BENCH_CASES)
	$(call bench_runs,verilator,$(BENCH_DIR)/verilator/Vgme_tb)

# so do the full-size run, the full list with q = 0 and the run that left the
# design's own bench, which sign-off runs on the rtl alone
sim-extra: BENCH_RUNS = $(EXTRA_RUNS)
sim-extra: $(BENCH_DIR)/verilator/Vgme_tb $(BENCH_CASES)
	$(call bench_runs,verilator,$(BENCH_DIR)/verilator/Vgme_tb)

# the four-state simulator's command line is simulate_four_state in tools/tools.mk
sim-four-state: $(BENCH_DIR)/files.f $(BENCH_CASES)
	@test -n '$(call simulate_four_state,files,top)' || { echo 'simulate_four_state is not defined'; exit 1; }
	$(call bench_runs,four-state,$(call simulate_four_state,$(BENCH_DIR)/files.f,gme_tb))

# the stress testbench (tb/gme_stress_tb.sv) in a build of its own, on the same rtl
STRESS_DIR = $(BENCH_DIR)/stress
STRESS_RUNS ?= chain treadywalk arreadywalk rgaps resetread resetmatch shortzero shortratio nearlanes
STRESS_FILES = tb/gme_stress_tb.sv $(BENCH_RTL) $(wildcard tb/macros/*.v) $(BENCH_CELLS)

.PHONY: sim-stress

$(STRESS_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(STRESS_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STRESS_DIR)/verilator/Vgme_stress_tb: $(STRESS_DIR)/files.f $(STRESS_FILES)
	verilator --binary --timing -O3 -j 6 -Wno-fatal -Wno-lint -Wno-style --top-module gme_stress_tb \
		-Mdir $(STRESS_DIR)/verilator -f $(STRESS_DIR)/files.f > $(STRESS_DIR)/verilator.log 2>&1 \
		|| { tail -30 $(STRESS_DIR)/verilator.log; exit 1; }

sim-stress: BENCH_RUNS = $(STRESS_RUNS)
sim-stress: $(STRESS_DIR)/verilator/Vgme_stress_tb $(BENCH_CASES)
	$(call bench_runs,stress,$(STRESS_DIR)/verilator/Vgme_stress_tb)
