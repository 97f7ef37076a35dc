# ECO 1 on release 1.0: the chunk fault flag, made on the release's routed database

ECO1_DIR := $(PROJECT_DIR)/build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_RESULTS := $(ECO1_DIR)/results
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_LOGS := $(ECO1_DIR)/logs

# Release sources, copied and patched
# The copy is made again from scratch whenever the patch or a release source changes.
ECO1_COPIED := rtl model tb
ECO1_INPUTS := $(PROJECT_DIR)/eco/eco1.patch $(RTL) $(wildcard $(PROJECT_DIR)/model/*) $(PROJECT_DIR)/tb/mts_tb.sv

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_SOURCE)/patched

$(ECO1_SOURCE)/patched: $(ECO1_INPUTS)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(addprefix $(PROJECT_DIR)/,$(ECO1_COPIED)) $(ECO1_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(PROJECT_DIR)/eco/eco1.patch
	touch $@

# Synthesis of the patched RTL, with the release's script and settings, for the equivalence check
ECO1_RTL = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/eco/design.json))
ECO1_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO1_DIR)/synth \
  RESULTS_DIR=$(ECO1_DIR)/synth/results LOG_DIR=$(ECO1_DIR)/synth/logs REPORTS_DIR=$(ECO1_DIR)/synth/reports \
  OBJECTS_DIR=$(ECO1_DIR)/synth/objects NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  VERILOG_FILES="$(ECO1_RTL)"

eco1-synth: $(ECO1_RESULTS)/1_synth.v

$(ECO1_RESULTS)/1_synth.v: $(ECO1_SOURCE)/patched $(PROJECT_DIR)/eco/design.json $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(FUNC_SDC)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_DIR)/synth/logs
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) synth > $(ECO1_LOGS)/synth.log 2>&1 || (tail -20 $(ECO1_LOGS)/synth.log; exit 1)
	cp $(ECO1_DIR)/synth/results/1_2_yosys.v $@

# Layout: edits on the release's routed block, each corner timed before the route, the route of the touched
# nets, and the fillers put back
ECO1_BASE ?= $(RESULTS_DIR)
ECO1_ENV = ECO1_BASE=$(ECO1_BASE) ECO1_RESULTS=$(ECO1_RESULTS) ECO1_REPORTS=$(ECO1_REPORTS)
ECO1_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
ECO1_TIME = /usr/bin/time -f "%e s, %M kB" -a -o $(ECO1_LOGS)/times.txt

.PHONY: eco1-edit eco1-timing
eco1-edit: $(ECO1_RESULTS)/eco1_1_edit.odb
eco1-timing: $(ECO1_RESULTS)/eco1_2_timed.odb

$(ECO1_RESULTS)/eco1_1_edit.odb: $(ECO1_BASE)/6_final.odb $(ECO1_BASE)/scan_chains.txt $(PROJECT_DIR)/eco/eco1_edit.tcl
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	$(ECO1_ENV) $(ECO1_TIME) $(ECO1_OPENROAD) $(PROJECT_DIR)/eco/eco1_edit.tcl > $(ECO1_LOGS)/eco1_1_edit.log 2>&1 \
	  || (tail -20 $(ECO1_LOGS)/eco1_1_edit.log; exit 1)
	grep "^eco1:" $(ECO1_LOGS)/eco1_1_edit.log

# Each corner in a session of its own, TT, SS and FF in turn, with hold buffers made only at the last
ECO1_LIBS = case $$corner in SS) echo "$$SLOW_LIB_FILES";; FF) echo "$$FAST_LIB_FILES";; *) echo "$$TYPICAL_LIB_FILES";; esac

$(ECO1_RESULTS)/eco1_2_timed.odb: $(ECO1_RESULTS)/eco1_1_edit.odb $(ECO1_BASE)/6_final.spef $(PROJECT_DIR)/eco/eco1_timing.tcl \
  $(PROJECT_DIR)/eco/spef_without.py $(FLOW_SDC) $(FUNC_SDC)
	mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	rm -f $(ECO1_REPORTS)/eco1_timing.rpt
	cp $(ECO1_RESULTS)/eco1_touched.txt $(ECO1_RESULTS)/eco1_touched_edit.txt
	python3 $(PROJECT_DIR)/eco/spef_without.py $(ECO1_BASE)/6_final.spef $(ECO1_RESULTS)/eco1_touched.txt \
	  $(ECO1_RESULTS)/eco1_release.spef
	for corner in TT SS FF; do \
	  env $(ECO1_ENV) ECO1_CORNER=$$corner ECO1_LIBS="$$($(ECO1_LIBS))" ECO1_INPUT=eco1_1_edit.odb \
	    ECO1_SPEF=$(ECO1_RESULTS)/eco1_release.spef $$( [ $$corner = FF ] && echo ECO1_OUTPUT=eco1_2_timed.odb ) \
	    $(ECO1_OPENROAD) $(PROJECT_DIR)/eco/eco1_timing.tcl > $(ECO1_LOGS)/eco1_2_timing_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_LOGS)/eco1_2_timing_$$corner.log; exit 1; }; \
	done
	cat $(ECO1_REPORTS)/eco1_timing.rpt

# Route of the touched nets. A pass that stops on DRT-1231 names an untouched net, which the next pass routes too.
ECO1_ROUTE_PASSES := 1 2 3 4

.PHONY: eco1-route eco1-fill eco1-final eco1-signoff eco1-floorplan-check
eco1-route: $(ECO1_RESULTS)/eco1_3_route.odb
eco1-fill: $(ECO1_RESULTS)/6_final.odb

$(ECO1_RESULTS)/eco1_3_route.odb: $(ECO1_RESULTS)/eco1_2_timed.odb $(PROJECT_DIR)/eco/eco1_route.tcl
	cp $(ECO1_RESULTS)/eco1_touched.txt $(ECO1_RESULTS)/eco1_route_nets.txt
	rm -f $@
	for pass in $(ECO1_ROUTE_PASSES); do \
	  env $(ECO1_ENV) ECO1_INPUT=eco1_2_timed.odb ECO1_OUTPUT=eco1_3_route.odb ECO1_NETS=$(ECO1_RESULTS)/eco1_route_nets.txt \
	    $(ECO1_TIME) $(ECO1_OPENROAD) $(PROJECT_DIR)/eco/eco1_route.tcl > $(ECO1_LOGS)/eco1_3_route_$$pass.log 2>&1; \
	  status=$$?; \
	  grep "^eco1_route:" $(ECO1_LOGS)/eco1_3_route_$$pass.log; \
	  [ $$status -eq 0 ] && break; \
	  [ $$status -eq 2 ] || { tail -20 $(ECO1_LOGS)/eco1_3_route_$$pass.log; exit 1; }; \
	done; \
	test -f $@ || { echo "eco1_route: no clean route in $(words $(ECO1_ROUTE_PASSES)) passes"; exit 1; }

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/eco1_3_route.odb $(PROJECT_DIR)/eco/eco1_fill.tcl
	env $(ECO1_ENV) ECO1_INPUT=eco1_3_route.odb $(ECO1_TIME) $(ECO1_OPENROAD) $(PROJECT_DIR)/eco/eco1_fill.tcl \
	  > $(ECO1_LOGS)/eco1_4_fill.log 2>&1 || (tail -20 $(ECO1_LOGS)/eco1_4_fill.log; exit 1)
	grep "^eco1_fill:" $(ECO1_LOGS)/eco1_4_fill.log

# The rest is the release's own rules, run in the ECO's build folder on its final database: the report and
# parasitics, the GDS, the picture and the hand-off views. -o keeps make from building that database again from
# the release's stages.
ECO1_MAKE = $(MAKE) -C $(PROJECT_DIR) --no-print-directory BUILD_DIR=$(ECO1_DIR) NUM_CORES=$(NUM_CORES) \
  -o $(ECO1_RESULTS)/6_final.odb

eco1-final: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_MAKE) $(ECO1_RESULTS)/6_final.gds $(ECO1_REPORTS)/6_final_timing.rpt $(ECO1_DIR)/route.png views

# Floorplan check on the ECO's database. Its utilization band is a target of placement, which the release's routed
# block is already over (58.7% against 58%), so the ECO is held to every check that the release's database passes.
ECO1_CHECK_PLACEMENT = env SCAN_CHAINS_FILE=$(1)/scan_chains.txt CHECK_ODB=$(1)/6_final.odb openroad -exit -no_init \
  $(FLOW_DIR)/check_placement.tcl

eco1-floorplan-check: $(ECO1_RESULTS)/6_final.odb
	$(call ECO1_CHECK_PLACEMENT,$(ECO1_BASE)) > $(ECO1_LOGS)/check_placement_release.log 2>&1; true
	$(call ECO1_CHECK_PLACEMENT,$(ECO1_RESULTS)) > $(ECO1_LOGS)/check_placement.log 2>&1; true
	@grep "^check_placement:" $(ECO1_LOGS)/check_placement.log
	@grep -q "^check_placement: [0-9]* checks" $(ECO1_LOGS)/check_placement_release.log \
	  && grep -q "^check_placement: [0-9]* checks" $(ECO1_LOGS)/check_placement.log \
	  || { echo "eco1 floorplan check: FAIL, the check did not run to its end"; exit 1; }
	@new=""; \
	  for check in $$(sed -n 's/^check_placement: FAIL \([a-z_]*\):.*/\1/p' $(ECO1_LOGS)/check_placement.log); do \
	    grep -q "^check_placement: FAIL $$check:" $(ECO1_LOGS)/check_placement_release.log || new="$$new $$check"; \
	  done; \
	  if [ -n "$$new" ]; then echo "eco1 floorplan check: FAIL, not failed by the release:$$new"; exit 1; fi; \
	  echo "eco1 floorplan check: PASS, every check that the release's routed database passes"

# Sign-off of the ECO: the command, the own checks, the views check and the floorplan check, on the ECO'd block
eco1-signoff: eco1-final $(ECO1_RESULTS)/1_synth.v
	signoff run signoff/mts_eco1.toml --out build/signoff/mts_eco1 -j $(NUM_CORES) > $(ECO1_LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(ECO1_LOGS)/signoff.log; \
	  $(ECO1_MAKE) CHECKS_BUILD=$(ECO1_DIR)/checks own-checks || status=1; \
	  $(ECO1_MAKE) CHECKS_BUILD=$(ECO1_DIR)/checks views-check || status=1; \
	  $(MAKE) --no-print-directory eco1-floorplan-check || status=1; exit $$status
