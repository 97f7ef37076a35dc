# Slew error measurement on planted faults: a missing database, a global route database without its route (after the
# tree's session has written its leaves), a routed database without its wires, and leaf files with a leaf missing, an
# unparsed line or two views swapped. Each must stop with its own FAIL line and leave no leaf file or report. Small
# leaf files with a known error must read it exactly.
# make -f tests/cases/slew_error_faults.mk slew-error-bad BUILD_DIR=<build folder with 4_cts.odb and 5_1_grt.odb>

SLEW_CASES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(filter %/flow/Makefile flow/Makefile,$(MAKEFILE_LIST)),)
include $(SLEW_CASES_DIR)/../../flow/Makefile
endif
SLEW_FAULT_DIR ?= $(BUILD_DIR)/slew_error_faults
SLEW_RUN = openroad -exit -no_init -threads 4 $(FLOW_DIR)/slew_error.tcl
SLEW_COMPARE = python3 $(FLOW_DIR)/slew_error.py
SLEW_VIEWS := tree_ss global_route_ss global_route_tt routed_ss routed_tt

# Expects a FAIL line ($(1)) from a command ($(2)) whose output goes to $(SLEW_FAULT_DIR)/$(3).log, and no file $(4)
define slew_fault
	@echo stale > $(4)
	@$(2) > $(SLEW_FAULT_DIR)/$(3).log 2>&1 && { echo "slew error fault $(3): no failure"; exit 1; } || true
	@grep -q "^slew_error: FAIL: $(1)" $(SLEW_FAULT_DIR)/$(3).log \
	  || { echo "slew error fault $(3): no FAIL line for $(1)"; tail -5 $(SLEW_FAULT_DIR)/$(3).log; exit 1; }
	@[ ! -f $(4) ] || { echo "slew error fault $(3): $(4) was left"; exit 1; }
	@echo "slew error fault $(3): $$(grep "^slew_error: FAIL: $(1)" $(SLEW_FAULT_DIR)/$(3).log | head -1)"
endef

# Leaf file of view $(1) with the leaf lines $(2), written to $(3)
define slew_leaves
	@printf '# view $(1)\n# leaf cell pins loads span_um slew_ps pins_over_60 wire_um low_wire_um\n$(2)' > $(3)
endef

# Two leaves, of which the first is over 60 ps at TT as routed and read 8 ps fast by the global route at TT
SLEW_TREE := a BUFx12 26 26 45.00 42.00 0 - -\nb BUFx8 13 13 20.00 30.00 0 - -\n
SLEW_GRT_SS := a BUFx12 26 26 45.00 71.00 9 120.00 80.00\nb BUFx8 13 13 20.00 31.00 0 40.00 20.00\n
SLEW_GRT_TT := a BUFx12 26 26 45.00 62.00 2 120.00 80.00\nb BUFx8 13 13 20.00 25.00 0 40.00 20.00\n
SLEW_ROUTED_SS := a BUFx12 26 26 45.00 76.00 9 100.00 60.00\nb BUFx8 13 13 20.00 30.00 0 35.00 20.00\n
SLEW_ROUTED_TT := a BUFx12 26 26 45.00 70.00 9 100.00 60.00\nb BUFx8 13 13 20.00 24.00 0 35.00 20.00\n
SLEW_MISSING := a BUFx12 26 26 45.00 70.00 9 100.00 60.00\n
SLEW_UNPARSED := a BUFx12 26 26 45.00 70.00 9 100.00 60.00\nb BUFx8 13 13 20.00 24.00 0 - -\n
SLEW_ESTIMATES = $(foreach view,tree_ss global_route_ss global_route_tt,$(SLEW_FAULT_DIR)/$(view).txt)

