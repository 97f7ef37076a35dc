# ECO 1 on release 1.0: the chunk fault flag, made on the release's routed database

ECO1_DIR := $(PROJECT_DIR)/build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_RESULTS := $(ECO1_DIR)/results
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_LOGS := $(ECO1_DIR)/logs

# The ECO's own rules are left out of the sub-make that runs the release's rules in the ECO's build folder.
ifneq ($(abspath $(BUILD_DIR)),$(ECO1_DIR))

# Release sources, copied and patched
# The copy is made again from scratch whenever the patch or a release source changes. The release's design.json goes
# with it, so that its paths name the patched files when read from the copy.
ECO1_COPIED := rtl model tb
ECO1_INPUTS := $(PROJECT_DIR)/eco/eco1.patch $(PROJECT_DIR)/design.json $(RTL) $(wildcard $(PROJECT_DIR)/model/*) $(PROJECT_DIR)/tb/mts_tb.sv

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_SOURCE)/patched

$(ECO1_SOURCE)/patched: $(ECO1_INPUTS)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(addprefix $(PROJECT_DIR)/,$(ECO1_COPIED)) $(PROJECT_DIR)/design.json $(ECO1_SOURCE)/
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

# Route of the touched nets: their guides on the block, then the detailed route in a scratch session
.PHONY: eco1-route eco1-fill eco1-final eco1-signoff eco1-floorplan-check
eco1-route: $(ECO1_RESULTS)/eco1_3_route.odb
eco1-fill: $(ECO1_RESULTS)/6_final.odb

# New cells have pins and obstructions on M1 and M2, so the untouched nets whose wires cross them there are routed
# too: the router may not move their wires, and their markers would stay.
$(ECO1_RESULTS)/eco1_3_route.odb: $(ECO1_RESULTS)/eco1_2_timed.odb $(ECO1_BASE)/6_final.def $(PROJECT_DIR)/eco/eco1_route.tcl \
  $(PROJECT_DIR)/eco/eco1_route_scratch.tcl $(PROJECT_DIR)/eco/nets_over.py
	python3 $(PROJECT_DIR)/eco/nets_over.py $(ECO1_BASE)/6_final.def $(ECO1_RESULTS)/eco1_cells.txt \
	  --skip $(ECO1_RESULTS)/eco1_touched.txt > $(ECO1_RESULTS)/eco1_crossing.txt
	cat $(ECO1_RESULTS)/eco1_touched.txt $(ECO1_RESULTS)/eco1_crossing.txt > $(ECO1_RESULTS)/eco1_route_nets.txt
	env $(ECO1_ENV) ECO1_INPUT=eco1_2_timed.odb ECO1_OUTPUT=eco1_3_guided.odb ECO1_NETS=$(ECO1_RESULTS)/eco1_route_nets.txt \
	  $(ECO1_TIME) $(ECO1_OPENROAD) $(PROJECT_DIR)/eco/eco1_route.tcl > $(ECO1_LOGS)/eco1_3_guides.log 2>&1 \
	  || (tail -20 $(ECO1_LOGS)/eco1_3_guides.log; exit 1)
	grep "^eco1_route:" $(ECO1_LOGS)/eco1_3_guides.log
	rm -rf $(ECO1_DIR)/route_scratch
	env ROUTE_INPUT=$(ECO1_RESULTS)/eco1_3_guided.odb ROUTE_NETS=$(ECO1_RESULTS)/eco1_route_nets.txt \
	  ROUTE_OUTPUT=$@ ROUTE_WORK=$(ECO1_DIR)/route_scratch ROUTE_THREADS=$(NUM_CORES) \
	  $(ECO1_TIME) $(ECO1_OPENROAD) $(PROJECT_DIR)/eco/eco1_route_scratch.tcl > $(ECO1_LOGS)/eco1_3_route.log 2>&1 \
	  || (tail -20 $(ECO1_LOGS)/eco1_3_route.log; exit 1)
	grep "^route:\|^scratch:" $(ECO1_LOGS)/eco1_3_route.log

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/eco1_3_route.odb $(PROJECT_DIR)/eco/eco1_fill.tcl
	env $(ECO1_ENV) ECO1_INPUT=eco1_3_route.odb $(ECO1_TIME) $(ECO1_OPENROAD) $(PROJECT_DIR)/eco/eco1_fill.tcl \
	  > $(ECO1_LOGS)/eco1_4_fill.log 2>&1 || (tail -20 $(ECO1_LOGS)/eco1_4_fill.log; exit 1)
	grep "^eco1_fill:" $(ECO1_LOGS)/eco1_4_fill.log

# The rest is the release's own rules, run in the ECO's build folder on its final database: the report and
# parasitics, the GDS, the picture and the hand-off views. -o keeps make from building that database again from
# the release's stages, and it also keeps make from seeing that the database changed, so whatever those rules
# made from an older one is removed first.
ECO1_MAKE = $(MAKE) -C $(PROJECT_DIR) --no-print-directory BUILD_DIR=$(ECO1_DIR) NUM_CORES=$(NUM_CORES) \
  -o $(ECO1_RESULTS)/6_final.odb
ECO1_FINAL = $(ECO1_RESULTS)/6_final.gds $(ECO1_REPORTS)/6_final_timing.rpt $(ECO1_DIR)/route.png

eco1-final: $(ECO1_DIR)/final.done

$(ECO1_DIR)/final.done: $(ECO1_RESULTS)/6_final.odb
	rm -rf $(ECO1_FINAL) $(ECO1_RESULTS)/6_final.spef $(ECO1_DIR)/views $@
	$(ECO1_MAKE) $(ECO1_FINAL) views
	touch $@

# Floorplan check on the ECO's database. Its utilization band is a target of placement, which the release's routed
# block is already over (58.7% against 58%), so the ECO is held to every check that the release's database passes.
ECO1_CHECK_ODB ?= $(ECO1_RESULTS)/6_final.odb
ECO1_CHECK_LOG ?= $(ECO1_LOGS)/check_placement.log

eco1-floorplan-check: $(ECO1_CHECK_ODB)
	env SCAN_CHAINS_FILE=$(ECO1_BASE)/scan_chains.txt CHECK_ODB=$(ECO1_BASE)/6_final.odb openroad -exit -no_init \
	  $(FLOW_DIR)/check_placement.tcl > $(ECO1_LOGS)/check_placement_release.log 2>&1; true
	env SCAN_CHAINS_FILE=$(ECO1_RESULTS)/scan_chains.txt CHECK_ODB=$(ECO1_CHECK_ODB) openroad -exit -no_init \
	  $(FLOW_DIR)/check_placement.tcl > $(ECO1_CHECK_LOG) 2>&1; true
	@grep "^check_placement:" $(ECO1_CHECK_LOG)
	@grep -q "^check_placement: [0-9]* checks" $(ECO1_LOGS)/check_placement_release.log \
	  && grep -q "^check_placement: [0-9]* checks" $(ECO1_CHECK_LOG) \
	  || { echo "eco1 floorplan check: FAIL, the check did not run to its end"; exit 1; }
	@new=""; \
	  for check in $$(sed -n 's/^check_placement: FAIL \([a-z_]*\):.*/\1/p' $(ECO1_CHECK_LOG)); do \
	    grep -q "^check_placement: FAIL $$check:" $(ECO1_LOGS)/check_placement_release.log || new="$$new $$check"; \
	  done; \
	  if [ -n "$$new" ]; then echo "eco1 floorplan check: FAIL, not failed by the release:$$new"; exit 1; fi; \
	  echo "eco1 floorplan check: PASS, every check that the release's routed database passes"

# The same check on the ECO with its flip-flop taken off the chain again, which it must fail
.PHONY: eco1-floorplan-check-bad
eco1-floorplan-check-bad: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_DIR)/bad
	env ECO1_ODB=$< FAULT_ODB=$(ECO1_DIR)/bad/unstitched.odb openroad -exit -no_init \
	  $(PROJECT_DIR)/tests/cases/eco1_unstitched.tcl > $(ECO1_DIR)/bad/unstitched.plant.log 2>&1
	if $(MAKE) --no-print-directory eco1-floorplan-check ECO1_CHECK_ODB=$(ECO1_DIR)/bad/unstitched.odb \
	  ECO1_CHECK_LOG=$(ECO1_DIR)/bad/unstitched.log > $(ECO1_DIR)/bad/unstitched.out 2>&1; then \
	  echo "eco1 floorplan fault unstitched: the check passed"; exit 1; fi
	grep "eco1 floorplan check: FAIL" $(ECO1_DIR)/bad/unstitched.out

# Sign-off of the ECO: the command, the own checks, the views check and the floorplan check, on the ECO'd block
eco1-signoff: eco1-final $(ECO1_RESULTS)/1_synth.v
	signoff run signoff/mts_eco1.toml $(if $(RECORD),--record) --out build/signoff/mts_eco1 -j $(NUM_CORES) > $(ECO1_LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(ECO1_LOGS)/signoff.log; \
	  $(ECO1_MAKE) CHECKS_BUILD=$(ECO1_DIR)/checks OWN_DESIGN=$(ECO1_SOURCE)/design.json own-checks || status=1; \
	  $(ECO1_MAKE) CHECKS_BUILD=$(ECO1_DIR)/checks views-check || status=1; \
	  $(MAKE) --no-print-directory eco1-floorplan-check || status=1; exit $$status

endif
