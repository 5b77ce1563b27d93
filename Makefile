SHELL := /bin/bash
BUILD := build
CONFIG := signoff/scu.toml

.PHONY: all ci ci-signoff ci-flow ci-equivalence ci-early ci-floorplan ci-eco-signoff ci-eco-equivalence ci-spares-flow ci-spares-floorplan ci-eco2-signoff ci-eco2-patch bench cases signoff signoff-run checks views clean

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
-include flow/r13.mk

# expected results from the reference model
cases:
	python3 tests/cases/gen_cases.py

# testbench and its sign-off checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench

# continuous integration: sources, the flow through placement, equivalence,
# the early sign-off on the placed layout, and the floorplan targets, then
# the sources of release 1.1 and the equivalence of their netlist, and
# release 1.2: its sources on the bench with coverage and mutants, the spare-cell base through the
# flow (it reads the settings of release 1.1c too, which it stands in for
# here), its early sign-off, floorplan and reach checks with their negative
# runs, and the proof of the bound patch with its negative run. The parts
# may run side by side (make -j), so each sign-off run has its own folder.
ECO_CONFIG := signoff/scu_eco1.toml

ci: ci-signoff ci-flow ci-equivalence ci-floorplan ci-eco-signoff ci-eco-equivalence \
  ci-spares-flow ci-early ci-spares-floorplan ci-eco2-signoff ci-eco2-patch

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-scu

ci-eco-signoff: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-scu-eco1

ci-eco-equivalence: eco-synth
	$(MAKE) equivalence SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" EQ_JOB=synth

ci-flow: synth place

# the base of release 1.2 to its final layout, which the patch is bound to
ci-spares-flow: eco-synth
	$(MAKE) spares-final

ci-spares-floorplan: ci-spares-flow
	$(MAKE) spares-check-floorplan CHECK_DEF=build/spares/flow/place.def
	$(MAKE) spares-check-floorplan-negative CHECK_DEF=build/spares/flow/place.def
	$(MAKE) spares-reach REACH_DEF=build/spares/flow/place.def
	$(MAKE) spares-reach-negative REACH_DEF=build/spares/flow/place.def

ci-eco2-signoff: eco2-sources
	signoff run signoff/scu_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-scu-eco2

ci-eco2-patch: ci-spares-flow eco2-synth
	$(MAKE) eco2-patch
	$(MAKE) eco2-proof-negative

ci-equivalence: ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/place.v EQ_JOB=scan

# the early sign-off of 1.0 and of the spare-cell base, side by side, since
# each only reads its own placed layout
COMPACT_CONFIG := signoff/scu_compact.toml

ci-early: ci-flow ci-spares-flow
	@status=0; \
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff/ci-scu-early \
	  > build/ci-early-scu.log 2>&1 & base=$$!; \
	signoff run signoff/scu_spares.toml --early build/spares/flow/place.def --out build/signoff/ci-scu-spares-early \
	  > build/ci-early-scu-spares.log 2>&1 & spares=$$!; \
	wait $$base || status=1; wait $$spares || status=1; \
	cat build/ci-early-scu.log build/ci-early-scu-spares.log; \
	exit $$status

ci-floorplan: ci-flow
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/place.def

# the whole block from a clean checkout to GDS, the layout picture and the
# hand-off views, then release 1.1 as an engineering change on that layout,
# release 1.1c, the same logic on the compact outline, and the release 1.2
# base with spare cells. The final DEFs of 1.0, 1.1, 1.1c and the base are
# compared with their release builds before the metal-only change of 1.2 is
# built on the base. The five sign-off runs go two side by side, the next
# once one of them has ended, each in its own folder. Then the own checks on
# the five final layouts, their SRAM path tables and the long regression on
# the rtl of 1.0, 1.1 and 1.2. Every step runs even when one before it
# failed, and the target fails at the end if any did.
# SIGNOFF_ARGS passes options to every sign-off run, for example --release,
# and ECO_SIGNOFF_ARGS to that of release 1.1 alone, for example --record.
SPARES_CONFIG := signoff/scu_spares.toml
ECO2_CONFIG := signoff/scu_eco2.toml
SIGNOFF_CONFIGS = $(CONFIG) $(ECO_CONFIG) $(COMPACT_CONFIG) $(SPARES_CONFIG) $(ECO2_CONFIG)
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= -j 7
SIGNOFF_SIDE_BY_SIDE = 2

signoff: synth final gds layout-image views eco-build compact-build spares-build
	@status=0; \
	$(MAKE) --no-print-directory check-release-defs || status=1; \
	$(MAKE) --no-print-directory check-release-defs-negative || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) eco2-build || status=1; \
	else echo "make signoff: release 1.2 is not built on a base that differs from its release build"; status=1; fi; \
	echo "sign-off of $(SIGNOFF_CONFIGS), logs in $(BUILD)/signoff-*.log"; \
	running=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  if [ $$running -ge $(SIGNOFF_SIDE_BY_SIDE) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  name=$$(basename $$config .toml | tr _ -); \
	  extra=$$([ "$$config" = "$(ECO_CONFIG)" ] && echo "$(ECO_SIGNOFF_ARGS)"); \
	  signoff run $$config $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $$extra > $(BUILD)/signoff-$$name.log 2>&1 & \
	  running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for config in $(SIGNOFF_CONFIGS); do cat $(BUILD)/signoff-$$(basename $$config .toml | tr _ -).log; done; \
	$(MAKE) -k checks CHECK_DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k compact-checks || status=1; \
	$(MAKE) -k spares-checks || status=1; \
	$(MAKE) -k eco2-checks || status=1; \
	$(MAKE) spares-reach || status=1; \
	$(MAKE) sram-paths || status=1; \
	$(MAKE) eco-sram-paths || status=1; \
	$(MAKE) compact-sram-paths || status=1; \
	$(MAKE) spares-sram-paths || status=1; \
	$(MAKE) eco2-sram-paths || status=1; \
	$(MAKE) long || status=1; \
	$(MAKE) long LONG_DIR=$(BUILD)/long-eco1 LONG_RTL="$(ECO_RTL_FILES)" LONG_CASES=$(ECO_DIR)/tests/cases \
	  LONG_BENCH="$(addprefix $(ECO_DIR)/,$(LONG_BENCH))" || status=1; \
	$(MAKE) long LONG_DIR=$(BUILD)/long-eco2 LONG_RTL="$(ECO2_RTL_FILES)" LONG_CASES=$(ECO2_DIR)/tests/cases \
	  LONG_BENCH="$(addprefix $(ECO2_DIR)/,$(LONG_BENCH))" || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

# one sign-off configuration while working, in its usual folder, for
# example make signoff-one NAME=scu_spares
.PHONY: signoff-one
signoff-one:
	signoff run signoff/$(NAME).toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

checks: check-scan check-xprop check-targets check-floorplan

clean:
	rm -rf $(BUILD)/*
