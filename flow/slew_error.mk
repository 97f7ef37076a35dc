# Clock-pin slew of each clock leaf driver at the tree, at global route and as routed, at SS and TT
.PHONY: slew-error
slew-error: $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/5_1_grt.odb $(RESULTS_DIR)/6_1_fill.odb $(FLOW_DIR)/slew_error.tcl \
  $(FLOW_DIR)/slew_error.py $(STAGE_DEPENDS)
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(REPORTS_DIR)/slew_error.rpt
	openroad -exit -no_init -threads 4 $(FLOW_DIR)/slew_error.tcl > $(LOG_DIR)/slew_error.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/slew_error.log; exit 1)
	python3 $(FLOW_DIR)/slew_error.py $(foreach view,tree_ss global_route_ss global_route_tt routed_ss routed_tt, \
	  $(REPORTS_DIR)/slew_error_$(view).txt) $(REPORTS_DIR)/slew_error.rpt
