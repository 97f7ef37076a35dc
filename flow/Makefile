# Flow of mts, ORFS synthesis and then the project's own OpenROAD stages

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
NUM_CORES := 8

export FLOW_DIR
export RESULTS_DIR := $(BUILD_DIR)/results
export REPORTS_DIR := $(BUILD_DIR)/reports
export LOG_DIR := $(BUILD_DIR)/logs
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_SDC := $(PROJECT_DIR)/constraints/flow.sdc
export SCAN_CHAINS_FILE := $(RESULTS_DIR)/scan_chains.txt

# Floorplan settings that the placement check reads too
export MACRO_PLACE_HALO := 2 2
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export BAND_DENSITY_MAX := 55
export CHANNEL_DENSITY_MAX := 55
export EAST_DENSITY_MAX := 55
# Spare groups that flow/spares.tcl places on its grid and the placement check expects
export SPARE_GROUPS := 62

# The platform's list, DFFHQx4 (no scan twin) and the RVT flavour, which only provides the SDC's port driver
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Corners
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES := $(call corner_libs,SS)
export FAST_LIB_FILES := $(call corner_libs,FF)
export TYPICAL_LIB_FILES := $(call corner_libs,TT)

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BUILD_DIR) \
  RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(LOG_DIR) REPORTS_DIR=$(REPORTS_DIR) OBJECTS_DIR=$(BUILD_DIR)/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
TIME = /usr/bin/time -f "%e s, %M kB" -a -o $(LOG_DIR)/times.txt

RTL := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_DIR)/design.json))
FUNC_SDC := $(PROJECT_DIR)/constraints/func.sdc
# The clock periods of the speed grade, which both modes' constraints read from design.json
PERIODS := $(PROJECT_DIR)/constraints/periods.tcl $(PROJECT_DIR)/design.json
STAGE_DEPENDS := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/delay_cell.tcl $(FLOW_SDC) $(FUNC_SDC) $(PERIODS)

.PHONY: synth floorplan place detail_place cts global_route route fill final gds clean-flow
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_3_place_gp.odb
detail_place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
global_route: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_route.odb
fill: $(RESULTS_DIR)/6_1_fill.odb
final: $(RESULTS_DIR)/6_final.odb $(REPORTS_DIR)/6_final_timing.rpt
gds: $(RESULTS_DIR)/6_final.gds

# Synthesis
$(RESULTS_DIR)/1_synth.v: $(RTL) $(PROJECT_DIR)/design.json $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(FUNC_SDC) $(PERIODS)
	mkdir -p $(LOG_DIR)
	$(ORFS) clean_synth
	echo "1_synth" >> $(LOG_DIR)/times.txt
	$(TIME) $(ORFS) synth
	cp $(RESULTS_DIR)/1_2_yosys.v $@

# Own stages, each reading the previous database and writing its own
define stage
$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(2) $(FLOW_DIR)/$(3) $(STAGE_DEPENDS) $(4)
	echo "$(1)" >> $(LOG_DIR)/times.txt
	$(TIME) $(OPENROAD) $(FLOW_DIR)/$(3) > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,1_synth.v,floorplan.tcl,$(FLOW_DIR)/pin_places.tcl $(FLOW_DIR)/pin_places.txt))
