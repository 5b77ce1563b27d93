SHELL := /bin/bash
BUILD := build
CONFIG := signoff/scu.toml

.PHONY: all ci ci-signoff ci-flow ci-equivalence ci-early ci-floorplan bench cases signoff signoff-run checks views clean

all: ci

-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include tests/long.mk

# expected results from the reference model
cases:
	python3 tests/cases/gen_cases.py

# testbench and its sign-off checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench

# continuous integration: sources, the flow through placement, equivalence,
# the early sign-off on the placed layout, and the floorplan targets
ci: ci-signoff ci-flow ci-equivalence ci-early ci-floorplan

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-flow: synth place

ci-equivalence: ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/place.v EQ_JOB=scan

ci-early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def

ci-floorplan: ci-flow
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/place.def

# the whole block from a clean checkout to GDS, the layout picture and the
# hand-off views, then the whole sign-off, the own checks on the final layout,
# the SRAM path table and the long regression. Every step runs even when one
# before it failed, and the target fails at the end if any did.
# SIGNOFF_ARGS passes options to the sign-off run, for example --release.
SIGNOFF_ARGS ?=

signoff: synth final gds layout-image views
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks CHECK_DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) sram-paths || status=1; \
	$(MAKE) long || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

checks: check-scan check-xprop check-targets check-floorplan

clean:
	rm -rf $(BUILD)/*
