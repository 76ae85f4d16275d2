# Scan shift simulation of a stitched sailor_bpi layout
#
#   make -f tests/scan_shift/scan_shift.mk scan-shift
#   make -f tests/scan_shift/scan_shift.mk scan-shift \
#       SCAN_SHIFT_DESIGN=build/flow/base/layout/results/ihp-sg13g2/sailor_bpi/base/5_route.def
#
# SCAN_SHIFT_DESIGN is a placed or routed DEF, or a netlist written from one.
# The chain listing defaults to the flow's scan_chains.txt beside it.

SCAN_SHIFT_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SCAN_SHIFT_ROOT := $(abspath $(dir $(SCAN_SHIFT_MK))/../..)
SCAN_SHIFT_SOURCES := $(SCAN_SHIFT_ROOT)/tests/scan_shift
SCAN_SHIFT_DESIGN ?= build/flow/base/layout/results/ihp-sg13g2/sailor_bpi/base/3_place.def
SCAN_SHIFT_CHAINS ?= $(dir $(SCAN_SHIFT_DESIGN))scan_chains.txt
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_THREADS ?= 4

SCAN_SHIFT_BUILD := $(SCAN_SHIFT_ROOT)/build/scan_shift
SCAN_SHIFT_WORK := $(SCAN_SHIFT_BUILD)/$(basename $(notdir $(SCAN_SHIFT_DESIGN)))
SCAN_SHIFT_INPUT := $(abspath $(SCAN_SHIFT_DESIGN))

