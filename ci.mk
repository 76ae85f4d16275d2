# Continuous integration (make ci), included by the top-level Makefile. A miss
# that signoff/pending lists leaves sign-off OPEN, which passes.

SIGNOFF_CONFIG := signoff/sailor_bpi.toml
CI_DIR := build/checks/ci
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def

# The furthest layout that the flow reaches today, and the sign-off checks
# that it can carry. Once the flow routes, this becomes 6_final.def with
# routing, antenna, slack and electrical added.
CI_LAYOUT_DEF ?= $(PLACED_DEF)
CI_LAYOUT_CHECKS ?= placement,macros,grid

# Equivalence of the last netlist against the RTL
CI_EQUIVALENCE_TARGET ?= equiv

.PHONY: ci ci-sources ci-flow ci-equivalence ci-early ci-layout ci-floorplan ci-checks

ci: ci-sources ci-flow ci-equivalence ci-early ci-layout ci-floorplan ci-checks

ci-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The flow as far as it goes today: placement, then a trial global route for
# the congestion figures. Routing stays open until the channels carry the
# SRAM buses (runs/README.rst).
ci-flow: ci-sources
	$(MAKE) place report

ci-checks: ci-flow
	$(MAKE) xcheck scan-shift

ci-equivalence: ci-flow
	$(MAKE) $(CI_EQUIVALENCE_TARGET)

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci-layout: ci-flow
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) -D def=$(CI_LAYOUT_DEF)

# A missed target passes only while signoff/pending lists it as floorplan/ITEM;
# a check that cannot read its input (exit 2) always fails.
ci-floorplan: ci-flow
	mkdir -p $(CI_DIR)
	CHECK_DEF=$(CI_LAYOUT_DEF) openroad -no_init -exit tests/check_floorplan.tcl > $(CI_DIR)/floorplan.log 2>&1; \
	    status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(CI_DIR)/floorplan.log; \
	    if [ $$status -eq 1 ]; then \
	        unlisted=0; \
	        for item in $$(awk '$$2 == "FAIL" { print $$1 }' $(CI_DIR)/floorplan.log); do \
	            if grep -q "^floorplan/$$item " signoff/pending; then echo "open: floorplan/$$item is listed in signoff/pending"; \
	            else echo "floorplan/$$item is missed and not listed in signoff/pending"; unlisted=1; fi; \
	        done; \
	        status=$$unlisted; \
	    fi; \
	    exit $$status
