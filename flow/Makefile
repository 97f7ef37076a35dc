# Flow of mts, ORFS synthesis and then the project's own OpenROAD stages

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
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

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BUILD_DIR) \
  RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(LOG_DIR) REPORTS_DIR=$(REPORTS_DIR) OBJECTS_DIR=$(BUILD_DIR)/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
TIME = /usr/bin/time -f "%e s, %M kB" -a -o $(LOG_DIR)/times.txt

RTL := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_DIR)/design.json))
FUNC_SDC := $(PROJECT_DIR)/constraints/func.sdc
STAGE_DEPENDS := $(FLOW_DIR)/load.tcl $(FLOW_SDC) $(FUNC_SDC)

.PHONY: synth floorplan place detail_place clean-flow
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_3_place_gp.odb
detail_place: $(RESULTS_DIR)/3_place.odb

# Synthesis
$(RESULTS_DIR)/1_synth.v: $(RTL) $(PROJECT_DIR)/design.json $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(FUNC_SDC)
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

$(eval $(call stage,2_1_floorplan,1_synth.v,floorplan.tcl,$(FLOW_DIR)/pins.tcl))
$(eval $(call stage,2_2_floorplan_pdn,2_1_floorplan.odb,pdn.tcl))
$(eval $(call stage,2_floorplan,2_2_floorplan_pdn.odb,scan.tcl,$(FLOW_DIR)/scan_swap.tcl))
$(eval $(call stage,3_3_place_gp,2_floorplan.odb,global_place.tcl,$(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call stage,3_4_place_resized,3_3_place_gp.odb,resize.tcl))
$(eval $(call stage,3_place,3_4_place_resized.odb,detail_place.tcl))

clean-flow:
	rm -rf $(BUILD_DIR)
