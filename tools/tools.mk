SEAM_POSITIONS ?= 32
RTL_FILES ?= rtl/scu_pkg.sv $(filter-out rtl/scu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/scu_func.sdc

# slow corner libraries as the synthesis script reads them
SLOW_LIBS := $(foreach flavour,RVT LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib

.PHONY: synth equivalence
FORCE:

# synthesis
synth: $(SYNTH_DIR)/scu.v $(SYNTH_DIR)/scu.sdc

# synthesis runs again only when the content of its inputs changes
$(SYNTH_DIR)/inputs.sum: tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "SEAM_POSITIONS=$(SEAM_POSITIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/scu.v: $(SYNTH_DIR)/inputs.sum
	@mkdir -p $(SYNTH_DIR)
	/usr/bin/time -v -o $(SYNTH_DIR)/time.txt \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(SEAM_POSITIONS) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

$(SYNTH_DIR)/scu.sdc: $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	cp $< $@

# equivalence of a netlist with the rtl
# EQ_NETLIST names the netlist. EQ_JOB=scan holds scan_en at 0 and leaves the
# scan outputs out, for netlists with stitched chains.
EQ_NETLIST ?= $(SYNTH_DIR)/scu.v
EQ_JOB ?= synth
EQ_DIR ?= build/eqcheck/$(EQ_JOB)

equivalence: $(EQ_NETLIST)
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "reference and job in $(EQ_DIR)"
	@gatesyn ref --top scu -G SEAM_POSITIONS=$(SEAM_POSITIONS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(if $(filter scan,$(EQ_JOB)),--remove-port scan_out) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
ifeq ($(EQ_JOB),scan)
	perl -0p tools/eqcheck/remove_scan_out.pl $(EQ_NETLIST) > $(EQ_DIR)/in/scu.v
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/scu.v
endif
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@sed -e "s|@LIB_LIST@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" tools/eqcheck/$(EQ_JOB).yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && /usr/bin/time -v -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
