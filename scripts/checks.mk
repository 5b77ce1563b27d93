# the project's own checks, beside sign-off

.PHONY: check-targets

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
