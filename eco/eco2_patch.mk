# the metal-only patch of release 1.2: the changed endpoints put right with
# spare cells of the base alone, bound nearest first, and proved equal to
# the resynthesized netlist at every endpoint that the patch reaches
SPARES_FLOW_DIR ?= build/spares/flow
ECO2_PATCH_DIR ?= $(ECO2_DIR)/patch

# the base layout comes from its own build, which runs here only when its
# final database is missing
ifneq ($(FLOW_DIR),$(SPARES_FLOW_DIR))
$(SPARES_FLOW_DIR)/final.odb:
	@$(MAKE) --no-print-directory spares-final
endif

$(ECO2_PATCH_DIR)/inputs.sum: eco/spares_patch.py eco/patch.py $(ECO2_DIR)/synth/scu.v $(SPARES_FLOW_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@md5sum eco/spares_patch.py eco/patch.py $(ECO2_DIR)/synth/scu.v $(SPARES_FLOW_DIR)/final.v $(SPARES_FLOW_DIR)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a failed run leaves no patch behind
$(ECO2_PATCH_DIR)/patch.tcl: $(ECO2_PATCH_DIR)/inputs.sum
	@rm -f $@
	PYTHONHASHSEED=0 python3 eco/spares_patch.py --base $(SPARES_FLOW_DIR)/final.v --def $(SPARES_FLOW_DIR)/final.def \
	  --resynthesized $(ECO2_DIR)/synth/scu.v --liberty $(ECO_LIBERTY) --threads 4 --out $(@D) > $(@D)/patch.log 2>&1 \
	  || { cat $(@D)/patch.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/patch.log

.PHONY: eco2-patch eco2-proof-negative
eco2-patch: $(ECO2_PATCH_DIR)/patch.tcl

# the proof must fail on a spare bound to a wrong net: in a copy, the first
# input of the first spare gate in the patched cones is moved to a leaf
# that the gate does not read, and the same proof is run on it
eco2-proof-negative: $(ECO2_PATCH_DIR)/patch.tcl
	@rm -rf $(ECO2_PATCH_DIR)/proof-negative && cp -r $(ECO2_PATCH_DIR)/proof $(ECO2_PATCH_DIR)/proof-negative
	@cd $(ECO2_PATCH_DIR)/proof-negative; \
	  line=$$(grep -n ' // spare_[0-9]*_[a-z0-9]* [A-Z][A-Z0-9]*=' patched.v | head -1); \
	  test -n "$$line" || { echo "eco2: no spare gate in the patched cones"; exit 1; }; \
	  number=$${line%%:*}; set -- $${line##*// }; cell=$$1; pin=$${2%%=*}; right=$${2#*=}; \
	  wrong=$$(sed -n 's/^  input \(l_[0-9]*\);$$/\1/p' patched.v | grep -vxF "$$(echo "$$line" | grep -o 'l_[0-9]*')" | head -1); \
	  test -n "$$wrong" || { echo "eco2: no leaf to bind $$cell/$$pin to"; exit 1; }; \
	  sed -i "$${number}s/\b$$right\b/$$wrong/" patched.v; \
	  right_net=$$(sed -n "s/^$$right //p" patched_names.txt); wrong_net=$$(sed -n "s/^$$wrong //p" patched_names.txt); \
	  if yosys -q -l prove.log prove.ys > /dev/null 2>&1; then \
	    echo "eco2: the proof passed with $$cell/$$pin on $$wrong_net, line $$number of patched.v"; exit 1; \
	  fi; \
	  grep -q "model found: FAIL" prove.log || { echo "eco2: the proof of the wrong binding ended without a model"; exit 1; }; \
	  echo "eco2: the proof fails with a model when $$cell/$$pin reads $$wrong_net in place of $$right_net (line $$number of patched.v), as it must"
