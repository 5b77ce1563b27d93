FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/scu.v
FLOW_SDC ?= build/synth/scu.sdc
FLOW_SHIFT_SDC ?= constraints/scu_shift.sdc
FLOW_THREADS ?= 8
LAYOUT_IMAGE ?= doc/layout.png
# a derivative's own settings folders, read after flow/settings in this order
FLOW_SETTINGS ?=
FLOW_COMMON := flow/common.tcl flow/settings/platform.tcl

# the settings files of a stage: the release's and the derivative's own
settings = flow/settings/$(1).tcl $(foreach folder,$(FLOW_SETTINGS),$(wildcard $(folder)/$(1).tcl))

include tools/pnr.mk
include flow/sram_paths.mk

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SETTINGS='$(FLOW_SETTINGS)' FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) CTS_ARGS='$(PNR_CTS_ARGS)'

.PHONY: floorplan scan-chains place cts grt route eco final gds layout-image check-floorplan views FORCE
FORCE:

# A stage runs again only when the content of its inputs changes: each
# stage's sum file is rewritten only when the checksums of its inputs differ.
# Every stage reads the constraints of both modes. The flow times the
# functional mode as sign-off does, with scan_en held low, and repairs hold
# in scan shift as well.
define flow_stage
$(FLOW_DIR)/$(1).sum: $(2) flow/$(1).tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) FORCE
	@mkdir -p $$(@D)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@echo "flow: $(1)"
	@$(FLOW_ENV) /usr/bin/time -f "$(1): %e s, %M kB" -o $(FLOW_DIR)/$(1).time \
	  $(PNR) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/$(1).time
	@grep -h "^$(1):" $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST) $(call settings,floorplan) $(call settings,scan)))
$(eval $(call flow_stage,scan,$(FLOW_DIR)/floorplan.odb $(call settings,scan) flow/spares.tcl))
$(eval $(call flow_stage,place,$(FLOW_DIR)/scan.odb $(call settings,place) $(call settings,scan)))
$(eval $(call flow_stage,cts,$(FLOW_DIR)/place.odb $(call settings,cts)))
$(eval $(call flow_stage,grt,$(FLOW_DIR)/cts.odb $(call settings,route)))
$(eval $(call flow_stage,route,$(FLOW_DIR)/grt.odb $(call settings,route)))
$(eval $(call flow_stage,eco,$(FLOW_DIR)/route.odb $(call settings,route)))
$(eval $(call flow_stage,final,$(FLOW_DIR)/eco.odb $(call settings,route)))

floorplan: $(FLOW_DIR)/floorplan.odb
scan-chains: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/scu.gds
layout-image: $(LAYOUT_IMAGE)

# GDS from the final DEF and the cell library's layout
$(FLOW_DIR)/scu.gds: $(FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -rd in_def=$(FLOW_DIR)/final.def -rd top_name=scu -rd out_gds=$@ -r flow/gds.py

# picture of the final layout, drawn large and scaled down, without the
# PNG's date chunks, so that the same layout gives the same file
$(LAYOUT_IMAGE): $(FLOW_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$(abspath $(FLOW_DIR))/layout.png \
	  IMAGE_WIDTH=2400 openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1
	convert $(FLOW_DIR)/layout.png -resize 640x -colors 48 -define png:exclude-chunks=date,time $@

# timing of a stage in the functional mode, as sign-off reads it
# one corner a session, slow then fast
$(FLOW_DIR)/reports/%.summary.rpt: $(FLOW_DIR)/%.odb flow/report.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	@for corner in slow fast; do \
	  $(FLOW_ENV) REPORT_STAGE=$* REPORT_CORNER=$$corner $(PNR) -log $(FLOW_DIR)/reports/$*.$$corner.log \
	    flow/report.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/reports/$*.$$corner.log; exit 1; }; \
	done
	@cat $(FLOW_DIR)/reports/$*.slow.summary.rpt $(FLOW_DIR)/reports/$*.fast.summary.rpt > $@
	@cat $@

.PRECIOUS: $(FLOW_DIR)/reports/%.summary.rpt

# the final layout timed on sign-off's own extraction of it, which must be
# newer than the layout
SIGNOFF_SPEF ?= build/signoff/scu/parasitics/SS.spef

$(FLOW_DIR)/reports/final-signoff.summary.rpt: $(FLOW_DIR)/final.odb $(SIGNOFF_SPEF) flow/report.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	@test $(SIGNOFF_SPEF) -nt $(FLOW_DIR)/final.def || { echo "$(SIGNOFF_SPEF) is older than the final layout: run sign-off first"; exit 1; }
	@for corner in slow fast; do \
	  $(FLOW_ENV) REPORT_STAGE=final REPORT_NAME=final-signoff REPORT_CORNER=$$corner REPORT_SPEF=$(SIGNOFF_SPEF) \
	    $(PNR) -log $(FLOW_DIR)/reports/final-signoff.$$corner.log flow/report.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_DIR)/reports/final-signoff.$$corner.log; exit 1; }; \
	done
	@cat $(FLOW_DIR)/reports/final-signoff.slow.summary.rpt $(FLOW_DIR)/reports/final-signoff.fast.summary.rpt > $@
	@cat $@

