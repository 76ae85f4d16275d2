# Continuous integration (make ci), included by the top-level Makefile. A miss
# that signoff/pending lists leaves sign-off OPEN, which passes.
#
# Both revisions are built side by side, each with its source checks beside
# its layout, and then each routed layout is checked. The DES revision's
# floorplan check compares its layout with the base's, so the checks start
# once both layouts stand. Each sign-off run writes to its own folder, since
# a run empties the folder that it writes to. The layouts run at 8 threads,
# as every signed-off build does, so that CI repeats those layouts exactly;
# with the two source checks at 4 cores they ask for 24 threads of the build
# machine's 15 cores, which keeps every core busy while the DES revision's
# detailed routing, the longest step, runs on.

CI_DIR := build/checks/ci/$(REVISION)
CI_SIGNOFF_CORES ?= 4
CI_THREADS ?= 8
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
ROUTED_DEF = $(LAYOUT_RESULTS)/6_final.def

# The routed layout, and the sign-off checks that CI holds it to
CI_LAYOUT_DEF ?= $(ROUTED_DEF)
CI_LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,slack,electrical

# Equivalence of the last netlist against the RTL
CI_EQUIVALENCE_TARGET ?= equiv

.PHONY: ci ci-build-base ci-build-des ci-check-base ci-check-des
.PHONY: ci-sources ci-flow ci-equivalence ci-early ci-layout ci-floorplan ci-checks floorplan-check

ci:
	$(MAKE) -j2 ci-build-base ci-build-des
	$(MAKE) -j2 ci-check-base ci-check-des

# The DES revision's sources are patched once, before the two runs that read
# them start side by side.
ci-build-base ci-build-des: ci-build-%:
	test $* != des || $(MAKE) des-sources REVISION=des
	$(MAKE) -j2 ci-sources ci-flow REVISION=$* THREADS=$(CI_THREADS)

ci-check-base ci-check-des: ci-check-%:
	$(MAKE) -j3 ci-revision-checks REVISION=$* THREADS=$(CI_THREADS)

# The DES revision's layout took 104 minutes from synthesis to its final
# timing at 8 threads in release 1.0's clean run (runs/release.rst): 31 of
# them in detailed routing, and about 70 in the ECO and the seven stages after
# it, each with an extraction and a reroute. That is over three times CI's
# aim, so CI takes its layout through the clock tree and global routing only:
# the early check on its placement, equivalence of the mended RTL with its
# synthesis and of the layout's own netlist (before the parser's mend, which
# the routed layout takes by its netlist ECO) with the netlist with the clock
# tree, the floorplan check against the base's outline,
# pins and SRAM placement, and the four-state reset check. Its routed layout
# is checked by make signoff. The base goes through detailed routing, the ECO and the routed
# layout's checks.
ifeq ($(REVISION),des)
CI_FLOW_TARGET := grt
CI_LAYOUT_DEF := $(LAYOUT_RESULTS)/5_1_grt.def
CI_EQUIVALENCE_TARGET := equiv EQUIV_DEF=$(LAYOUT_RESULTS)/4_cts.def EQUIV_GOLDEN=$(LAYOUT_NETLIST)
CI_REVISION_CHECKS := ci-equivalence ci-early ci-floorplan ci-xcheck
else
CI_FLOW_TARGET := flow
CI_REVISION_CHECKS := ci-equivalence ci-early ci-layout ci-floorplan ci-checks
endif

.PHONY: ci-revision-checks ci-xcheck
ci-revision-checks: $(CI_REVISION_CHECKS)

ci-xcheck:
	$(MAKE) xcheck

ci-sources: $(DESIGN_FILES)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/sources \
	    --only lock,design,bench,coverage,mutants

# The whole flow at full size, through detailed routing, fill and the GDS
ci-flow:
	$(MAKE) $(CI_FLOW_TARGET)

ci-checks: gds
	$(MAKE) xcheck scan-shift

ci-equivalence: $(CI_FLOW_TARGET)
	$(MAKE) $(CI_EQUIVALENCE_TARGET)

ci-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/early --early $(PLACED_DEF)

ci-layout: gds
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/layout \
	    --only $(CI_LAYOUT_CHECKS) -D def=$(CI_LAYOUT_DEF)

ci-floorplan: $(CI_FLOW_TARGET)
	$(MAKE) floorplan-check CHECK_DEF=$(CI_LAYOUT_DEF)

# Floorplan and scan targets. A missed target passes only while
# signoff/pending lists it as floorplan/ITEM; a check that cannot read its
# input (exit 2) always fails.
CHECK_DEF ?= $(ROUTED_DEF)
FLOORPLAN_KEY := $(if $(filter des,$(REVISION)),floorplan-des,floorplan)

floorplan-check:
	mkdir -p $(CI_DIR)
	CHECK_DEF=$(CHECK_DEF) CHECK_UTILIZATION_TARGET=$(CHECK_UTILIZATION_TARGET) CHECK_REFERENCE_DEF=$(CHECK_REFERENCE_DEF) \
	    openroad -no_init -exit tests/check_floorplan.tcl > $(CI_DIR)/floorplan.log 2>&1; \
	    status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(CI_DIR)/floorplan.log; \
	    if [ $$status -eq 1 ]; then \
	        unlisted=0; \
	        for item in $$(awk '$$2 == "FAIL" { print $$1 }' $(CI_DIR)/floorplan.log); do \
	            if grep -q "^$(FLOORPLAN_KEY)/$$item " signoff/pending; then echo "open: $(FLOORPLAN_KEY)/$$item is listed in signoff/pending"; \
	            else echo "$(FLOORPLAN_KEY)/$$item is missed and not listed in signoff/pending"; unlisted=1; fi; \
	        done; \
	        status=$$unlisted; \
	    fi; \
	    exit $$status
