ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_START ?= $(SPARES_FLOW_DIR)/final.odb
ECO2_START_DEF = $(ECO2_START:.odb=.def)
ECO2_PATCH ?= $(ECO2_DIR)/patch/patch.tcl
ECO2_IMAGE ?= doc/layout-1.2.png
ECO2_SDC = $(ECO_DIR)/synth/scu.sdc
ECO2_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO2_ENV = FLOW_DIR=$(ECO2_FLOW_DIR) FLOW_SETTINGS='$(SPARES_SETTINGS)' FLOW_SDC=$(ECO2_SDC) \
  FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) ECO2_START=$(ECO2_START) ECO_START=$(ECO2_START) ECO2_PATCH=$(ECO2_PATCH)
ECO2_SPLICE = python3 eco/splice_def.py
ECO2_ROUTE_SETTINGS = flow/settings/route.tcl $(foreach folder,$(SPARES_SETTINGS),$(wildcard $(folder)/route.tcl))

.PHONY: eco2-hold-estimate eco2-layout eco2-gds eco2-image eco2-views

eco2-hold-estimate: $(ECO2_FLOW_DIR)/reports/hold_estimate.rpt
eco2-layout: $(ECO2_FLOW_DIR)/final.odb
eco2-gds: $(ECO2_FLOW_DIR)/scu.gds
eco2-image: $(ECO2_IMAGE)

# one session of the change's script: its log name, then its environment
# A failed session takes the new database with it, so that the next call
# starts again.
eco2_session = $(ECO2_ENV) $(2) /usr/bin/time -f "$(notdir $(1)): %e s, %M kB" -o $(ECO2_FLOW_DIR)/$(1).time \
  $(PNR) -log $(ECO2_FLOW_DIR)/$(1).log eco/metal_only.tcl > /dev/null 2>&1 \
  || { tail -20 $(ECO2_FLOW_DIR)/$(1).log; rm -f $(ECO2_FLOW_DIR)/final.odb; exit 1; }; \
  cat $(ECO2_FLOW_DIR)/$(1).time

eco2_splice = $(ECO2_SPLICE) $(1) --lef $(ECO2_TECH_LEF) $(2) || { rm -f $(ECO2_FLOW_DIR)/final.odb; exit 1; }

# hold on the paths through the changed nets, from placement estimates of
# the patched netlist at the fast corner, before any wire is drawn
$(ECO2_FLOW_DIR)/estimate.sum: $(ECO2_START) $(ECO2_PATCH) eco/metal_only.tcl $(FLOW_COMMON) \
  $(ECO2_ROUTE_SETTINGS) $(ECO2_SDC) $(FLOW_SHIFT_SDC) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "FLOW_SETTINGS=$(SPARES_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW_DIR)/reports/hold_estimate.rpt: $(ECO2_FLOW_DIR)/estimate.sum
	@mkdir -p $(@D)
	@$(call eco2_session,estimate,ECO2_STEP=estimate)
	@grep -h "^eco2:" $(ECO2_FLOW_DIR)/estimate.log
	@grep -v " net \| end " $@

