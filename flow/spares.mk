# Release 1.2 base: the compact derivative with spare cell islands. Its
# settings in flow/settings/spares are read after those of the derivative,
# and its build has a folder of its own.
SPARES_DIR ?= build/spares
SPARES_FLOW_DIR = $(SPARES_DIR)/flow
SPARES_SETTINGS ?= flow/settings/compact flow/settings/spares
SPARES_VARS = FLOW_DIR=$(SPARES_FLOW_DIR) FLOW_SETTINGS="$(SPARES_SETTINGS)" \
  FLOW_NETLIST=$(ECO_DIR)/synth/scu.v FLOW_SDC=$(ECO_DIR)/synth/scu.sdc LAYOUT_IMAGE=$(SPARES_FLOW_DIR)/layout-plain.png VIEWS_COMMIT_DIR=views-1.2-base

.PHONY: spares-build
# a flow target of the base, for example spares-place or spares-gds
spares-%: $(ECO_DIR)/synth/scu.v FORCE
	@$(MAKE) --no-print-directory $* $(SPARES_VARS) -o $(ECO_DIR)/synth/scu.v

spares-build: spares-final spares-gds spares-image spares-views

# picture of the base with one white dot an island, drawn and reduced as the
# picture of release 1.0 is
SPARES_IMAGE ?= doc/layout-1.2-base.png
.PHONY: spares-image
spares-image: $(SPARES_IMAGE)

$(SPARES_IMAGE): $(SPARES_FLOW_DIR)/final.odb eco/image.tcl
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(SPARES_FLOW_DIR)/final.def | sed -n 's/^ *- \(spare_[0-9]*_flop\) .*/\1/p' > $(SPARES_FLOW_DIR)/islands.txt
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SPARES_FLOW_DIR)/final.def IMAGE_CELLS=$(SPARES_FLOW_DIR)/islands.txt \
	  IMAGE_FILE=$(abspath $(SPARES_FLOW_DIR))/layout.png IMAGE_WIDTH=2400 \
	  openroad -gui -no_init -no_splash -exit eco/image.tcl > $(SPARES_FLOW_DIR)/image.log 2>&1
	@grep -h "^image:" $(SPARES_FLOW_DIR)/image.log
	convert $(SPARES_FLOW_DIR)/layout.png -resize 640x -colors 48 -define png:exclude-chunks=date,time $@

# the own checks on the base's final layout, with the patched rtl of release
# 1.1, the clock and cell-mix targets on sign-off's extraction of it, and the
# floorplan check once more with the keep-out of release 1.0; the layout is
# never made again from here
.PHONY: spares-checks spares-sram-paths
spares-checks:
	@status=0; \
	$(MAKE) -k checks -o $(SPARES_FLOW_DIR)/final.odb $(SPARES_VARS) CHECKS_DIR=$(BUILD)/checks-spares \
	  CHECK_DEF=$(SPARES_FLOW_DIR)/final.def SCAN_NETLIST=$(SPARES_FLOW_DIR)/final.v SCAN_CHAINS=$(SPARES_FLOW_DIR)/scan_chains.txt \
	  XPROP_RTL="$(ECO_RTL_FILES)" XPROP_NETLIST=$(SPARES_FLOW_DIR)/final.v TARGETS_REPORTS=$(SPARES_FLOW_DIR)/reports \
	  SIGNOFF_SPEF=$(BUILD)/signoff/scu-spares/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan-negative -o $(SPARES_FLOW_DIR)/final.odb $(SPARES_VARS) \
	  CHECK_DEF=$(SPARES_FLOW_DIR)/final.def || status=1; \
	exit $$status

spares-sram-paths:
	@$(MAKE) --no-print-directory sram-paths $(SPARES_VARS) SRAM_PATHS_DIR=$(BUILD)/sram-paths-spares \
	  SRAM_PATHS_SPEF=$(BUILD)/signoff/scu-spares/parasitics/SS.spef
