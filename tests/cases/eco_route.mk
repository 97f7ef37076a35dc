# ECO stage with a route: the FF session's hold margin raised to 12 ps, so that a routed block with nothing to
# repair gets hold buffers, and the stage must route their nets alone, with no marker left
# make -f tests/cases/eco_route.mk eco-route-test ECO_TEST_BUILD=<build folder whose results hold 6_1_fill.odb>

ECO_TEST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_TEST_BUILD ?= $(ECO_TEST_ROOT)/build/flow
ECO_TEST_RESULTS := $(ECO_TEST_BUILD)/results
ECO_TEST_REPORT := $(ECO_TEST_BUILD)/reports/6_eco.rpt
ECO_TEST_CORES ?= 6

# -o keeps make from building the routed block again from the earlier stages.
.PHONY: eco-route-test
eco-route-test:
	@test -f $(ECO_TEST_RESULTS)/6_1_fill.odb || { echo "eco route test: no $(ECO_TEST_RESULTS)/6_1_fill.odb"; exit 1; }
	rm -f $(ECO_TEST_RESULTS)/6_final.odb $(ECO_TEST_REPORT)
	mkdir -p $(ECO_TEST_BUILD)/logs $(ECO_TEST_BUILD)/reports
	env ECO_TEST_HOLD_MARGIN=12 $(MAKE) -C $(ECO_TEST_ROOT) --no-print-directory BUILD_DIR=$(ECO_TEST_BUILD) \
	  NUM_CORES=$(ECO_TEST_CORES) -o $(ECO_TEST_RESULTS)/6_1_fill.odb $(ECO_TEST_RESULTS)/6_final.odb
	@grep "^nets routed again\|^router markers\|^route time\|after the ECO" $(ECO_TEST_REPORT)
	@grep -q "^nets routed again: [1-9]" $(ECO_TEST_REPORT) || { echo "eco route test: FAIL, no net routed"; exit 1; }
	@grep -q "^router markers after the route: 0$$" $(ECO_TEST_REPORT) \
	  || { echo "eco route test: FAIL, no marker count of 0"; exit 1; }
	@echo "eco route test: PASS"
