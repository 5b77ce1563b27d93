SRAM_PATHS_DIR ?= build/sram-paths
SRAM_PATHS_SPEF ?= build/signoff/scu/parasitics/SS.spef

.PHONY: sram-paths

# worst paths into and out of the SRAMs of each role, on the final layout and
# sign-off's parasitics of it, one corner a session
# The layout is not rebuilt here, because the parasitics must come from
# sign-off's extraction of the same layout.
sram-paths: private FLOW_THREADS = 4
sram-paths:
	@mkdir -p $(SRAM_PATHS_DIR)
	@rm -f $(SRAM_PATHS_DIR)/sram_paths*.rst
	@for corner in slow fast; do \
	  $(FLOW_ENV) REPORT_CORNER=$$corner SRAM_PATHS_SPEF=$(SRAM_PATHS_SPEF) SRAM_PATHS_DIR=$(SRAM_PATHS_DIR) \
	    /usr/bin/time -f "sram paths $$corner: %e s, %M kB" -o $(SRAM_PATHS_DIR)/$$corner.time \
	    $(PNR) -log $(SRAM_PATHS_DIR)/$$corner.log flow/sram_paths.tcl > /dev/null 2>&1 \
	    || { tail -3 $(SRAM_PATHS_DIR)/$$corner.log; exit 1; }; \
	  cat $(SRAM_PATHS_DIR)/$$corner.time; \
	done
	@{ sed '$$d' $(SRAM_PATHS_DIR)/sram_paths.slow.rst; sed '1,3d' $(SRAM_PATHS_DIR)/sram_paths.fast.rst; } \
	  > $(SRAM_PATHS_DIR)/sram_paths.rst
	@cat $(SRAM_PATHS_DIR)/sram_paths.rst
