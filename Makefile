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

# the whole block from a clean checkout to GDS, then sign-off and the own checks
signoff: synth final gds views
	-signoff run $(CONFIG)
	$(MAKE) checks
	$(MAKE) long

checks: check-scan check-xprop check-targets check-floorplan

clean:
	rm -rf $(BUILD)/*
