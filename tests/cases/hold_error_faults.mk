# Hold error measurement on planted faults: a missing SPEF, a missing database, constraints that time no hold
# endpoint, and slack files that are empty, unparsed or share no endpoint. Each must stop with its own FAIL line and
# leave no report.
# make -f tests/cases/hold_error_faults.mk hold-error-bad BUILD_DIR=<build folder whose results hold 5_1_grt.odb>

HOLD_CASES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(filter %/flow/Makefile flow/Makefile,$(MAKEFILE_LIST)),)
include $(HOLD_CASES_DIR)/../../flow/Makefile
endif
HOLD_FAULT_DIR ?= $(BUILD_DIR)/hold_error_faults
HOLD_RUN = openroad -exit -no_init -threads 4 $(FLOW_DIR)/hold_error.tcl
HOLD_COMPARE = python3 $(FLOW_DIR)/hold_error.py

# Expects a FAIL line ($(1)) from a command ($(2)) whose output goes to $(HOLD_FAULT_DIR)/$(3).log, and no file $(4)
define hold_fault
	@echo stale > $(4)
	@$(2) > $(HOLD_FAULT_DIR)/$(3).log 2>&1 && { echo "hold error fault $(3): no failure"; exit 1; } || true
	@grep -q "^hold_error: FAIL: $(1)" $(HOLD_FAULT_DIR)/$(3).log \
	  || { echo "hold error fault $(3): no FAIL line for $(1)"; tail -5 $(HOLD_FAULT_DIR)/$(3).log; exit 1; }
	@[ ! -f $(4) ] || { echo "hold error fault $(3): $(4) was left"; exit 1; }
	@echo "hold error fault $(3): $$(grep "^hold_error: FAIL: $(1)" $(HOLD_FAULT_DIR)/$(3).log | head -1)"
endef

.PHONY: hold-error-bad
hold-error-bad: $(RESULTS_DIR)/5_1_grt.odb
	@rm -rf $(HOLD_FAULT_DIR)
	@mkdir -p $(HOLD_FAULT_DIR)/no_spef/results $(HOLD_FAULT_DIR)/no_odb/results
	@ln -s $(RESULTS_DIR)/5_1_grt.odb $(HOLD_FAULT_DIR)/no_spef/results/5_1_grt.odb
	@ln -s $(RESULTS_DIR)/5_1_grt.odb $(HOLD_FAULT_DIR)/no_spef/results/6_final.odb
	$(call hold_fault,no SPEF,env RESULTS_DIR=$(HOLD_FAULT_DIR)/no_spef/results REPORTS_DIR=$(HOLD_FAULT_DIR) \
	  LOG_DIR=$(HOLD_FAULT_DIR) $(HOLD_RUN),no_spef,$(HOLD_FAULT_DIR)/hold_error_estimate.txt)
	$(call hold_fault,no database,env RESULTS_DIR=$(HOLD_FAULT_DIR)/no_odb/results REPORTS_DIR=$(HOLD_FAULT_DIR) \
	  LOG_DIR=$(HOLD_FAULT_DIR) $(HOLD_RUN),no_odb,$(HOLD_FAULT_DIR)/hold_error_estimate.txt)
	$(call hold_fault,no hold endpoint,env FLOW_SDC=$(HOLD_CASES_DIR)/hold_error_no_hold.sdc \
	  HOLD_ERROR_ODB=$(RESULTS_DIR)/5_1_grt.odb HOLD_ERROR_SPEF= HOLD_ERROR_SLACKS=$(HOLD_FAULT_DIR)/no_hold.txt \
	  $(HOLD_RUN),no_hold,$(HOLD_FAULT_DIR)/no_hold.txt)
	@printf '# endpoint class slack_ps\na/D register_D 12.000\nb/SI register_SI 20.000\n' > $(HOLD_FAULT_DIR)/good.txt
	@printf '# endpoint class slack_ps\n' > $(HOLD_FAULT_DIR)/empty.txt
	@printf '# endpoint class slack_ps\na/D register_D 12.000\nb/SI register_SI\n' > $(HOLD_FAULT_DIR)/unparsed.txt
	@printf '# endpoint class slack_ps\nc/D register_D 12.000\n' > $(HOLD_FAULT_DIR)/disjoint.txt
	$(call hold_fault,no endpoint in,$(HOLD_COMPARE) $(HOLD_FAULT_DIR)/good.txt $(HOLD_FAULT_DIR)/empty.txt \
	  $(HOLD_FAULT_DIR)/empty.rpt,empty,$(HOLD_FAULT_DIR)/empty.rpt)
	$(call hold_fault,.*not an endpoint,$(HOLD_COMPARE) $(HOLD_FAULT_DIR)/unparsed.txt $(HOLD_FAULT_DIR)/good.txt \
	  $(HOLD_FAULT_DIR)/unparsed.rpt,unparsed,$(HOLD_FAULT_DIR)/unparsed.rpt)
	$(call hold_fault,no endpoint is in both,$(HOLD_COMPARE) $(HOLD_FAULT_DIR)/good.txt $(HOLD_FAULT_DIR)/disjoint.txt \
	  $(HOLD_FAULT_DIR)/disjoint.rpt,disjoint,$(HOLD_FAULT_DIR)/disjoint.rpt)
	$(HOLD_COMPARE) $(HOLD_FAULT_DIR)/good.txt $(HOLD_FAULT_DIR)/good.txt $(HOLD_FAULT_DIR)/good.rpt > /dev/null
	@grep -q "^  worst error: +0.00 ps" $(HOLD_FAULT_DIR)/good.rpt \
	  || { echo "hold error fault: the comparer reads an error on two equal files"; exit 1; }
	@echo "hold error faults: PASS"
