# the project's own checks, beside sign-off
-include tools/sim.mk

CHECKS_DIR ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

.PHONY: check-scan check-targets

no_simulator = echo "$(1): FAIL no simulator, tools/sim.mk defines none"; exit 1

# scan shift through every chain of the routed netlist
SCAN_NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_CHAIN_COUNT ?= 16
SCAN_DIR = $(CHECKS_DIR)/scan

check-scan:
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@$(if $(simulate_netlist),,$(call no_simulator,$@))
	@tclsh scripts/scan_setup.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh $(SCAN_CHAIN_COUNT)
	@tclsh scripts/cell_shells.tcl $@ $(SCAN_NETLIST) $(SCAN_DIR)/cell_flavours.v $(KIT_MODELS)
	@printf '%s\n' +incdir+$(SCAN_DIR) $(KIT_MODELS) $(SCAN_DIR)/cell_flavours.v \
	  tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	  > $(SCAN_DIR)/files.f
	@$(call simulate_netlist,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log); \
	  tclsh scripts/sim_verdict.tcl $@ $$? $(SCAN_DIR)/sim.log "scan shift"

# clock tree, threshold mix and hold buffers of a routed stage at both corners
TARGETS_REPORTS ?= build/flow/reports
TARGETS_STAGE ?= final
TARGET_SKEW_PS = 80
TARGET_INSERTION_PS = 350
TARGET_SLVT_PCT = 35
TARGET_HOLD_AREA_PCT = 10

check-targets:
	@tclsh scripts/check_targets.tcl $(TARGETS_REPORTS)/$(TARGETS_STAGE).slow.summary.rpt \
	  $(TARGETS_REPORTS)/$(TARGETS_STAGE).fast.summary.rpt \
	  $(TARGET_SKEW_PS) $(TARGET_INSERTION_PS) $(TARGET_SLVT_PCT) $(TARGET_HOLD_AREA_PCT)
