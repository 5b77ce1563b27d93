SHELL := /bin/bash
BUILD := build
CONFIG := signoff/scu.toml

.PHONY: all ci ci-signoff ci-flow ci-equivalence ci-early ci-floorplan ci-eco-signoff ci-eco-equivalence ci-compact-flow ci-compact-floorplan bench cases signoff signoff-run checks views clean

all: ci

-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include tests/long.mk
-include eco/eco.mk
-include flow/compact.mk
-include flow/spares.mk
-include eco/eco2.mk
-include scripts/spares_reach.mk

# expected results from the reference model
cases:
	python3 tests/cases/gen_cases.py

# testbench and its sign-off checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench

# continuous integration: sources, the flow through placement, equivalence,
# the early sign-off on the placed layout, and the floorplan targets, then
# the sources of release 1.1 and the equivalence of their netlist. The parts
# may run side by side (make -j), so each sign-off run has its own folder.
ECO_CONFIG := signoff/scu_eco1.toml

ci: ci-signoff ci-flow ci-equivalence ci-floorplan ci-eco-signoff ci-eco-equivalence \
  ci-compact-flow ci-early ci-compact-floorplan

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-scu

ci-eco-signoff: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-scu-eco1

ci-eco-equivalence: eco-synth
	$(MAKE) equivalence SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" EQ_JOB=synth

ci-flow: synth place

# release 1.1c: the compact derivative through placement, its early sign-off
# (in ci-early) and its floorplan check, once more with the keep-out of 1.0,
# which must fail
COMPACT_CONFIG := signoff/scu_compact.toml

ci-compact-flow: eco-synth
	$(MAKE) compact-place

ci-compact-floorplan: ci-compact-flow
	$(MAKE) compact-check-floorplan CHECK_DEF=build/compact/flow/place.def
	$(MAKE) compact-check-floorplan-negative CHECK_DEF=build/compact/flow/place.def

ci-equivalence: ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/place.v EQ_JOB=scan

# the early sign-off of 1.0 and of the derivative, side by side, since each
# only reads its own placed layout
ci-early: ci-flow ci-compact-flow
	@status=0; \
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff/ci-scu-early \
	  > build/ci-early-scu.log 2>&1 & base=$$!; \
	signoff run $(COMPACT_CONFIG) --early build/compact/flow/place.def --out build/signoff/ci-scu-compact-early \
	  > build/ci-early-scu-compact.log 2>&1 & compact=$$!; \
	wait $$base || status=1; wait $$compact || status=1; \
	cat build/ci-early-scu.log build/ci-early-scu-compact.log; \
	exit $$status

ci-floorplan: ci-flow
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/place.def

# the whole block from a clean checkout to GDS, the layout picture and the
# hand-off views, then release 1.1 as an engineering change on that layout
# and release 1.1c, the same logic on the compact outline. Both release
# DEFs are compared with their release builds. The three sign-off runs go
# two side by side, the third once one of them has ended, each in its own
# folder. Then the own checks on the three final layouts, their SRAM path
# tables and the long regression on the patched rtl. Every step runs even
# when one before it failed, and the target fails at the end if any did.
# SIGNOFF_ARGS passes options to every sign-off run, for example --release,
# and ECO_SIGNOFF_ARGS to that of release 1.1 alone, for example --record.
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= -j 7

signoff: synth final gds layout-image views eco-build compact-build
	@status=0; \
	$(MAKE) --no-print-directory check-release-defs || status=1; \
	$(MAKE) --no-print-directory check-release-defs-negative || status=1; \
	echo "sign-off of $(CONFIG), $(ECO_CONFIG) and $(COMPACT_CONFIG), logs in $(BUILD)/signoff-*.log"; \
	signoff run $(CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff-scu.log 2>&1 & base=$$!; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(ECO_SIGNOFF_ARGS) > $(BUILD)/signoff-scu-eco1.log 2>&1 & change=$$!; \
	wait -n -p first $$base $$change || status=1; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff-scu-compact.log 2>&1 & compact=$$!; \
	if [ "$$first" = "$$base" ]; then wait $$change || status=1; else wait $$base || status=1; fi; \
	wait $$compact || status=1; \
	cat $(BUILD)/signoff-scu.log $(BUILD)/signoff-scu-eco1.log $(BUILD)/signoff-scu-compact.log; \
	$(MAKE) -k checks CHECK_DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k compact-checks || status=1; \
	$(MAKE) sram-paths || status=1; \
	$(MAKE) eco-sram-paths || status=1; \
	$(MAKE) compact-sram-paths || status=1; \
	$(MAKE) long LONG_DIR=$(BUILD)/long-eco1 LONG_RTL="$(ECO_RTL_FILES)" LONG_CASES=$(ECO_DIR)/tests/cases \
	  LONG_BENCH="$(addprefix $(ECO_DIR)/,$(LONG_BENCH))" || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

checks: check-scan check-xprop check-targets check-floorplan

clean:
	rm -rf $(BUILD)/*
