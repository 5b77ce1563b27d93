# the project's own checks, beside sign-off
-include tools/sim.mk

CHECKS_DIR ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_RTL = rtl/scu_pkg.sv $(filter-out rtl/scu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: check-scan check-xprop check-xprop-rtl check-xprop-netlist check-targets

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

# no unknown control output after reset, on the rtl and on the routed netlist
XPROP_RTL ?= $(CHECK_RTL)
XPROP_NETLIST ?= build/flow/final.v
XPROP_DIR = $(CHECKS_DIR)/xprop

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	@rm -rf $(XPROP_DIR)/rtl
	@mkdir -p $(XPROP_DIR)/rtl
	@$(if $(simulate_rtl),,$(call no_simulator,$@))
	@printf '%s\n' $(XPROP_RTL) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv \
	  tb/models/fakeram7_2048x39.sv tests/xprop_tb.sv > $(XPROP_DIR)/rtl/files.f
	@$(call simulate_rtl,xprop_tb,$(XPROP_DIR)/rtl/files.f,$(XPROP_DIR)/rtl/sim.log); \
	  tclsh scripts/sim_verdict.tcl $@ $$? $(XPROP_DIR)/rtl/sim.log xprop

check-xprop-netlist:
	@rm -rf $(XPROP_DIR)/netlist
	@mkdir -p $(XPROP_DIR)/netlist
	@$(if $(simulate_netlist),,$(call no_simulator,$@))
	@tclsh scripts/cell_shells.tcl $@ $(XPROP_NETLIST) $(XPROP_DIR)/netlist/cell_flavours.v $(KIT_MODELS)
	@printf '%s\n' $(KIT_MODELS) $(XPROP_DIR)/netlist/cell_flavours.v tb/models/fakeram_256x128.sv \
	  tb/models/fakeram7_2048x39.sv $(XPROP_NETLIST) tests/xprop_tb.sv > $(XPROP_DIR)/netlist/files.f
	@$(call simulate_netlist,xprop_tb,$(XPROP_DIR)/netlist/files.f,$(XPROP_DIR)/netlist/sim.log); \
	  tclsh scripts/sim_verdict.tcl $@ $$? $(XPROP_DIR)/netlist/sim.log xprop

# clock trees, threshold mix and hold buffers of the final layout at both
# corners, timed on sign-off's extraction of it
TARGETS_REPORTS ?= build/flow/reports
TARGETS_STAGE ?= final-signoff
TARGET_SKEW_PS = 80
TARGET_INSERTION_PS = 350
TARGET_SLVT_PCT = 35
TARGET_HOLD_AREA_PCT = 10

check-targets: $(if $(filter final-signoff,$(TARGETS_STAGE)),$(TARGETS_REPORTS)/final-signoff.summary.rpt)
	@tclsh scripts/check_targets.tcl $(TARGETS_REPORTS)/$(TARGETS_STAGE).slow.summary.rpt \
	  $(TARGETS_REPORTS)/$(TARGETS_STAGE).fast.summary.rpt \
	  $(TARGET_SKEW_PS) $(TARGET_INSERTION_PS) $(TARGET_SLVT_PCT) $(TARGET_HOLD_AREA_PCT)