# The change is made again only when the content of an input changes.
# Sessions: the connections on the start database, the old branches cut on
# its DEF, timing of the start at each corner, the joins routed in a session
# of their own, spliced into the DEF, the whole layout checked and written,
# and timing of the new layout at each corner.
$(ECO2_FLOW_DIR)/layout.sum: $(ECO2_START) $(ECO2_START_DEF) $(ECO2_PATCH) eco/metal_only.tcl eco/splice_def.py \
  eco/layout.tcl $(FLOW_COMMON) $(ECO2_ROUTE_SETTINGS) $(ECO2_SDC) $(FLOW_SHIFT_SDC) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "FLOW_SETTINGS=$(SPARES_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW_DIR)/final.odb: $(ECO2_FLOW_DIR)/layout.sum
	@echo "eco2: layout"
	@grep -F "  $(ECO2_START_DEF)" $(RELEASE_DEFS) | sha256sum --check --strict --quiet \
	  || { echo "eco2: $(ECO2_START_DEF) differs from the base's release build"; exit 1; }
	@rm -f $@
	@mkdir -p $(ECO2_FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(call eco2_session,patch,ECO2_STEP=patch); \
	grep -h "^eco2:" $(ECO2_FLOW_DIR)/patch.log; \
	$(call eco2_splice,prune,--changes $(ECO2_FLOW_DIR)/changes.txt --anchors $(ECO2_FLOW_DIR)/anchors.txt \
	  --report $(ECO2_FLOW_DIR)/reports/prune.rpt $(ECO2_FLOW_DIR)/patched.def $(ECO2_FLOW_DIR)/pruned.def); \
	for corner in slow fast; do \
	  $(call eco2_session,reports/before.$$corner,ECO_TIMING_STAGE=before ECO_TIMING_CORNER=$$corner); \
	done; \
	$(call eco2_session,route,ECO2_STEP=route); \
	grep -h "^eco2:" $(ECO2_FLOW_DIR)/route.log; \
	$(call eco2_splice,splice,--anchors $(ECO2_FLOW_DIR)/anchors.txt --routed $(ECO2_FLOW_DIR)/route.def \
	  --report $(ECO2_FLOW_DIR)/reports/splice.rpt $(ECO2_FLOW_DIR)/pruned.def $(ECO2_FLOW_DIR)/spliced.def); \
	$(call eco2_session,final,ECO2_STEP=final); \
	grep -h "^eco2:" $(ECO2_FLOW_DIR)/final.log; \
	$(call eco2_splice,compare,--report $(ECO2_FLOW_DIR)/reports/layers.rpt --touched $(ECO2_FLOW_DIR)/touched_nets.txt \
	  --changed $(ECO2_FLOW_DIR)/changed_nets.txt $(ECO2_START_DEF) $(ECO2_FLOW_DIR)/final.def); \
	for corner in slow fast; do \
	  $(call eco2_session,reports/after.$$corner,ECO_TIMING_STAGE=after ECO_TIMING_CORNER=$$corner); \
	done; \
	echo "eco2: layout took $$(( $$(date +%s) - start )) s"
	@cat $(ECO2_FLOW_DIR)/reports/prune.rpt $(ECO2_FLOW_DIR)/reports/layers.rpt
	@grep -hv " port " $(addprefix $(ECO2_FLOW_DIR)/reports/,before.slow.timing.rpt after.slow.timing.rpt \
	  before.fast.timing.rpt after.fast.timing.rpt)
	@grep -h "changed nets" $(addprefix $(ECO2_FLOW_DIR)/reports/,before.slow.changed.rpt after.slow.changed.rpt \
	  before.fast.changed.rpt after.fast.changed.rpt)

# GDS from the new DEF and the cell library's layout
$(ECO2_FLOW_DIR)/scu.gds: $(ECO2_FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -rd in_def=$(ECO2_FLOW_DIR)/final.def -rd top_name=scu -rd out_gds=$@ -r flow/gds.py

# picture of the new layout with the spares that the change uses marked
$(ECO2_IMAGE): $(ECO2_FLOW_DIR)/final.odb eco/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_FLOW_DIR)/final.def IMAGE_CELLS=$(ECO2_FLOW_DIR)/spares_used.txt \
	  IMAGE_FILE=$(abspath $(ECO2_FLOW_DIR))/layout.png IMAGE_WIDTH=2400 \
	  openroad -gui -no_init -no_splash -exit eco/image.tcl > $(ECO2_FLOW_DIR)/image.log 2>&1
	@grep -h "^image:" $(ECO2_FLOW_DIR)/image.log
	convert $(ECO2_FLOW_DIR)/layout.png -resize 640x -colors 48 -define png:exclude-chunks=date,time $@

# hand-off views of the new layout, one corner a session
ECO2_VIEWS_DIR = $(ECO2_FLOW_DIR)/views
ECO2_VIEWS_ENV = FLOW_DIR=$(ECO2_FLOW_DIR) FLOW_SETTINGS='$(SPARES_SETTINGS)' FLOW_SDC=$(ECO2_SDC) \
  FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)

eco2-views: $(ECO2_FLOW_DIR)/final.odb $(ECO2_FLOW_DIR)/scu.gds flow/views.tcl flow/handoff.tcl
	@rm -rf $(ECO2_VIEWS_DIR)
	@mkdir -p $(ECO2_VIEWS_DIR)
	sed '/set_driving_cell/d' constraints/scu_func.sdc > $(ECO2_VIEWS_DIR)/scu_models.sdc
	@for corner in $(VIEW_CORNERS); do \
	  $(ECO2_VIEWS_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(ECO2_VIEWS_DIR)/scu_models.sdc \
	    /usr/bin/time -f "views $$corner: %e s, %M kB" -o $(ECO2_VIEWS_DIR)/$$corner.time \
	    $(PNR) -log $(ECO2_VIEWS_DIR)/$$corner.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO2_VIEWS_DIR)/$$corner.log; exit 1; }; \
	  cat $(ECO2_VIEWS_DIR)/$$corner.time; \
	done
	@$(ECO2_VIEWS_ENV) $(PNR) -log $(ECO2_VIEWS_DIR)/handoff.log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO2_VIEWS_DIR)/handoff.log; exit 1; }
	@grep -h "^handoff:" $(ECO2_VIEWS_DIR)/handoff.log
	cp $(ECO2_FLOW_DIR)/final.v $(ECO2_VIEWS_DIR)/scu.v
	cp $(ECO2_FLOW_DIR)/scu.gds $(ECO2_VIEWS_DIR)/scu.gds
	@ls -l $(ECO2_VIEWS_DIR)

