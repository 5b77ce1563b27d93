# reach of the spare-cell islands of the release 1.2 base
REACH_DEF ?= build/spares/flow/final.def
REACH_LIMIT ?= 20.0
REACH_DIR ?= build/spares/reach
REACH_RUN = openroad -no_init -no_splash -exit scripts/spares_reach.tcl

.PHONY: spares-reach spares-reach-negative

spares-reach:
	@REACH_DEF=$(REACH_DEF) REACH_LIMIT=$(REACH_LIMIT) $(REACH_RUN) 2>&1 | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

# the same check on a copy without the islands of the narrowest macro
# channel that holds any, which must fail on reach inside that channel
spares-reach-negative:
	@rm -rf $(REACH_DIR)/negative && mkdir -p $(REACH_DIR)/negative
	@REACH_DEF=$(REACH_DEF) REACH_CUT=$(REACH_DIR)/negative/$(notdir $(REACH_DEF)) $(REACH_RUN) \
	  > $(REACH_DIR)/negative/cut.log 2>&1 || { grep "^spares-reach\|^Error" $(REACH_DIR)/negative/cut.log; \
	  echo "spares-reach-negative: FAIL, no copy without a channel's islands"; exit 1; }
	@grep "^negative" $(REACH_DIR)/negative/cut.log | grep -v "channel box"
	@if REACH_DEF=$(REACH_DIR)/negative/$(notdir $(REACH_DEF)) REACH_LIMIT=$(REACH_LIMIT) \
	  REACH_FOCUS="$$(sed -n 's/^negative: channel box //p' $(REACH_DIR)/negative/cut.log)" $(REACH_RUN) \
	  > $(REACH_DIR)/negative/reach.log 2>&1; then \
	  echo "spares-reach-negative: FAIL, spares-reach passed without the islands of that channel"; exit 1; fi
	@grep "FAIL  worst\|^focus\|^spares-reach" $(REACH_DIR)/negative/reach.log
	@grep -q "^spares-reach: FAIL reach" $(REACH_DIR)/negative/reach.log && grep -q "^focus .*, FAIL$$" $(REACH_DIR)/negative/reach.log || { \
	  echo "spares-reach-negative: FAIL, spares-reach failed on the copy, but not on reach in that channel"; exit 1; }
	@echo "spares-reach-negative: pass, spares-reach fails on reach in the channel whose islands were removed"
