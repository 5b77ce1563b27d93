# Release 1.1c, the compact derivative: the logic of release 1.1 (the
# patched rtl, synthesized with the settings of release 1.0) through the
# whole flow on a smaller outline. The stage scripts are those of release
# 1.0; only the settings in flow/settings/compact and the build folder
# differ.
COMPACT_DIR ?= build/compact
COMPACT_FLOW_DIR = $(COMPACT_DIR)/flow
COMPACT_SETTINGS ?= flow/settings/compact
COMPACT_VARS = FLOW_DIR=$(COMPACT_FLOW_DIR) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
  FLOW_NETLIST=$(ECO_DIR)/synth/scu.v FLOW_SDC=$(ECO_DIR)/synth/scu.sdc LAYOUT_IMAGE=doc/layout-1.1c.png VIEWS_COMMIT_DIR=views-1.1c

.PHONY: compact-build
# a flow target of the derivative, for example compact-place or compact-gds
compact-%: $(ECO_DIR)/synth/scu.v FORCE
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS) -o $(ECO_DIR)/synth/scu.v

compact-build: compact-final compact-gds compact-layout-image compact-views

# The final DEFs of release 1.0 and of the 1.1 change must stay those of
# their release builds, whatever the derivative changes in the shared
# scripts. The negative run changes one line of a copy and requires the
# same comparison to fail.
RELEASE_DEFS ?= flow/release_defs.sha256

.PHONY: check-release-defs check-release-defs-negative
check-release-defs:
	@sha256sum --check --strict $(RELEASE_DEFS) || { echo "check-release-defs: FAIL, a final DEF differs from its release build"; exit 1; }
	@echo "check-release-defs: pass, every final DEF equals its release build"

check-release-defs-negative:
	@rm -rf $(BUILD)/release-defs-negative && mkdir -p $(BUILD)/release-defs-negative
	@sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 328753 253800 ) ;/' $(FLOW_DIR)/final.def > $(BUILD)/release-defs-negative/final.def
	@! cmp -s $(FLOW_DIR)/final.def $(BUILD)/release-defs-negative/final.def
	@sed -n 1p $(RELEASE_DEFS) | sed 's|  .*|  $(BUILD)/release-defs-negative/final.def|' > $(BUILD)/release-defs-negative/defs.sha256
	@if $(MAKE) --no-print-directory check-release-defs RELEASE_DEFS=$(BUILD)/release-defs-negative/defs.sha256 > $(BUILD)/release-defs-negative/check.log 2>&1; then \
	  echo "check-release-defs passed a changed DEF"; exit 1; fi
	@grep -q "FAILED" $(BUILD)/release-defs-negative/check.log
	@echo "check-release-defs fails on a DEF with its die area changed, as it must"

# the own checks on the derivative's final layout, with the patched rtl, the
# clock and cell-mix targets on sign-off's extraction of it, and the
# floorplan check once more with the keep-out of release 1.0; the layout is
# never made again from here
.PHONY: compact-checks compact-sram-paths
compact-checks:
	@status=0; \
	$(MAKE) -k checks -o $(COMPACT_FLOW_DIR)/final.odb $(COMPACT_VARS) CHECKS_DIR=$(BUILD)/checks-compact \
	  CHECK_DEF=$(COMPACT_FLOW_DIR)/final.def SCAN_NETLIST=$(COMPACT_FLOW_DIR)/final.v SCAN_CHAINS=$(COMPACT_FLOW_DIR)/scan_chains.txt \
	  XPROP_RTL="$(ECO_RTL_FILES)" XPROP_NETLIST=$(COMPACT_FLOW_DIR)/final.v TARGETS_REPORTS=$(COMPACT_FLOW_DIR)/reports \
	  SIGNOFF_SPEF=$(BUILD)/signoff/scu-compact/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan-negative -o $(COMPACT_FLOW_DIR)/final.odb $(COMPACT_VARS) \
	  CHECK_DEF=$(COMPACT_FLOW_DIR)/final.def || status=1; \
	exit $$status

compact-sram-paths:
	@$(MAKE) --no-print-directory sram-paths $(COMPACT_VARS) SRAM_PATHS_DIR=$(BUILD)/sram-paths-compact \
	  SRAM_PATHS_SPEF=$(BUILD)/signoff/scu-compact/parasitics/SS.spef
