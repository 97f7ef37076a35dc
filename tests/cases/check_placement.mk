# Placement check on planted faults: every case must fail the check that the
# unchanged database passes

CASES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CASES_ROOT := $(abspath $(CASES_DIR)/../..)
PLACED_ODB ?= $(if $(RESULTS_DIR),$(RESULTS_DIR),$(CASES_ROOT)/build/flow/results)/3_3_place_gp.odb
FAULT_DIR ?= $(CASES_ROOT)/build/scan/faults
CHECK_PLACEMENT = openroad -exit -no_init $(CASES_ROOT)/flow/check_placement.tcl

# case and the check that it must fail
PLACEMENT_FAULTS = macro_mx:macros pin_north:pin_sides chain_cut:scan_chains layer_m8:routing_layers \
  spare_missing:spares enable_deep:egress_enables

.PHONY: check-placement-bad
check-placement-bad: $(PLACED_ODB)
	@mkdir -p $(FAULT_DIR)
	@CHECK_ODB=$(PLACED_ODB) $(CHECK_PLACEMENT) > $(FAULT_DIR)/unchanged.log 2>&1 || true
	@grep -q "^check_placement: [0-9]* checks" $(FAULT_DIR)/unchanged.log \
	  || { echo "placement faults: the check did not run on $(PLACED_ODB)"; exit 1; }
	@set -e; for entry in $(PLACEMENT_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry##*:}; \
	  if grep -q "^check_placement: FAIL $$check:" $(FAULT_DIR)/unchanged.log; then \
	    echo "placement fault $$fault: no test, the unchanged database already fails $$check"; exit 1; fi; \
	  if [ $$fault = layer_m8 ]; then \
	    CHECK_ODB=$(PLACED_ODB) MAX_ROUTING_LAYER=M8 $(CHECK_PLACEMENT) > $(FAULT_DIR)/$$fault.log 2>&1 \
	      && { echo "placement fault $$fault: the check passed"; exit 1; }; \
	  else \
	    PLACED_ODB=$(PLACED_ODB) FAULT_ODB=$(FAULT_DIR)/$$fault.odb \
	      openroad -exit -no_init $(CASES_DIR)/placement_$$fault.tcl > $(FAULT_DIR)/$$fault.plant.log 2>&1 \
	      || { echo "placement fault $$fault: could not be planted"; exit 1; }; \
	    CHECK_ODB=$(FAULT_DIR)/$$fault.odb $(CHECK_PLACEMENT) > $(FAULT_DIR)/$$fault.log 2>&1 \
	      && { echo "placement fault $$fault: the check passed"; exit 1; }; \
	  fi; \
	  grep -q "^check_placement: FAIL $$check:" $(FAULT_DIR)/$$fault.log \
	    || { echo "placement fault $$fault: no FAIL line for $$check"; exit 1; }; \
	  echo "placement fault $$fault: $$(grep "^check_placement: FAIL $$check:" $(FAULT_DIR)/$$fault.log)"; \
	done
