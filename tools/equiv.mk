# Equivalence of the flow's netlists with the RTL (eqcheck), included by the
# top-level Makefile after tools/tools.mk

EQCHECK ?= eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

# Functional mode. The scan outputs are left out on both sides, because the
# stitched chains drive them where the RTL ties them low.
EQUIV_CONSTANTS := scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS := scan_out

# The furthest layout that the flow has written, else the routed one
EQUIV_LAYOUT_STAGES := 3_place 4_cts 5_route 6_final
EQUIV_DEF ?= $(or $(lastword $(wildcard $(foreach stage,$(EQUIV_LAYOUT_STAGES),$(LAYOUT_RESULTS)/$(stage).def))),$(LAYOUT_RESULTS)/5_route.def)

# The netlist that the layout is proved against: the synthesized one, or for
# a DES layout before its netlist ECO the layout's own (LAYOUT_NETLIST)
EQUIV_GOLDEN ?= $(SYNTH_NETLIST)

EQUIV_LIBERTY = $(realpath $(KIT_SLOW_LIBS))
EQUIV_REFERENCE_OPTIONS = --top $(DESIGN_TOP) $(addprefix --lib ,$(KIT_SLOW_LIBS)) \
	$(addprefix -I ,$(DESIGN_INCLUDES)) $(addprefix -D ,$(DESIGN_DEFINES))

.PHONY: equiv equiv-synth

equiv-synth: $(EQUIV_DIR)/synth/verdict.txt

equiv: $(EQUIV_DIR)/layout/verdict.txt

# Synthesis stages as hints. The flow's own synthesis recipe runs again into
# build/equiv/rerun, with the stages written beside the netlist.
EQUIV_RERUN := $(EQUIV_DIR)/rerun
EQUIV_STAGES := $(EQUIV_RERUN)/synth/stages

$(EQUIV_STAGES)/ladder.txt: $(SYNTH_NETLIST) tools/equiv/stages.tcl
	rm -rf $(EQUIV_RERUN)/synth
	env EQUIV_STAGES=$(abspath $(EQUIV_STAGES)) $(MAKE) --no-print-directory synth \
	    BUILD=$(EQUIV_RERUN) EQUIV_DIR=$(EQUIV_DIR) THREADS=$(EQUIV_THREADS) GATESYN='$(GATESYN) tools/equiv/stages.tcl'
	cmp -s $(EQUIV_RERUN)/synth/$(DESIGN_TOP).v $(SYNTH_NETLIST) \
	    || echo "equivalence: the stages come from another netlist than the flow's, so they guide the search less"
	test -s $@

# RTL reference, with every port for the synthesized netlist and without the
# scan outputs for the layout
$(EQUIV_DIR)/synth/in/reference.v: $(DESIGN_MK) $(DESIGN_FILES)
	mkdir -p $(dir $@)
	$(GATESYN) ref $(EQUIV_REFERENCE_OPTIONS) --findings $(EQUIV_DIR)/synth/findings.txt \
	    -o $@ $(DESIGN_FILES) > $(EQUIV_DIR)/synth/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/synth/reference.log; exit 1; }

$(EQUIV_DIR)/synth/in/netlist.v: $(SYNTH_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

# An x of the reference (an undriven net, a read past the end of a vector) may
# take any value in the netlist, as synthesis was free to choose one. Where the
# reference has none, the netlist must agree whatever such a value is.
EQUIV_OPEN_FINDINGS := ^(x|undriven|full_case|parallel_case)[[:space:]]

$(EQUIV_DIR)/synth/job.yaml: tools/equiv/rtl.yaml tools/equiv/job.tcl tools/equiv.mk $(DESIGN_JSON) \
		$(EQUIV_DIR)/synth/in/reference.v
	golden_x=free; \
	if grep -qE '$(EQUIV_OPEN_FINDINGS)' $(EQUIV_DIR)/synth/findings.txt; then \
	    golden_x=dont_care; \
	    echo "equivalence: golden_x dont_care, for what the reference leaves open:"; \
	    grep -E '$(EQUIV_OPEN_FINDINGS)' $(EQUIV_DIR)/synth/findings.txt | sed 's/^/  /'; \
	fi; \
	tclsh tools/equiv/job.tcl $< $(DESIGN_JSON) $@ TOP=$(DESIGN_TOP) \
	    REFERENCE=synth/in/reference.v NETLIST=synth/in/netlist.v \
	    'LIBERTY=$(EQUIV_LIBERTY)' 'CONSTANTS=$(EQUIV_CONSTANTS)' GOLDEN_X=$$golden_x \
	    HINTS=$(patsubst $(EQUIV_DIR)/%,%,$(EQUIV_STAGES)) THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) \
	    REPORT=synth/report.json LOG=synth/eqcheck.log

