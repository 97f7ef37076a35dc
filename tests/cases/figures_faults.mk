# Figures report on planted faults: a block whose core_clk port is on no net, and a SPEF that is missing. Each must
# stop with its own FAIL line and leave no report.

FIGURES_CASES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(filter %/flow/Makefile flow/Makefile,$(MAKEFILE_LIST)),)
include $(FIGURES_CASES_DIR)/../../flow/Makefile
endif
FIGURES_BASE ?= $(RESULTS_DIR)/4_cts.odb
FIGURES_FAULT_DIR ?= $(BUILD_DIR)/figures_faults
FIGURES_RUN = openroad -exit -no_init -threads 4 $(FLOW_DIR)/figures.tcl

# case, its parasitics and the FAIL line that it must give
FIGURES_FAULTS = no_clock:placement:"no clock net at the port core_clk" missing_spef:spef:"no SPEF"

.PHONY: figures-bad
figures-bad: $(FIGURES_BASE)
	@mkdir -p $(FIGURES_FAULT_DIR)
	@FAULT_BASE=$(FIGURES_BASE) FAULT_ODB=$(FIGURES_FAULT_DIR)/no_clock.odb openroad -exit -no_init \
	  $(FIGURES_CASES_DIR)/figures_no_clock.tcl > $(FIGURES_FAULT_DIR)/no_clock.plant.log 2>&1 \
	  || { echo "figures fault no_clock: could not be planted"; exit 1; }
	@set -e; for entry in $(FIGURES_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; parasitics=$${rest%%:*}; message=$${rest#*:}; \
	  odb=$(FIGURES_BASE); [ $$fault = no_clock ] && odb=$(FIGURES_FAULT_DIR)/no_clock.odb; \
	  report=$(FIGURES_FAULT_DIR)/$$fault.rpt; \
	  echo stale > $$report; \
	  FIGURES_ODB=$$odb FIGURES_PARASITICS=$$parasitics FIGURES_SPEF=$(FIGURES_FAULT_DIR)/missing.spef \
	    FIGURES_REPORT=$$report $(FIGURES_RUN) > $(FIGURES_FAULT_DIR)/$$fault.log 2>&1 \
	    && { echo "figures fault $$fault: the report was written"; exit 1; }; \
	  grep -q "^figures: FAIL: $$message" $(FIGURES_FAULT_DIR)/$$fault.log \
	    || { echo "figures fault $$fault: no FAIL line for $$message"; exit 1; }; \
	  [ ! -f $$report ] || { echo "figures fault $$fault: a report was left"; exit 1; }; \
	  echo "figures fault $$fault: $$(grep "^figures: FAIL: $$message" $(FIGURES_FAULT_DIR)/$$fault.log | head -1)"; \
	done
