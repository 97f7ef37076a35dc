# Placed timing report on planted faults: SRAM leads that leave one SRAM out, and a database that is missing. Each
# must stop with its own FAIL line and leave no report.

PLACED_CASES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(filter %/flow/Makefile flow/Makefile,$(MAKEFILE_LIST)),)
include $(PLACED_CASES_DIR)/../../flow/Makefile
endif
PLACED_BASE ?= $(RESULTS_DIR)/3_place.odb
PLACED_FAULT_DIR ?= $(BUILD_DIR)/placed_timing_faults

# The SRAM leads without the last SRAM
PLACED_LEADS_SHORT = $(wordlist 1,14,$(PLACED_SRAM_LEADS))

.PHONY: placed-timing-bad
placed-timing-bad: $(PLACED_BASE)
	@mkdir -p $(PLACED_FAULT_DIR)
	@set -e; for fault in sram_left_out missing_database; do \
	  odb=$(PLACED_BASE); leads="$(PLACED_SRAM_LEADS)"; message=""; \
	  if [ $$fault = sram_left_out ]; then leads="$(PLACED_LEADS_SHORT)"; message="no lead given for the SRAM"; fi; \
	  if [ $$fault = missing_database ]; then odb=$(PLACED_FAULT_DIR)/missing.odb; message="no database"; fi; \
	  report=$(PLACED_FAULT_DIR)/$$fault.rpt; rm -f $$report; \
	  PLACED_ODB=$$odb PLACED_REPORT=$$report PLACED_PATHS=$(PLACED_FAULT_DIR)/$$fault.json FUNC_SDC=$(FUNC_SDC) \
	    PLACED_LEAD_DIRECT_PS=$(PLACED_LEAD_DIRECT_PS) PLACED_LEAD_LEAF_PS=$(PLACED_LEAD_LEAF_PS) \
	    PLACED_SRAM_LEADS="$$leads" openroad -exit -no_init -threads 4 $(FLOW_DIR)/placed_timing.tcl \
	    > $(PLACED_FAULT_DIR)/$$fault.log 2>&1 && { echo "placed timing fault $$fault: the report was written"; exit 1; }; \
	  grep -q "^placed_timing: FAIL: $$message" $(PLACED_FAULT_DIR)/$$fault.log \
	    || { echo "placed timing fault $$fault: no FAIL line for $$message"; exit 1; }; \
	  [ ! -f $$report ] || { echo "placed timing fault $$fault: a report was left"; exit 1; }; \
	  echo "placed timing fault $$fault: $$(grep "^placed_timing: FAIL: $$message" $(PLACED_FAULT_DIR)/$$fault.log | head -1)"; \
	done
