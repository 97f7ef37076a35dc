# mts from the project root: flow, placement check and early sign-off

include flow/Makefile
include tests/cases/check_placement.mk

.PHONY: check-placement early image cts route signoff

check-placement: $(RESULTS_DIR)/3_3_place_gp.odb
	CHECK_ODB=$< openroad -exit -no_init flow/check_placement.tcl > $(LOG_DIR)/check_placement.log 2>&1; \
	  status=$$?; grep "^check_placement:" $(LOG_DIR)/check_placement.log; exit $$status

early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/mts.toml --early $< --out $(BUILD_DIR)/signoff_early -j $(NUM_CORES) \
	  > $(LOG_DIR)/signoff_early.log 2>&1; status=$$?; tail -12 $(LOG_DIR)/signoff_early.log; exit $$status

image: $(BUILD_DIR)/place.png
$(BUILD_DIR)/place.png: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/image.tcl
	IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/image.tcl > $(LOG_DIR)/image.log 2>&1

# Later stages
cts route signoff:
	@echo "$@: not in the flow yet"; exit 1
