# Release 1.1c, the compact derivative: the logic of release 1.1 (the
# patched rtl, synthesized with the settings of release 1.0) through the
# whole flow on a smaller outline. The stage scripts are those of release
# 1.0; only the settings in flow/settings/compact and the build folder
# differ.
COMPACT_DIR ?= build/compact
COMPACT_FLOW_DIR = $(COMPACT_DIR)/flow
COMPACT_SETTINGS ?= flow/settings/compact
COMPACT_VARS = FLOW_DIR=$(COMPACT_FLOW_DIR) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
  FLOW_NETLIST=$(ECO_DIR)/synth/scu.v FLOW_SDC=$(ECO_DIR)/synth/scu.sdc LAYOUT_IMAGE=doc/layout-1.1c.png

.PHONY: compact-build
# a flow target of the derivative, for example compact-place or compact-gds
compact-%: FORCE
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

compact-build: compact-final compact-gds compact-layout-image compact-views