flow-report-%: $(FLOW_DIR)/reports/%.summary.rpt ;

# the placed design against the floorplan and scan targets
CHECK_DEF ?= $(FLOW_DIR)/place.def
CHECK_KEEPOUT ?=

check-floorplan: $(if $(filter $(FLOW_DIR)/place.def,$(CHECK_DEF)),$(FLOW_DIR)/place.odb)
	CHECK_DEF=$(CHECK_DEF) FLOW_SETTINGS='$(FLOW_SETTINGS)' CHECK_KEEPOUT="$(CHECK_KEEPOUT)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_floorplan$(CHECK_LOG_SUFFIX).log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^read\|^pass  macro" $(FLOW_DIR)/check_floorplan$(CHECK_LOG_SUFFIX).log; exit $$status

# the same check on the derivative's layout with the keep-out of release
# 1.0, which must fail
.PHONY: check-floorplan-negative
check-floorplan-negative:
	@if $(MAKE) --no-print-directory check-floorplan CHECK_KEEPOUT="109.584 126.9" CHECK_LOG_SUFFIX=-negative > /dev/null 2>&1; then \
	  echo "check-floorplan passed with the keep-out of release 1.0 at (109.584, 126.9) um"; exit 1; fi
	@grep "^FAIL  keep-out" $(FLOW_DIR)/check_floorplan-negative.log
	@echo "check-floorplan fails with the keep-out of release 1.0, as it must"

# hand-off views
# The timing models are written from the functional constraints without the
# driving cells, which would otherwise count into every arc.
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow typical fast
VIEWS_COMMIT_DIR ?= views
VIEWS_COMMITTED = scu.lef scu_ss.lib scu_tt.lib scu_ff.lib scu_pins.csv scu_scan_chains.csv

views: $(FLOW_DIR)/final.odb $(FLOW_DIR)/scu.gds flow/views.tcl flow/handoff.tcl
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	sed '/set_driving_cell/d' constraints/scu_func.sdc > $(VIEWS_DIR)/scu_models.sdc
	@for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS_DIR)/scu_models.sdc \
	    /usr/bin/time -f "views $$corner: %e s, %M kB" -o $(VIEWS_DIR)/$$corner.time \
	    $(PNR) -log $(VIEWS_DIR)/$$corner.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	  cat $(VIEWS_DIR)/$$corner.time; \
	done
	@$(FLOW_ENV) $(PNR) -log $(VIEWS_DIR)/handoff.log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/handoff.log; exit 1; }
	@grep -h "^handoff:" $(VIEWS_DIR)/handoff.log
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/scu.v
	cp $(FLOW_DIR)/scu.gds $(VIEWS_DIR)/scu.gds
	@ls -l $(VIEWS_DIR)

# the committed copies of the views that integration reads
.PHONY: update-views
update-views:
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT_DIR)/
include flow/ir.mk