# Kit views. The DEF was written against the flow's technology LEF, whose via
# rules the kit's own copy lacks.
scan_shift_design = $(shell cd $(SCAN_SHIFT_ROOT) && python3 -c \
	'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
SCAN_SHIFT_MACROS := $(call scan_shift_design,macros)
SCAN_SHIFT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SCAN_SHIFT_LEFS := $(SCAN_SHIFT_PLATFORM)/lef/sg13g2_tech.lef $(SCAN_SHIFT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SCAN_SHIFT_MACROS),$(SCAN_SHIFT_PLATFORM)/lef/$(macro).lef)
SCAN_SHIFT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SHIFT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SHIFT_KIT_MODELS := $(foreach macro,$(SCAN_SHIFT_MACROS),$(SCAN_SHIFT_SRAM_MODELS)/$(macro).v) \
	$(SCAN_SHIFT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

ifeq ($(suffix $(SCAN_SHIFT_DESIGN)),.def)
SCAN_SHIFT_NETLIST := $(SCAN_SHIFT_WORK)/netlist.v
else ifeq ($(suffix $(SCAN_SHIFT_DESIGN)),.v)
SCAN_SHIFT_NETLIST := $(SCAN_SHIFT_INPUT)
else
$(error scan shift: SCAN_SHIFT_DESIGN must be a .def or a .v file, not $(SCAN_SHIFT_DESIGN))
endif

SCAN_SHIFT_BINARY := $(SCAN_SHIFT_WORK)/verilator/Vscan_shift_tb

.PHONY: scan-shift scan-shift-clean FORCE

# The work folder remembers which design it was built from, so that another
# design of the same name is built again whatever its date.
$(SCAN_SHIFT_WORK)/design.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(SCAN_SHIFT_INPUT)' | cmp -s - $@ || echo '$(SCAN_SHIFT_INPUT)' > $@

$(SCAN_SHIFT_WORK)/netlist.v: $(SCAN_SHIFT_INPUT) $(SCAN_SHIFT_WORK)/design.txt $(SCAN_SHIFT_SOURCES)/netlist.tcl
	$(if $(FLOW_HOME),,$(error scan shift: FLOW_HOME is not set, and the DEF needs the flow's LEFs))
	env SCAN_SHIFT_LEFS='$(SCAN_SHIFT_LEFS)' SCAN_SHIFT_DEF=$< SCAN_SHIFT_NETLIST=$@.partial \
	    openroad -no_init -exit -threads $(SCAN_SHIFT_THREADS) $(SCAN_SHIFT_SOURCES)/netlist.tcl > $@.log 2>&1 \
	    || { grep -v ODB-0167 $@.log | tail -n 20; exit 1; }
	mv $@.partial $@

# Cell models from the Liberty. Yosys writes no model of the clock gate, whose
# own model lies beside the testbench.
SCAN_SHIFT_CELL_SCRIPT = read_liberty -ignore_miss_func $<; opt -full; opt_clean -purge; write_verilog -noattr $@.partial

$(SCAN_SHIFT_BUILD)/cells.v: $(SCAN_SHIFT_LIBERTY) $(SCAN_SHIFT_MK)
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $@.log -p '$(SCAN_SHIFT_CELL_SCRIPT)'
	mv $@.partial $@

# Verilator drops every cell that the scan outputs don't see once scan_en
# and scan_mode are tied, so the run is short and nearly all of the time
# goes into the build.
$(SCAN_SHIFT_BINARY): $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_WORK)/design.txt $(SCAN_SHIFT_BUILD)/cells.v \
		$(SCAN_SHIFT_SOURCES)/scan_shift_tb.sv $(SCAN_SHIFT_SOURCES)/sg13g2_slgcp_1.v $(SCAN_SHIFT_KIT_MODELS)
	$(if $(SCAN_SHIFT_MACROS),,$(error scan shift: design.json lists no macros))
	rm -rf $(SCAN_SHIFT_WORK)/verilator
	verilator --binary --timing -j $(SCAN_SHIFT_THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-LATCH -Wno-MULTIDRIVEN +define+FUNCTIONAL \
	    --top-module scan_shift_tb -Mdir $(SCAN_SHIFT_WORK)/verilator \
	    $(SCAN_SHIFT_SOURCES)/scan_shift_tb.sv $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_BUILD)/cells.v \
	    $(SCAN_SHIFT_SOURCES)/sg13g2_slgcp_1.v $(SCAN_SHIFT_KIT_MODELS) \
	    > $(SCAN_SHIFT_WORK)/verilator.log 2>&1 || { tail -n 20 $(SCAN_SHIFT_WORK)/verilator.log; exit 1; }
	grep 'Verilator: Walltime' $(SCAN_SHIFT_WORK)/verilator.log

# Every flop starts at a random value. The testbench also gets the number of
# flip-flops and latches in the netlist, which the chains must hold between
# them. A run passes only on a clean exit whose last verdict is PASS.
SCAN_SHIFT_FLOP_PATTERN := ^[[:space:]]*sg13g2_(s?df|dl[hl])[a-z0-9_]*[[:space:]]

scan-shift: $(SCAN_SHIFT_BINARY)
	@test -r $(SCAN_SHIFT_CHAINS) || { echo "scan shift: cannot read the chain listing $(SCAN_SHIFT_CHAINS)"; exit 1; }
	@echo "scan shift: $(SCAN_SHIFT_INPUT) against $(abspath $(SCAN_SHIFT_CHAINS))"
	@flops=$$(grep -cE '$(SCAN_SHIFT_FLOP_PATTERN)' $(SCAN_SHIFT_NETLIST)); \
	$(SCAN_SHIFT_BINARY) +chains=$(abspath $(SCAN_SHIFT_CHAINS)) +netlist_flops=$$flops +verilator+rand+reset+2 \
	    +verilator+seed+$(SCAN_SHIFT_SEED) > $(SCAN_SHIFT_WORK)/scan_shift.log 2>&1; status=$$?; \
	grep -v '^- ' $(SCAN_SHIFT_WORK)/scan_shift.log; \
	test $$status -eq 0 && test "$$(grep -o 'scan shift: \(PASS\|FAIL\)' $(SCAN_SHIFT_WORK)/scan_shift.log | tail -n 1)" \
	    = "scan shift: PASS" || { echo "scan shift: exit $$status, log in $(SCAN_SHIFT_WORK)/scan_shift.log"; exit 1; }

scan-shift-clean:
	rm -rf $(SCAN_SHIFT_BUILD)

FORCE:
