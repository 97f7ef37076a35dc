# ORFS synthesis of mts

export DESIGN_NAME = mts
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The core clock's period of the speed grade, from design.json
export ABC_CLOCK_PERIOD_IN_PS = $(shell jq -r '.clocks[] | select(.port == "core_clk") | .period_ns * 1000 | round' $(PROJECT_DIR)/design.json)

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The constraints drive every input with BUFx4_ASAP7_75t_R, so its library is read,
# and DONT_USE_CELLS on make's command line bars the rest of that flavour.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Mapping
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
