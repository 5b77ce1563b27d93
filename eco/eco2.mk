# release 1.2: writes to the read-only registers end in ERROR and the ID
# reads 0x04200102, as a metal-only change on the spare-cell base. The 1.2
# patches are applied after those of release 1.1 to copies of rtl/ and tb/
# under ECO2_DIR; rtl/, tb/ and the 1.1 patches stay as they are.
ECO2_DIR ?= build/eco2
ECO2_RTL_FILES = $(ECO2_DIR)/rtl/scu_pkg.sv $(filter-out $(ECO2_DIR)/rtl/scu_pkg.sv,$(patsubst %,$(ECO2_DIR)/%,$(sort $(wildcard rtl/*.sv))))
ECO2_PATCHES = eco/rtl.patch eco/tb.patch eco/rtl-1.2.patch $(wildcard eco/tb-1.2.patch)
# cases of the patched case generator that differ from those of tests/cases
ECO2_CASES = edge_weights $(if $(wildcard eco/tb-1.2.patch),edge_stripes)

.PHONY: eco2-sources eco2-synth

$(ECO2_DIR)/sources.sum: $(ECO2_PATCHES) $(sort $(wildcard rtl/*.sv)) $(shell find tb tests/cases -type f 2>/dev/null | sort) $(sort $(wildcard model/*.py)) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "cases $(ECO2_CASES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/rtl/scu_regs.sv: $(ECO2_DIR)/sources.sum
	@rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/tests $(ECO2_DIR)/model
	@mkdir -p $(ECO2_DIR)/tests $(ECO2_DIR)/model
	@cp -r rtl tb $(ECO2_DIR)/
	@cp -r tests/cases $(ECO2_DIR)/tests/
	@cp model/*.py $(ECO2_DIR)/model/
	@for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_DIR) -p1 < $$patch || exit 1; done
	@python3 $(ECO2_DIR)/tests/cases/gen_cases.py --only $(ECO2_CASES) > /dev/null
	@touch $@
	@echo "eco2: patched copies in $(ECO2_DIR)"

eco2-sources: $(ECO2_DIR)/rtl/scu_regs.sv

# the patched rtl synthesized with the settings of release 1.0
eco2-synth: $(ECO2_DIR)/synth/scu.v

ifneq ($(SYNTH_DIR),$(ECO2_DIR)/synth)
$(ECO2_DIR)/synth/scu.v: $(ECO2_DIR)/rtl/scu_regs.sv FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth RTL_FILES="$(ECO2_RTL_FILES)"
endif

-include eco/eco2_layout.mk
-include eco/eco2_patch.mk
