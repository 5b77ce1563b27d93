ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_START ?= build/flow/final.odb
ECO_PATCH ?= $(ECO_DIR)/patch/patch.tcl
ECO_IMAGE ?= doc/layout-1.1.png
ECO_LAYOUT_ENV = FLOW_DIR=$(ECO_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
  ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH)

.PHONY: eco-layout eco-gds eco-image eco-views

eco-layout: $(ECO_FLOW_DIR)/final.odb
eco-gds: $(ECO_FLOW_DIR)/scu.gds
eco-image: $(ECO_IMAGE)

# one session of the layout script: its log name, then its environment
# A failed session takes the new database with it, so that the next call
# starts again.
eco_session = $(ECO_LAYOUT_ENV) $(2) /usr/bin/time -f "$(notdir $(1)): %e s, %M kB" -o $(ECO_FLOW_DIR)/$(1).time \
  $(PNR) -log $(ECO_FLOW_DIR)/$(1).log eco/layout.tcl > /dev/null 2>&1 \
  || { tail -20 $(ECO_FLOW_DIR)/$(1).log; rm -f $(ECO_FLOW_DIR)/final.odb; exit 1; }; \
  cat $(ECO_FLOW_DIR)/$(1).time

# The change is made again only when the content of an input changes, as a
# stage of the flow is. Timing is read before and after it at one corner a
# session.
$(ECO_FLOW_DIR)/layout.sum: $(ECO_START) $(ECO_PATCH) eco/layout.tcl $(FLOW_COMMON) flow/settings/route.tcl \
  $(FLOW_SDC) $(FLOW_SHIFT_SDC) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/layout.sum
	@echo "eco: layout"
	@mkdir -p $(ECO_FLOW_DIR)/reports
	@for corner in slow fast; do \
	  $(call eco_session,reports/before.$$corner,ECO_TIMING_STAGE=before ECO_TIMING_CORNER=$$corner); \
	done
	@$(call eco_session,layout)
	@grep -h "^eco:" $(ECO_FLOW_DIR)/layout.log
	@for corner in slow fast; do \
	  $(call eco_session,reports/after.$$corner,ECO_TIMING_STAGE=after ECO_TIMING_CORNER=$$corner); \
	done
	@grep -hv " port " $(addprefix $(ECO_FLOW_DIR)/reports/,before.slow.timing.rpt after.slow.timing.rpt \
	  before.fast.timing.rpt after.fast.timing.rpt)

# GDS from the new DEF and the cell library's layout
$(ECO_FLOW_DIR)/scu.gds: $(ECO_FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -rd in_def=$(ECO_FLOW_DIR)/final.def -rd top_name=scu -rd out_gds=$@ -r flow/gds.py

# picture of the new layout with the added cells marked, drawn and reduced as
# the picture of release 1.0 is
$(ECO_IMAGE): $(ECO_FLOW_DIR)/final.odb eco/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_FLOW_DIR)/final.def IMAGE_CELLS=$(ECO_FLOW_DIR)/added_cells.txt \
	  IMAGE_FILE=$(abspath $(ECO_FLOW_DIR))/layout.png IMAGE_WIDTH=2400 \
	  openroad -gui -no_init -no_splash -exit eco/image.tcl > $(ECO_FLOW_DIR)/image.log 2>&1
	@grep -h "^image:" $(ECO_FLOW_DIR)/image.log
	convert $(ECO_FLOW_DIR)/layout.png -resize 640x -colors 48 -define png:exclude-chunks=date,time $@

# hand-off views of the new layout, by the scripts and corners of release 1.0
ECO_VIEWS_DIR = $(ECO_FLOW_DIR)/views
ECO_VIEWS_ENV = FLOW_DIR=$(ECO_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)

eco-views: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/scu.gds flow/views.tcl flow/handoff.tcl
	@rm -rf $(ECO_VIEWS_DIR)
	@mkdir -p $(ECO_VIEWS_DIR)
	sed '/set_driving_cell/d' constraints/scu_func.sdc > $(ECO_VIEWS_DIR)/scu_models.sdc
	@for corner in $(VIEW_CORNERS); do \
	  $(ECO_VIEWS_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(ECO_VIEWS_DIR)/scu_models.sdc \
	    /usr/bin/time -f "views $$corner: %e s, %M kB" -o $(ECO_VIEWS_DIR)/$$corner.time \
	    $(PNR) -log $(ECO_VIEWS_DIR)/$$corner.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/$$corner.log; exit 1; }; \
	  cat $(ECO_VIEWS_DIR)/$$corner.time; \
	done
	@$(ECO_VIEWS_ENV) $(PNR) -log $(ECO_VIEWS_DIR)/handoff.log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_VIEWS_DIR)/handoff.log; exit 1; }
	@grep -h "^handoff:" $(ECO_VIEWS_DIR)/handoff.log
	cp $(ECO_FLOW_DIR)/final.v $(ECO_VIEWS_DIR)/scu.v
	cp $(ECO_FLOW_DIR)/scu.gds $(ECO_VIEWS_DIR)/scu.gds
	@ls -l $(ECO_VIEWS_DIR)
