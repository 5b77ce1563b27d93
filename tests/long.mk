# long regression: the testbench's full-height runs, outside CI and the sign-off bench
-include tools/sim.mk

LONG_DIR ?= build/long
LONG_CASES ?= tests/cases
LONG_RTL ?= rtl/scu_pkg.sv $(filter-out rtl/scu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LONG_BENCH = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tb/scu_tb.sv
LONG_SIMULATOR = $(if $(simulate_rtl),yes,)
LONG_TIMEOUT ?= 3600

# runs and their plusargs
LONG_RUNS = long_workload long_label_wait long_stall long_framing
long_workload_ARGS = +test=long_workload
long_label_wait_ARGS = +test=long_label_wait +seed=21
long_stall_ARGS = +test=long_stall +seed=22
long_framing_ARGS = +test=long_framing +seed=23

.PHONY: long
FORCE:

# one run at a time, since each takes the simulator's threads
.NOTPARALLEL: long

# Each run is recorded as PASS or FAIL with its wall time. The target fails after
# the last run if any run failed.
long: $(foreach run,$(LONG_RUNS),$(LONG_DIR)/$(run)/result.txt)
	@printf '%-16s %-6s %7s  %s\n' run result wall_s figures > $(LONG_DIR)/summary.txt
	@cat $^ >> $(LONG_DIR)/summary.txt
	@cat $(LONG_DIR)/summary.txt
	@if tail -n +2 $(LONG_DIR)/summary.txt | grep -qv '^[^ ]* *PASS '; then echo "long: FAIL"; exit 1; fi
	@echo "long: PASS"

# A run passes only on a simulator exit status of 0 with BENCH PASS as the last line.
# A run still going after LONG_TIMEOUT seconds is stopped and fails.
$(LONG_DIR)/%/result.txt: FORCE
	@rm -rf $(LONG_DIR)/$*
	@mkdir -p $(LONG_DIR)/$*
	@printf '%s\n' $(LONG_RTL) $(LONG_BENCH) +cases=$(LONG_CASES) $($*_ARGS) > $(LONG_DIR)/$*/files.f
	@echo "long: $* in $(LONG_DIR)/$*"
	@if [ -z "$(LONG_SIMULATOR)" ]; then \
	  printf '%-16s %-6s %7s  %s\n' $* FAIL - "no simulator, tools/sim.mk defines none" > $@; exit 0; fi; \
	  /usr/bin/time -f %e -o $(LONG_DIR)/$*/wall.txt timeout $(LONG_TIMEOUT) \
	    $(call simulate_rtl,scu_tb,$(LONG_DIR)/$*/files.f,$(LONG_DIR)/$*/sim.log); \
	  status=$$?; \
	  last=$$(grep -v '^[[:space:]]*$$' $(LONG_DIR)/$*/sim.log | tail -1); \
	  wall=$$(tail -1 $(LONG_DIR)/$*/wall.txt); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(LONG_DIR)/$*/sim.log; then \
	    result=PASS; notes=$$(grep -h '^FIGURE ' $(LONG_DIR)/$*/sim.log | cut -d' ' -f2- | paste -sd' ' -); \
	  else \
	    result=FAIL; notes="exit $$status: $$(grep -h 'BENCH FAIL' $(LONG_DIR)/$*/sim.log | head -1)"; \
	  fi; \
	  printf '%-16s %-6s %7s  %s\n' $* $$result "$$wall" "$$notes" > $@