# The layout's wiring check must fail on a bad layout: the joins of the
# first net joined onto its old wiring are left out of a copy, which leaves
# it open.
ECO2_NEGATIVE_DIR = $(ECO2_FLOW_DIR)-negative

.PHONY: eco2-layout-negative
eco2-layout-negative: $(ECO2_FLOW_DIR)/final.odb
	@rm -rf $(ECO2_NEGATIVE_DIR) && mkdir -p $(ECO2_NEGATIVE_DIR)/reports
	@net=$$(awk '$$1 == "wire" {print $$2; exit}' $(ECO2_FLOW_DIR)/anchors.txt); test -n "$$net"; \
	awk -v net="$$net" '$$1 == "net" {keep = ($$2 != net)} keep' $(ECO2_FLOW_DIR)/anchors.txt > $(ECO2_NEGATIVE_DIR)/anchors.txt; \
	$(ECO2_SPLICE) splice --lef $(ECO2_TECH_LEF) --anchors $(ECO2_NEGATIVE_DIR)/anchors.txt --routed $(ECO2_FLOW_DIR)/route.def \
	  --report $(ECO2_NEGATIVE_DIR)/reports/splice.rpt $(ECO2_FLOW_DIR)/pruned.def $(ECO2_NEGATIVE_DIR)/spliced.def; \
	if $(ECO2_ENV) FLOW_DIR=$(ECO2_NEGATIVE_DIR) ECO2_STEP=final $(PNR) -log $(ECO2_NEGATIVE_DIR)/final.log \
	  eco/metal_only.tcl > /dev/null 2>&1; then echo "eco2: the checks passed a layout with $$net left open"; exit 1; fi; \
	grep -q "wiring faults" $(ECO2_NEGATIVE_DIR)/final.log || { tail -5 $(ECO2_NEGATIVE_DIR)/final.log; exit 1; }; \
	echo "eco2: the checks fail on the layout with the joins of $$net left out, as they must:"; \
	grep -h "^eco2:" $(ECO2_NEGATIVE_DIR)/final.log

# the whole change: patch and its proof, layout, GDS, picture and views
.PHONY: eco2-build eco2-checks eco2-sram-paths
eco2-build: eco2-patch eco2-proof-negative eco2-layout eco2-layout-negative eco2-gds eco2-image eco2-views

# the own checks on the new layout, with the 1.2 rtl, and the clock and
# cell-mix targets on sign-off's extraction of it; the layout is never made
# again from here
eco2-checks:
	@$(MAKE) -k checks -o $(ECO2_FLOW_DIR)/final.odb FLOW_DIR=$(ECO2_FLOW_DIR) FLOW_SETTINGS="$(SPARES_SETTINGS)" \
	  CHECKS_DIR=$(BUILD)/checks-eco2 CHECK_DEF=$(ECO2_FLOW_DIR)/final.def SCAN_NETLIST=$(ECO2_FLOW_DIR)/final.v \
	  SCAN_CHAINS=$(SPARES_FLOW_DIR)/scan_chains.txt XPROP_RTL="$(ECO2_RTL_FILES)" XPROP_NETLIST=$(ECO2_FLOW_DIR)/final.v \
	  TARGETS_REPORTS=$(ECO2_FLOW_DIR)/reports SIGNOFF_SPEF=$(BUILD)/signoff/scu-eco2/parasitics/SS.spef

eco2-sram-paths:
	@$(MAKE) --no-print-directory sram-paths FLOW_DIR=$(ECO2_FLOW_DIR) FLOW_SETTINGS="$(SPARES_SETTINGS)" \
	  SRAM_PATHS_DIR=$(BUILD)/sram-paths-eco2 SRAM_PATHS_SPEF=$(BUILD)/signoff/scu-eco2/parasitics/SS.spef
