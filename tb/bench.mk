# Top-level testbench runs
#
#   make -f tb/bench.mk bench-verilator            every run in Verilator, built as sign-off builds it
#   make -f tb/bench.mk bench-sim                  every run in the four-state simulator
#   make -f tb/bench.mk bench-verilator BENCH_RUNS="workload latency"
#
# The top Makefile can include this file. Logs go to build/bench/.

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD := $(BENCH_ROOT)/build/bench
BENCH_PERIOD_NS ?= 7.692
BENCH_SEED ?= 1

# Runs, in the order of tb/README.rst
BENCH_ALL_RUNS := workload latency errors quarantine config context backpressure \
	resets_ingress resets_core resets_both reset_sweep random_start
BENCH_RUNS ?= $(BENCH_ALL_RUNS)

bench_plusargs_workload := +test=workload
bench_plusargs_latency := +test=latency
bench_plusargs_errors := +test=errors
bench_plusargs_quarantine := +test=quarantine
bench_plusargs_config := +test=config
bench_plusargs_context := +test=context
bench_plusargs_backpressure := +test=backpressure +case=context +seed=3
bench_plusargs_resets_ingress := +test=resets_ingress
bench_plusargs_resets_core := +test=resets_core
bench_plusargs_resets_both := +test=resets_both
bench_plusargs_reset_sweep := +test=reset_sweep
bench_plusargs_random_start := +test=random_start +case=config +verilator+rand+reset+2 +verilator+seed+5

# Design sources from the design description, else the package and every RTL file
BENCH_DESIGN_FILES ?= $(or $(DESIGN_FILES),$(shell cd $(BENCH_ROOT) && test -f design.json && \
	python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ifeq ($(strip $(BENCH_DESIGN_FILES)),)
BENCH_DESIGN_FILES := rtl/sailor_pkg.sv $(filter-out rtl/sailor_pkg.sv,$(sort $(notdir $(wildcard $(BENCH_ROOT)/rtl/*.sv))))
BENCH_DESIGN_FILES := $(addprefix rtl/,$(notdir $(BENCH_DESIGN_FILES)))
endif

# The PDK's SRAM models and the clock gate cell, whose latch is a UDP
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT_FILES := $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_CELL_MODELS)/sg13g2_udp.v $(BENCH_CELL_MODELS)/sg13g2_stdcell.v
BENCH_FILES := $(BENCH_ROOT)/tb/sailor_bpi_tb.sv $(addprefix $(BENCH_ROOT)/,$(BENCH_DESIGN_FILES)) $(BENCH_KIT_FILES)

# The four-state simulator's commands come from the tool settings
BENCH_SIMULATOR_MK ?= $(BENCH_ROOT)/tools/simulator.mk
-include $(BENCH_SIMULATOR_MK)

BENCH_VERILATOR := $(BENCH_BUILD)/verilator/Vsailor_bpi_tb

# A run passes when its last line, Verilator's own lines aside, is BENCH PASS.
# Each run leaves its log and a result line with its time and figures.
define bench_result
seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $(3) }"); \
if test "$$(grep -v '^- ' $(BENCH_BUILD)/$(1).$(2).log | tail -n 1)" = "BENCH PASS"; then result=PASS; \
else result=FAIL; fi; \
printf '%-16s %8s s  %s  %s\n' $(1) $$seconds $$result "$$(grep '^FIGURE' $(BENCH_BUILD)/$(1).$(2).log | tr '\n' ' ')" \
	| tee $(BENCH_BUILD)/$(1).$(2).result
endef

# Sums the times and fails when any run failed
define bench_summary
@cd $(BENCH_BUILD) && awk '{ total += $$2 } END { printf "all runs         %8.2f s\n", total }' \
	$(foreach run,$(BENCH_RUNS),$(run).$(1).result) && \
	! grep -q ' FAIL ' $(foreach run,$(BENCH_RUNS),$(run).$(1).result)
endef

.PHONY: bench bench-verilator bench-verilator-build bench-sim bench-clean FORCE

bench: bench-verilator bench-sim

$(BENCH_BUILD)/sources.f: $(BENCH_FILES) $(MAKEFILE_LIST)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_FILES) > $@

# Verilator build as sign-off makes it. The random start needs unique initial
# values, which --x-initial unique gives only when +verilator+rand+reset+2 asks
# for them; every other run still starts from zeros.
$(BENCH_VERILATOR): $(BENCH_BUILD)/sources.f
	verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps --top-module sailor_bpi_tb -Mdir $(BENCH_BUILD)/verilator -f $< \
		> $(BENCH_BUILD)/verilator_build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/verilator_build.log; exit 1; }

bench-verilator-build: $(BENCH_VERILATOR)

bench-verilator-%: $(BENCH_VERILATOR) FORCE
	$(if $(bench_plusargs_$*),,$(error no plusargs for run $*))
	@cd $(BENCH_ROOT) && start=$$(date +%s.%N) && \
	$(BENCH_VERILATOR) $(bench_plusargs_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$*.verilator.log 2>&1; \
	$(call bench_result,$*,verilator,$$start)

bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))
	$(call bench_summary,verilator)

# Each run gets a file list with its plusargs, and the random start the
# simulator's own options for it.
$(BENCH_BUILD)/sim_%.f: $(BENCH_BUILD)/sources.f FORCE
	cp $< $@
	printf '%s\n' $(bench_plusargs_$*) +period_ns=$(BENCH_PERIOD_NS) >> $@
	$(if $(filter random_start,$*),printf '%s\n' $(call four_state_random_start,5,sailor_bpi) >> $@)

bench-sim-%: $(BENCH_BUILD)/sim_%.f FORCE
	$(if $(four_state_sim),,$(error no four-state simulator: $(BENCH_SIMULATOR_MK) must define four_state_sim))
	$(if $(filter random_start,$*),$(if $(four_state_random_start),,$(error no random start: \
		$(BENCH_SIMULATOR_MK) must define four_state_random_start)))
	@cd $(BENCH_ROOT) && start=$$(date +%s.%N) && \
	$(call four_state_sim,sailor_bpi_tb,$<,$(BENCH_SEED)) > $(BENCH_BUILD)/$*.sim.log 2>&1; \
	$(call bench_result,$*,sim,$$start)

bench-sim: $(addprefix bench-sim-,$(BENCH_RUNS))
	$(call bench_summary,sim)

FORCE:

.SECONDARY: $(foreach run,$(BENCH_ALL_RUNS),$(BENCH_BUILD)/sim_$(run).f)

bench-clean:
	rm -rf $(BENCH_BUILD)/verilator $(BENCH_BUILD)/*.log $(BENCH_BUILD)/*.f $(BENCH_BUILD)/*.result
