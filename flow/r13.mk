# Release 1.3: STATUS.APPLIED set only for a lane that has taken a sof since
# the last configuration arrived, as a new layout of the patched RTL on the
# outline and spare-cell islands of the release 1.2 base. The 1.3 patches
# are applied after those of releases 1.1 and 1.2 to copies of rtl/ and tb/
# under R13_DIR; rtl/, tb/ and the earlier patches stay as they are.
R13_DIR ?= build/r13
R13_FLOW_DIR = $(R13_DIR)/flow
R13_RTL_FILES = $(R13_DIR)/rtl/scu_pkg.sv $(filter-out $(R13_DIR)/rtl/scu_pkg.sv,$(patsubst %,$(R13_DIR)/%,$(sort $(wildcard rtl/*.sv))))
R13_PATCHES = eco/rtl.patch eco/tb.patch eco/rtl-1.2.patch eco/tb-1.2.patch eco/rtl-1.3.patch $(wildcard eco/tb-1.3.patch) $(wildcard eco/tb-1.3b.patch)
# cases of the patched case generator that differ from those of tests/cases
R13_CASES = edge_weights edge_stripes $(if $(wildcard eco/tb-1.3b.patch),registers)
R13_SETTINGS = flow/settings/compact flow/settings/spares
R13_CONFIG = signoff/scu_r13.toml

.PHONY: r13-sources r13-synth r13-build r13-checks r13-sram-paths r13-reach r13-long

$(R13_DIR)/sources.sum: $(R13_PATCHES) $(sort $(wildcard rtl/*.sv)) $(shell find tb tests/cases -type f 2>/dev/null | sort) $(sort $(wildcard model/*.py)) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "cases $(R13_CASES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_DIR)/rtl/scu_regs.sv: $(R13_DIR)/sources.sum
	@rm -rf $(R13_DIR)/rtl $(R13_DIR)/tb $(R13_DIR)/tests $(R13_DIR)/model
	@mkdir -p $(R13_DIR)/tests $(R13_DIR)/model
	@cp -r rtl tb $(R13_DIR)/
	@cp -r tests/cases $(R13_DIR)/tests/
	@cp model/*.py $(R13_DIR)/model/
	@for patch in $(R13_PATCHES); do patch -s -d $(R13_DIR) -p1 < $$patch || exit 1; done
	@python3 $(R13_DIR)/tests/cases/gen_cases.py --only $(R13_CASES) > /dev/null
	@touch $@
	@echo "r13: patched copies in $(R13_DIR)"

r13-sources: $(R13_DIR)/rtl/scu_regs.sv

# the patched rtl synthesized with the settings of release 1.0
r13-synth: $(R13_DIR)/synth/scu.v

ifneq ($(SYNTH_DIR),$(R13_DIR)/synth)
$(R13_DIR)/synth/scu.v: $(R13_DIR)/rtl/scu_regs.sv FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(R13_DIR)/synth RTL_FILES="$(R13_RTL_FILES)"
endif

R13_VARS = FLOW_DIR=$(R13_FLOW_DIR) FLOW_SETTINGS="$(R13_SETTINGS)" FLOW_NETLIST=$(R13_DIR)/synth/scu.v \
  FLOW_SDC=$(R13_DIR)/synth/scu.sdc LAYOUT_IMAGE=doc/layout-1.3.png VIEWS_COMMIT_DIR=views-1.3

# a flow target of release 1.3, for example r13-place or r13-gds
r13-%: $(R13_DIR)/synth/scu.v FORCE
	@$(MAKE) --no-print-directory $* $(R13_VARS) -o $(R13_DIR)/synth/scu.v

r13-build: r13-final r13-gds r13-layout-image r13-views

# the own checks on the final layout, with the patched rtl, the clock and
# cell-mix targets on sign-off's extraction of it, and the floorplan check
# once more with the keep-out of release 1.0; the layout is never made
# again from here
r13-checks:
	@status=0; \
	$(MAKE) -k checks -o $(R13_FLOW_DIR)/final.odb $(R13_VARS) CHECKS_DIR=$(BUILD)/checks-r13 \
	  CHECK_DEF=$(R13_FLOW_DIR)/final.def SCAN_NETLIST=$(R13_FLOW_DIR)/final.v SCAN_CHAINS=$(R13_FLOW_DIR)/scan_chains.txt \
	  XPROP_RTL="$(R13_RTL_FILES)" XPROP_NETLIST=$(R13_FLOW_DIR)/final.v TARGETS_REPORTS=$(R13_FLOW_DIR)/reports \
	  SIGNOFF_SPEF=$(BUILD)/signoff/scu-r13/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan-negative -o $(R13_FLOW_DIR)/final.odb $(R13_VARS) \
	  CHECK_DEF=$(R13_FLOW_DIR)/final.def || status=1; \
	exit $$status

r13-sram-paths:
	@$(MAKE) --no-print-directory sram-paths $(R13_VARS) SRAM_PATHS_DIR=$(BUILD)/sram-paths-r13 \
	  SRAM_PATHS_SPEF=$(BUILD)/signoff/scu-r13/parasitics/SS.spef

r13-reach:
	@$(MAKE) --no-print-directory spares-reach REACH_DEF=$(R13_FLOW_DIR)/final.def

r13-long: r13-sources
	@$(MAKE) --no-print-directory long LONG_DIR=$(BUILD)/long-r13 LONG_RTL="$(R13_RTL_FILES)" LONG_CASES=$(R13_DIR)/tests/cases \
	  LONG_BENCH="$(addprefix $(R13_DIR)/,$(LONG_BENCH))"