$(eval $(call stage,2_2_floorplan_pdn,2_1_floorplan.odb,pdn.tcl))
$(eval $(call stage,2_floorplan,2_2_floorplan_pdn.odb,scan.tcl,$(FLOW_DIR)/scan_swap.tcl))
$(eval $(call stage,3_2_place_td,2_floorplan.odb,global_place.tcl))
$(eval $(call stage,3_3_place_gp,3_2_place_td.odb,clock_stitch.tcl,$(FLOW_DIR)/spares.tcl $(FLOW_DIR)/clock_gates.tcl \
  $(FLOW_DIR)/clock_gate_limits.tcl $(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call stage,3_4_place_resized,3_3_place_gp.odb,resize.tcl))
$(eval $(call stage,3_place,3_4_place_resized.odb,detail_place.tcl))
$(eval $(call stage,4_1_cts,3_place.odb,cts.tcl))
$(eval $(call stage,4_cts,4_1_cts.odb,cts_repair.tcl))
$(eval $(call stage,5_0_leaves,4_cts.odb,leaf_route.tcl,$(FLOW_DIR)/leaf_split.tcl))
$(eval $(call stage,5_1_grt,5_0_leaves.odb,global_route.tcl))
$(eval $(call stage,5_route,5_1_grt.odb,detail_route.tcl))
$(eval $(call stage,6_1_fill,5_route.odb,fill.tcl))
$(eval $(call stage,6_final,6_1_fill.odb,eco.tcl,$(FLOW_DIR)/eco_corner.tcl $(FLOW_DIR)/eco_route.tcl \
  $(FLOW_DIR)/eco_route_scratch.tcl $(FLOW_DIR)/nets_over.py))

# Parasitics and timing of the final layout
$(REPORTS_DIR)/6_final_timing.rpt: $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/report.tcl $(STAGE_DEPENDS)
	echo "6_report" >> $(LOG_DIR)/times.txt
	$(TIME) $(OPENROAD) $(FLOW_DIR)/report.tcl > $(LOG_DIR)/6_report.log 2>&1 || (tail -20 $(LOG_DIR)/6_report.log; exit 1)

# Figures of a stage: clock network, hold buffers, cells, clock power at TT, timing at SS and FF, each corner in a
# session of its own. The final block is timed on the SPEF of its timing report.
FIGURES_STAGE ?= 6_final
.PHONY: figures
figures: $(REPORTS_DIR)/$(FIGURES_STAGE)_figures.rpt
$(REPORTS_DIR)/4_cts_figures.rpt: FIGURES_PARASITICS = placement
$(REPORTS_DIR)/5_1_grt_figures.rpt: FIGURES_PARASITICS = global_route
$(REPORTS_DIR)/6_final_figures.rpt: FIGURES_PARASITICS = spef
$(REPORTS_DIR)/6_final_figures.rpt: $(REPORTS_DIR)/6_final_timing.rpt
$(REPORTS_DIR)/%_figures.rpt: $(RESULTS_DIR)/%.odb $(FLOW_DIR)/figures.tcl $(FLOW_DIR)/port_slack.tcl $(STAGE_DEPENDS)
	FIGURES_ODB=$< FIGURES_PARASITICS=$(FIGURES_PARASITICS) FIGURES_SPEF=$(RESULTS_DIR)/6_final.spef FIGURES_REPORT=$@ \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/figures.tcl > $(LOG_DIR)/$*_figures.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/$*_figures.log; exit 1)

# Placed timing at SS with the clock tree's leads estimated, and the classes of failing paths: the placement gate of
# the 1.1 GHz grade. The leads are the means of release 1.2's final block at SS, from its stage figures: gates
# driving their flip-flops directly 20.0 ps, gates driving them through leaf buffers 65.3 ps, and each SRAM its own.
PLACED_LEAD_DIRECT_PS ?= 20
PLACED_LEAD_LEAF_PS ?= 65
PLACED_SRAM_LEADS ?= bank_a0.ram 46 bank_a1.ram 51 bank_a2.ram 44 bank_a3.ram 45 bank_b0.ram 64 bank_b1.ram 82 \
  bank_b2.ram 96 bank_b3.ram 91
.PHONY: placed-timing
placed-timing: $(REPORTS_DIR)/3_place_leads.rpt
$(REPORTS_DIR)/3_place_leads.rpt: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/placed_timing.tcl $(FLOW_DIR)/port_slack.tcl \
  $(FLOW_DIR)/path_classes.py \
  $(STAGE_DEPENDS)
	PLACED_ODB=$< PLACED_REPORT=$@.part PLACED_PATHS=$(@:.rpt=.json) FUNC_SDC=$(FUNC_SDC) \
	  PLACED_LEAD_DIRECT_PS=$(PLACED_LEAD_DIRECT_PS) PLACED_LEAD_LEAF_PS=$(PLACED_LEAD_LEAF_PS) \
	  PLACED_SRAM_LEADS="$(PLACED_SRAM_LEADS)" openroad -exit -no_init -threads 4 $(FLOW_DIR)/placed_timing.tcl \
	  > $(LOG_DIR)/placed_timing.log 2>&1 || (tail -20 $(LOG_DIR)/placed_timing.log; exit 1)
	python3 $(FLOW_DIR)/path_classes.py $(@:.rpt=.json) $@.part
	mv $@.part $@

# Spare groups of the final block by place and domain, for the integration notes
.PHONY: spare-list
spare-list: $(REPORTS_DIR)/6_final_spares.rpt
$(REPORTS_DIR)/6_final_spares.rpt: $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/spare_list.tcl
	SPARE_ODB=$< SPARE_REPORT=$@ openroad -exit -no_init -threads 1 $(FLOW_DIR)/spare_list.tcl > $(LOG_DIR)/spare_list.log 2>&1 \
	  || (tail -5 $(LOG_DIR)/spare_list.log; exit 1)
	grep "^spare_list:" $(LOG_DIR)/spare_list.log