.PHONY: slew-error-bad
slew-error-bad: $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/5_1_grt.odb
	@rm -rf $(SLEW_FAULT_DIR)
	@mkdir -p $(SLEW_FAULT_DIR)/no_odb/results $(SLEW_FAULT_DIR)/no_route/results
	@ln -s $(RESULTS_DIR)/4_cts.odb $(SLEW_FAULT_DIR)/no_odb/results/4_cts.odb
	@ln -s $(RESULTS_DIR)/5_1_grt.odb $(SLEW_FAULT_DIR)/no_odb/results/5_1_grt.odb
	@ln -s $(RESULTS_DIR)/4_cts.odb $(SLEW_FAULT_DIR)/no_route/results/4_cts.odb
	@ln -s $(RESULTS_DIR)/4_cts.odb $(SLEW_FAULT_DIR)/no_route/results/5_1_grt.odb
	@ln -s $(RESULTS_DIR)/5_1_grt.odb $(SLEW_FAULT_DIR)/no_route/results/6_1_fill.odb
	$(call slew_fault,no database,env RESULTS_DIR=$(SLEW_FAULT_DIR)/no_odb/results REPORTS_DIR=$(SLEW_FAULT_DIR) \
	  LOG_DIR=$(SLEW_FAULT_DIR) $(SLEW_RUN),no_odb,$(SLEW_FAULT_DIR)/slew_error_tree_ss.txt)
	$(call slew_fault,no global route,env RESULTS_DIR=$(SLEW_FAULT_DIR)/no_route/results REPORTS_DIR=$(SLEW_FAULT_DIR) \
	  LOG_DIR=$(SLEW_FAULT_DIR) $(SLEW_RUN),no_global_route,$(SLEW_FAULT_DIR)/slew_error_tree_ss.txt)
	@grep -q "^slew_error: FAIL: the global_route_ss session stopped" $(SLEW_FAULT_DIR)/no_global_route.log \
	  || { echo "slew error fault no_global_route: the sessions went on"; exit 1; }
	$(call slew_fault,no detailed route,env RESULTS_DIR=$(SLEW_FAULT_DIR)/no_route/results REPORTS_DIR=$(SLEW_FAULT_DIR) \
	  SLEW_ERROR_VIEW=routed_tt $(SLEW_RUN),no_detailed_route,$(SLEW_FAULT_DIR)/slew_error_routed_tt.txt)
	$(call slew_leaves,tree_ss,$(SLEW_TREE),$(SLEW_FAULT_DIR)/tree_ss.txt)
	$(call slew_leaves,global_route_ss,$(SLEW_GRT_SS),$(SLEW_FAULT_DIR)/global_route_ss.txt)
	$(call slew_leaves,global_route_tt,$(SLEW_GRT_TT),$(SLEW_FAULT_DIR)/global_route_tt.txt)
	$(call slew_leaves,routed_ss,$(SLEW_ROUTED_SS),$(SLEW_FAULT_DIR)/routed_ss.txt)
	$(call slew_leaves,routed_tt,$(SLEW_ROUTED_TT),$(SLEW_FAULT_DIR)/routed_tt.txt)
	$(call slew_leaves,routed_tt,$(SLEW_MISSING),$(SLEW_FAULT_DIR)/missing.txt)
	$(call slew_leaves,routed_tt,$(SLEW_UNPARSED),$(SLEW_FAULT_DIR)/unparsed.txt)
	$(call slew_fault,routed TT lacks 1 of 2 leaves: b,$(SLEW_COMPARE) $(SLEW_ESTIMATES) \
	  $(SLEW_FAULT_DIR)/routed_ss.txt $(SLEW_FAULT_DIR)/missing.txt \
	  $(SLEW_FAULT_DIR)/missing.rpt,missing_leaf,$(SLEW_FAULT_DIR)/missing.rpt)
	$(call slew_fault,.*not a leaf line,$(SLEW_COMPARE) $(SLEW_ESTIMATES) \
	  $(SLEW_FAULT_DIR)/routed_ss.txt $(SLEW_FAULT_DIR)/unparsed.txt \
	  $(SLEW_FAULT_DIR)/unparsed.rpt,unparsed,$(SLEW_FAULT_DIR)/unparsed.rpt)
	$(call slew_fault,.*holds view routed_tt. expected routed_ss,$(SLEW_COMPARE) $(SLEW_ESTIMATES) \
	  $(SLEW_FAULT_DIR)/routed_tt.txt $(SLEW_FAULT_DIR)/routed_ss.txt \
	  $(SLEW_FAULT_DIR)/swapped.rpt,swapped,$(SLEW_FAULT_DIR)/swapped.rpt)
	$(SLEW_COMPARE) $(foreach view,$(SLEW_VIEWS),$(SLEW_FAULT_DIR)/$(view).txt) $(SLEW_FAULT_DIR)/good.rpt > /dev/null
	@grep -q "^  global route TT to routed TT  *+8.00 " $(SLEW_FAULT_DIR)/good.rpt \
	  || { echo "slew error fault: the comparer misreads an error of +8.00 ps"; exit 1; }
	@grep -q "^leaves over 60 ps at TT as routed: 1$$" $(SLEW_FAULT_DIR)/good.rpt \
	  || { echo "slew error fault: the comparer misses the leaf over 60 ps"; exit 1; }
	@echo "slew error faults: PASS"
