# release 1.1: the identification register, as an engineering change on the
# routed database of release 1.0. The patches in eco/ are applied to copies
# of rtl/ and tb/ under ECO_DIR, and rtl/ and tb/ are never edited.
ECO_DIR ?= build/eco
ECO_RTL_FILES = $(ECO_DIR)/rtl/scu_pkg.sv $(filter-out $(ECO_DIR)/rtl/scu_pkg.sv,$(patsubst %,$(ECO_DIR)/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-sources eco-synth

# patched copies, made again whenever a source or a patch changes
$(ECO_DIR)/sources.sum: eco/rtl.patch $(wildcard eco/tb.patch) $(sort $(wildcard rtl/*.sv)) $(shell find tb tests/cases -type f 2>/dev/null | sort) $(sort $(wildcard model/*.py)) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/rtl/scu_regs.sv: $(ECO_DIR)/sources.sum
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests $(ECO_DIR)/model
	@mkdir -p $(ECO_DIR)
	@cp -r rtl tb $(ECO_DIR)/
	@mkdir -p $(ECO_DIR)/tests && cp -r tests/cases $(ECO_DIR)/tests/
	@mkdir -p $(ECO_DIR)/model && cp model/*.py $(ECO_DIR)/model/
	@patch -s -d $(ECO_DIR) -p1 < eco/rtl.patch
	@if [ -f eco/tb.patch ]; then patch -s -d $(ECO_DIR) -p1 < eco/tb.patch; fi
	@if [ -f eco/tb.patch ]; then python3 $(ECO_DIR)/tests/cases/gen_cases.py --only edge_weights > /dev/null; fi
	@touch $@
	@echo "eco: patched copies in $(ECO_DIR)"

eco-sources: $(ECO_DIR)/rtl/scu_regs.sv

# the patched rtl synthesized with the settings of release 1.0; synthesis
# itself runs again only when the content of its inputs changes
eco-synth: $(ECO_DIR)/synth/scu.v

# the rule stands aside inside that synthesis call, whose own rule makes the file
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_DIR)/synth/scu.v: $(ECO_DIR)/rtl/scu_regs.sv FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"
endif

# the logic patch: the endpoints whose function changed, put right at a few
# rectification points by one gate of the old net and existing nets where
# one will do, else by the cone copied from the resynthesized netlist, on
# the routed netlist of release 1.0
ECO_LIBERTY = $(filter-out %fakeram_256x128.lib %fakeram7_2048x39.lib,$(SLOW_LIBS))

$(ECO_DIR)/patch/inputs.sum: eco/patch.py $(ECO_DIR)/synth/scu.v $(FLOW_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@md5sum eco/patch.py $(ECO_DIR)/synth/scu.v $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch/inputs.sum
	PYTHONHASHSEED=0 python3 eco/patch.py --routed $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def --resynthesized $(ECO_DIR)/synth/scu.v \
	  --liberty $(ECO_LIBERTY) --out $(@D) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	@tail -1 $(@D)/patch.log

.PHONY: eco-patch eco-proof-negative
eco-patch: $(ECO_DIR)/patch/patch.tcl

# the patch's proof must fail on a bad cone: the last OR of the patched cones
# is made an AND in a copy, and the same proof is run on it
eco-proof-negative: $(ECO_DIR)/patch/patch.tcl
	@rm -rf $(ECO_DIR)/patch/proof-negative && cp -r $(ECO_DIR)/patch/proof $(ECO_DIR)/patch/proof-negative
	@cd $(ECO_DIR)/patch/proof-negative && line=$$(grep -n ' = .*|' patched.v | tail -1 | cut -d: -f1) \
	  && test -n "$$line" && sed -i "$${line}s/|/\&/" patched.v \
	  && if yosys -q -l prove.log prove.ys > /dev/null 2>&1; then \
	    echo "eco: the proof passed a cone with a gate changed, line $$line of patched.v"; exit 1; \
	  else grep -q "model found: FAIL" prove.log || { echo "eco: the proof of the bad cone ended without a model"; exit 1; }; \
	    echo "eco: the proof fails on a cone with a gate changed (line $$line of patched.v), as it must"; fi

include eco/layout.mk

# the whole change: patch, layout, GDS, picture and views, and the frozen
# table of the sign-off configuration, which must name exactly the cells
# that this build removed
.PHONY: eco-build eco-frozen eco-checks
ECO_FROZEN = signoff/scu_eco1_frozen.toml

eco-build: eco-patch eco-proof-negative eco-layout eco-gds eco-image eco-views eco-frozen

eco-frozen: $(ECO_FLOW_DIR)/final.odb eco/frozen.py
	@python3 eco/frozen.py $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/removed_cells.txt $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) \
	  || { echo "eco: $(ECO_FROZEN) differs from the cells this build removed ($(ECO_DIR)/frozen.toml)"; exit 1; }
	@echo "eco: $(ECO_FROZEN) names the $$(wc -l < $(ECO_FLOW_DIR)/removed_cells.txt) removed cells"

# the own checks on the new layout, with the patched rtl, and the clock and
# cell-mix targets on sign-off's extraction of it; the layout is never made
# again from here
eco-checks:
	@$(MAKE) -k checks -o $(ECO_FLOW_DIR)/final.odb FLOW_DIR=$(ECO_FLOW_DIR) CHECKS_DIR=build/checks-eco1 \
	  CHECK_DEF=$(ECO_FLOW_DIR)/final.def SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  XPROP_RTL="$(ECO_RTL_FILES)" XPROP_NETLIST=$(ECO_FLOW_DIR)/final.v TARGETS_REPORTS=$(ECO_FLOW_DIR)/reports \
	  SIGNOFF_SPEF=build/signoff/scu-eco1/parasitics/SS.spef

# the SRAM path table of the change's layout, on sign-off's extraction of it
.PHONY: eco-sram-paths
eco-sram-paths:
	@$(MAKE) --no-print-directory sram-paths FLOW_DIR=$(ECO_FLOW_DIR) SRAM_PATHS_DIR=$(BUILD)/sram-paths-eco1 \
	  SRAM_PATHS_SPEF=$(BUILD)/signoff/scu-eco1/parasitics/SS.spef