# Hold estimate error at FF, endpoint by endpoint: the global route's estimate against the final block's SPEF
.PHONY: hold-error
hold-error: $(RESULTS_DIR)/5_1_grt.odb $(REPORTS_DIR)/6_final_timing.rpt $(FLOW_DIR)/hold_error.tcl $(FLOW_DIR)/hold_error.py \
  $(STAGE_DEPENDS)
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(REPORTS_DIR)/hold_error.rpt
	openroad -exit -no_init -threads 4 $(FLOW_DIR)/hold_error.tcl > $(LOG_DIR)/hold_error.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/hold_error.log; exit 1)
	python3 $(FLOW_DIR)/hold_error.py $(REPORTS_DIR)/hold_error_estimate.txt $(REPORTS_DIR)/hold_error_extracted.txt \
	  $(REPORTS_DIR)/hold_error.rpt

# GDS from the final DEF, with the platform's layer map and the cells kept as instances
# KLayout reads the LEF paths of the technology file from the DEF's folder, so the file is written for that folder.
# Streamed from elsewhere, the signal vias are lost with only a warning.
KLAYOUT_TECH := $(BUILD_DIR)/objects/klayout.lyt
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(CELL_LEFS) \
	  --reference-dir $(RESULTS_DIR)

# The SRAM has no layout in the kit and stays an empty cell, a black box for the decks.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(KLAYOUT_TECH)
	echo "6_final_gds" >> $(LOG_DIR)/times.txt
	GDS_ALLOW_EMPTY='fakeram.*' $(TIME) klayout -zz -rd design_name=mts -rd in_def=$(RESULTS_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_final_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_final_gds.log; exit 1)
	if grep -q "ERROR" $(LOG_DIR)/6_final_gds.log; then grep "ERROR" $(LOG_DIR)/6_final_gds.log; rm $@; exit 1; fi

# Hand-off views: the GDS, a Liberty timing model for each corner, each in its own session, the abstract LEF, the
# netlist without physical cells and the parasitics, and each mode's constraints as read on the final block
VIEW_DIR := $(BUILD_DIR)/views
SHIFT_SDC := $(PROJECT_DIR)/constraints/shift.sdc
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEW_DIR)/,mts.gds $(foreach corner,$(VIEW_CORNERS),mts_$(corner).lib mts_$(corner)_min.lib) \
  mts_func.sdc mts_shift.sdc)
.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/mts.gds: $(RESULTS_DIR)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp -p $< $@

# Each corner's session writes its library for the earliest delays too, and the slow corner's the LEF, the netlist
# and the parasitics
$(VIEW_DIR)/mts_SS.lib: VIEW_LIBS = $(SLOW_LIB_FILES)
$(VIEW_DIR)/mts_TT.lib: VIEW_LIBS = $(TYPICAL_LIB_FILES)
$(VIEW_DIR)/mts_FF.lib: VIEW_LIBS = $(FAST_LIB_FILES)
$(VIEW_DIR)/mts_%.lib: $(RESULTS_DIR)/6_final.odb $(REPORTS_DIR)/6_final_timing.rpt $(FLOW_DIR)/views.tcl $(FUNC_SDC) $(PERIODS)
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=model VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS)" VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(FUNC_SDC) \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || (tail -20 $(LOG_DIR)/views_$*.log; exit 1)
$(VIEW_CORNERS:%=$(VIEW_DIR)/mts_%_min.lib): $(VIEW_DIR)/mts_%_min.lib: $(VIEW_DIR)/mts_%.lib
	test -f $@
$(VIEW_DIR)/mts.lef $(VIEW_DIR)/mts.v $(VIEW_DIR)/mts.spef: $(VIEW_DIR)/mts_SS.lib

# Constraints of each mode, with the reference pins of the slow corner
$(VIEW_DIR)/mts_%.sdc: $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/views.tcl $(PROJECT_DIR)/constraints/%.sdc
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=constraints VIEW_MODE=$* VIEW_CORNER=SS VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_DIR=$(VIEW_DIR) \
	  VIEW_SDC=$(PROJECT_DIR)/constraints/$*.sdc $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LOG_DIR)/views_$*_sdc.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/views_$*_sdc.log; exit 1)

# Pin places of release 1.1, from its final database (PIN_PLACES_ODB)
.PHONY: pin-record
pin-record:
	test -f "$(PIN_PLACES_ODB)"
	PIN_PLACES_ODB=$(PIN_PLACES_ODB) $(OPENROAD) $(FLOW_DIR)/pin_places.tcl > $(LOG_DIR)/pin_record.log 2>&1

# Feed points of the IR analysis, for the [power] table of the sign-off configuration
.PHONY: power-sources
power-sources: $(RESULTS_DIR)/2_2_floorplan_pdn.odb $(FLOW_DIR)/power_sources.tcl
	@$(OPENROAD) $(FLOW_DIR)/power_sources.tcl | sed -n '/^\[power\]/,$$p'

clean-flow:
	rm -rf $(BUILD_DIR)