# eqcheck refuses a path through a symbolic link, and build/ may be one, so
# it runs in the physical folder with the inputs below it. Only exit 0 with an
# EQUIVALENT verdict passes: an undecided point ends as 2.
define equiv_check
	rm -f $@
	start=$$(date +%s); \
	(cd -P $(EQUIV_DIR) && $(EQCHECK) --config $(1)/job.yaml) > $(EQUIV_DIR)/$(1)/eqcheck.out 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' $(EQUIV_DIR)/$(1)/eqcheck.out | tail -n 1); \
	echo "equivalence ($(1), $$seconds s): $${verdict:-no verdict}"; \
	case "$$status $$verdict" in \
	    "0 Verdict: EQUIVALENT "*) echo "$$verdict" > $@ ;; \
	    *) grep -v 'search is at work' $(EQUIV_DIR)/$(1)/eqcheck.out | tail -n 12; \
	       echo "equivalence: $(1) is not proved (exit $$status)"; exit 1 ;; \
	esac
endef

$(EQUIV_DIR)/synth/verdict.txt: $(EQUIV_DIR)/synth/job.yaml $(EQUIV_DIR)/synth/in/netlist.v \
		$(EQUIV_STAGES)/ladder.txt
	$(call equiv_check,synth)

# Layout. The layout netlist is proved against the synthesized one register by
# register, which with the proof above proves it against the RTL. A direct
# proof from the RTL runs out of budget in the buffers and resized cells.
EQUIV_NETLIST_FROM = env EQUIV_LEFS='$(KIT_LEFS)' EQUIV_TOP=$(DESIGN_TOP) \
	EQUIV_REMOVE_PORTS='$(addsuffix *,$(EQUIV_REMOVED_PORTS))' EQUIV_NETLIST=$@

$(EQUIV_DIR)/layout/in/netlist.v: $(EQUIV_DEF) tools/equiv/netlist.tcl
	mkdir -p $(dir $@)
	$(EQUIV_NETLIST_FROM) EQUIV_DEF=$< $(LAYPNR) -no_init -exit tools/equiv/netlist.tcl \
	    > $(EQUIV_DIR)/layout/netlist.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/layout/netlist.log; exit 1; }

$(EQUIV_DIR)/layout/in/synth.v: $(EQUIV_GOLDEN) tools/equiv/netlist.tcl
	mkdir -p $(dir $@)
	$(EQUIV_NETLIST_FROM) EQUIV_VERILOG=$< $(LAYPNR) -no_init -exit tools/equiv/netlist.tcl \
	    > $(EQUIV_DIR)/layout/synth.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/layout/synth.log; exit 1; }

$(EQUIV_DIR)/layout/job.yaml: tools/equiv/gates.yaml tools/equiv/job.tcl tools/equiv.mk $(DESIGN_JSON)
	mkdir -p $(dir $@)
	tclsh tools/equiv/job.tcl $< $(DESIGN_JSON) $@ TOP=$(DESIGN_TOP) \
	    GOLDEN=layout/in/synth.v CANDIDATE=layout/in/netlist.v \
	    'LIBERTY=$(EQUIV_LIBERTY)' 'CONSTANTS=$(EQUIV_CONSTANTS)' \
	    THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) \
	    REPORT=layout/report.json LOG=layout/eqcheck.log

$(EQUIV_DIR)/layout/verdict.txt: $(EQUIV_DIR)/synth/verdict.txt $(EQUIV_DIR)/layout/job.yaml \
		$(EQUIV_DIR)/layout/in/netlist.v $(EQUIV_DIR)/layout/in/synth.v
	@echo "equivalence: layout netlist from $(EQUIV_DEF)"
	$(call equiv_check,layout)
