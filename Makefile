SHELL := /bin/bash
BUILD := build
CONFIG := signoff/scu.toml

.PHONY: all ci ci-signoff ci-flow ci-equivalence ci-early ci-floorplan bench cases signoff checks views clean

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

# testbench and its sign-off checks on the sources of release 1.3
bench: r13-sources
	signoff run $(R13_CONFIG) --only lock,design,bench --out build/signoff/bench-scu-r13

# continuous integration of release 1.3, the delivered release: its sources
# with sign-off's lock, design, bench, coverage and mutants, synthesis and
# the flow through placement on the outline and islands of the 1.2 base,
# equivalence of the placed netlist with the RTL, the early sign-off on the
# placed layout, and the floorplan and island reach checks on the
# placement, each once more on a bad input where it must fail. The parts may
# run side by side (make -j), so each sign-off run has its own folder. The
# builds of releases 1.0 to 1.2 and their engineering changes stay in the
# tree outside the build and CI; they run at commit 8ed4496.
ci: ci-signoff ci-flow ci-equivalence ci-early ci-floorplan

ci-signoff: r13-sources
	signoff run $(R13_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-scu-r13

ci-flow: r13-place

ci-equivalence: ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(R13_FLOW_DIR)/place.v EQ_JOB=scan \
	  SYNTH_DIR=$(R13_DIR)/synth RTL_FILES="$(R13_RTL_FILES)"

ci-early: ci-flow
	signoff run $(R13_CONFIG) --early $(R13_FLOW_DIR)/place.def --out build/signoff/ci-scu-r13-early

ci-floorplan: ci-flow
	$(MAKE) r13-check-floorplan CHECK_DEF=$(R13_FLOW_DIR)/place.def
	$(MAKE) r13-check-floorplan-negative CHECK_DEF=$(R13_FLOW_DIR)/place.def
	$(MAKE) spares-reach REACH_DEF=$(R13_FLOW_DIR)/place.def
	$(MAKE) spares-reach-negative REACH_DEF=$(R13_FLOW_DIR)/place.def REACH_DIR=$(R13_DIR)/reach

# release 1.3 from a clean checkout to GDS, the layout picture and the
# hand-off views; its final DEF compared with the SHA-256 sum of its release
# build, and that comparison seen to fail on a changed copy; its sign-off;
# then the own checks on the final layout, the reach of its islands, its
# SRAM path table and the long regression on its RTL. Every step runs even
# when one before it failed, and the target fails at the end if any did.
# SIGNOFF_ARGS passes options to the sign-off run, for example --release.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= -j 7
R13_RELEASE_DEFS = flow/release_defs-1.3.sha256

signoff: r13-build
	@status=0; \
	$(MAKE) --no-print-directory check-release-defs RELEASE_DEFS=$(R13_RELEASE_DEFS) || status=1; \
	$(MAKE) --no-print-directory check-release-defs-negative RELEASE_DEFS=$(R13_RELEASE_DEFS) FLOW_DIR=$(R13_FLOW_DIR) || status=1; \
	signoff run $(R13_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k r13-checks || status=1; \
	$(MAKE) r13-reach || status=1; \
	$(MAKE) r13-sram-paths || status=1; \
	$(MAKE) r13-long || status=1; \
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
