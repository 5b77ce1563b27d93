.PHONY: ir-place

# static ir drop of a saved stage at the slow corner
$(FLOW_DIR)/reports/%.ir.rpt: $(FLOW_DIR)/%.odb flow/ir.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	@rm -f $@
	@$(FLOW_ENV) IR_STAGE=$* /usr/bin/time -f "ir $*: %e s, %M kB" -o $(FLOW_DIR)/reports/$*.ir.time \
	  $(PNR) -log $(FLOW_DIR)/reports/$*.ir.log flow/ir.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/reports/$*.ir.log; rm -f $@; exit 1; }
	@cat $(FLOW_DIR)/reports/$*.ir.time
	@cat $@

.PRECIOUS: $(FLOW_DIR)/reports/%.ir.rpt

# the power grid judged on the placed design, before the clock tree
ir-place: $(FLOW_DIR)/reports/place.ir.rpt

# distance from the SRAM pins to the standard cells on their nets, on the
# final layout as built (never made again from here)
.PHONY: macro-access
macro-access:
	@test -f $(FLOW_DIR)/final.odb || { echo "macro-access: no $(FLOW_DIR)/final.odb"; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports
	@rm -f $(FLOW_DIR)/reports/macro_access.rpt
	@$(FLOW_ENV) ACCESS_REPORT=$(FLOW_DIR)/reports/macro_access.rpt \
	  $(PNR) -log $(FLOW_DIR)/reports/macro_access.log flow/macro_access.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/reports/macro_access.log; exit 1; }
	@cat $(FLOW_DIR)/reports/macro_access.rpt
