# Own sign-off checks, on the final database and the netlist written from it

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS := $(if $(RESULTS_DIR),$(RESULTS_DIR),$(CHECKS_ROOT)/build/flow/results)

OWN_ODB ?= $(CHECKS_RESULTS)/6_final.odb
OWN_NETLIST ?= $(CHECKS_BUILD)/netlist/$(notdir $(basename $(OWN_ODB))).v
OWN_SYNTH ?= $(CHECKS_RESULTS)/1_synth.v
OWN_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
OWN_SDC ?= $(CHECKS_ROOT)/constraints/func.sdc
OWN_OUTLINE ?= $(CHECKS_DIR)/outline.txt
OWN_FLOORPLAN ?= $(CHECKS_DIR)/floorplan.txt
OWN_DESIGN ?= $(CHECKS_ROOT)/design.json

# Bad inputs are planted in a copy of the final database, or of the placed one before it exists
OWN_PLACED_ODB ?= $(CHECKS_RESULTS)/3_place.odb
OWN_BAD_BASE ?= $(if $(wildcard $(OWN_ODB)),$(OWN_ODB),$(OWN_PLACED_ODB))

CHECKS_OPENROAD := openroad -exit -no_init -threads 1
OWN_CHECKS := scan-shift reset-state clock-latency slvt-share outline floorplan spares scan-enable


.PHONY: own-checks own-checks-bad own-netlist $(addprefix own-,$(OWN_CHECKS))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS: $(OWN_CHECKS)"

# The netlist is written here only when it is the default one under the build folder
own-netlist:
	@mkdir -p $(CHECKS_BUILD)
	@if [ -n "$(filter $(CHECKS_BUILD)/%,$(OWN_NETLIST))" ]; then \
	  if [ ! -f "$(OWN_ODB)" ]; then \
	    rm -f $(OWN_NETLIST); echo "write_netlist: no database $(OWN_ODB)"; \
	  elif [ ! "$(OWN_NETLIST)" -nt "$(OWN_ODB)" ]; then \
	    CHECK_ODB=$(OWN_ODB) CHECK_NETLIST=$(OWN_NETLIST) $(CHECKS_OPENROAD) $(CHECKS_DIR)/write_netlist.tcl \
	      > $(CHECKS_BUILD)/write_netlist.log 2>&1 || rm -f $(OWN_NETLIST); \
	    grep "^write_netlist:" $(CHECKS_BUILD)/write_netlist.log; \
	  fi; \
	fi; true

own-scan-shift: own-netlist
	@python3 -B $(CHECKS_DIR)/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  --work $(CHECKS_BUILD)/scan_shift --bench $(CHECKS_DIR)/scan_shift_tb.v --cells $(CHECKS_DIR)/flop_cells.v \
	  --macro-model $(CHECKS_ROOT)/model/fakeram_256x128.v > $(CHECKS_BUILD)/scan_shift.log 2>&1; \
	  status=$$?; grep "^scan_shift:" $(CHECKS_BUILD)/scan_shift.log || tail -5 $(CHECKS_BUILD)/scan_shift.log; exit $$status

own-reset-state: own-netlist
	@python3 -B $(CHECKS_DIR)/reset_state.py --design $(OWN_DESIGN) --netlist $(OWN_SYNTH) --netlist $(OWN_NETLIST) \
	  --work $(CHECKS_BUILD)/reset_state --bench $(CHECKS_DIR)/reset_state_tb.v --rtl-cells $(CHECKS_DIR)/rtl_cells.v \
	  --flop-cells $(CHECKS_DIR)/flop_cells.v --macro-model $(CHECKS_ROOT)/model/fakeram_256x128.v \
	  > $(CHECKS_BUILD)/reset_state.log 2>&1; \
	  status=$$?; grep "^reset_state:" $(CHECKS_BUILD)/reset_state.log || tail -5 $(CHECKS_BUILD)/reset_state.log; exit $$status

own-clock-latency:
	@$(CHECKS_DIR)/clock_latency.sh $(OWN_ODB) $(OWN_SDC) $(CHECKS_BUILD)/clock_latency

own-slvt-share:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_ODB=$(OWN_ODB) $(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt_share.tcl > $(CHECKS_BUILD)/slvt_share.log 2>&1; \
	  status=$$?; grep "^slvt_share:" $(CHECKS_BUILD)/slvt_share.log || tail -5 $(CHECKS_BUILD)/slvt_share.log; exit $$status

own-spares:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_ODB=$(OWN_ODB) $(CHECKS_OPENROAD) $(CHECKS_DIR)/spares.tcl > $(CHECKS_BUILD)/spares.log 2>&1; \
	  status=$$?; grep "^spares:" $(CHECKS_BUILD)/spares.log || tail -5 $(CHECKS_BUILD)/spares.log; exit $$status

own-scan-enable:
	@$(CHECKS_DIR)/scan_enable.sh $(OWN_ODB) $(CHECKS_BUILD)/scan_enable

own-outline:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_ODB=$(OWN_ODB) CHECK_SYNTH=$(OWN_SYNTH) CHECK_OUTLINE=$(OWN_OUTLINE) CHECK_WORK=$(CHECKS_BUILD)/outline \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/outline.tcl > $(CHECKS_BUILD)/outline.log 2>&1; \
	  status=$$?; grep "^outline:" $(CHECKS_BUILD)/outline.log || tail -5 $(CHECKS_BUILD)/outline.log; exit $$status

own-floorplan:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_ODB=$(OWN_ODB) CHECK_CHAINS=$(OWN_CHAINS) CHECK_ROOT=$(CHECKS_ROOT) CHECK_FLOORPLAN=$(OWN_FLOORPLAN) \
	  CHECK_WORK=$(CHECKS_BUILD)/floorplan $(CHECKS_OPENROAD) $(CHECKS_DIR)/floorplan.tcl > $(CHECKS_BUILD)/floorplan.log 2>&1; \
	  status=$$?; grep "^floorplan:" $(CHECKS_BUILD)/floorplan.log; \
	  grep -Eq "^floorplan: (PASS|FAIL):" $(CHECKS_BUILD)/floorplan.log || { tail -5 $(CHECKS_BUILD)/floorplan.log; status=1; }; \
	  exit $$status

# The floorplan record is written from a release's final database, which must be named, with the release in FLOORPLAN_SOURCE
FLOORPLAN_CHAINS ?= $(dir $(FLOORPLAN_ODB))scan_chains.txt
FLOORPLAN_SOURCE ?= a release's final database
FLOORPLAN_NOTE ?=

.PHONY: floorplan-record
floorplan-record:
	@if [ -z "$(FLOORPLAN_ODB)" ]; then echo "floorplan-record: FLOORPLAN_ODB (a release's final database) is not set"; exit 1; fi
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_ODB=$(FLOORPLAN_ODB) CHECK_CHAINS=$(FLOORPLAN_CHAINS) CHECK_ROOT=$(CHECKS_ROOT) FLOORPLAN_WRITE=$(OWN_FLOORPLAN) \
	  FLOORPLAN_SOURCE="$(FLOORPLAN_SOURCE)" FLOORPLAN_NOTE="$(FLOORPLAN_NOTE)" $(CHECKS_OPENROAD) $(CHECKS_DIR)/floorplan.tcl > $(CHECKS_BUILD)/floorplan_record.log 2>&1; \
	  status=$$?; grep "^floorplan:" $(CHECKS_BUILD)/floorplan_record.log || tail -5 $(CHECKS_BUILD)/floorplan_record.log; exit $$status

# Each check on its planted fault
own-checks-bad:
	@CHECKS_DIR=$(CHECKS_DIR) CHECKS_ROOT=$(CHECKS_ROOT) BAD_DIR=$(CHECKS_BUILD)/bad BAD_BASE=$(OWN_BAD_BASE) \
	  PLACED_ODB=$(OWN_PLACED_ODB) CHAINS=$(OWN_CHAINS) SYNTH=$(OWN_SYNTH) SDC=$(OWN_SDC) FLOORPLAN=$(OWN_FLOORPLAN) \
	  $(CHECKS_DIR)/bad_inputs.sh

# Hand-off views read as the top reads them, against the final block; make signoff runs it after the views
OWN_VIEWS ?= $(abspath $(CHECKS_RESULTS)/../views)
OWN_SPEF ?= $(CHECKS_RESULTS)/6_final.spef

.PHONY: views-check views-check-bad
views-check:
	@$(CHECKS_DIR)/views_check.sh $(OWN_VIEWS) $(OWN_ODB) $(OWN_SPEF) $(OWN_SDC) $(CHECKS_BUILD)/views

# The views check on views with a planted fault, reusing the block's figures of views-check where they are current
views-check-bad:
	@$(CHECKS_DIR)/views_check_bad.sh $(OWN_VIEWS) $(OWN_ODB) $(OWN_SPEF) $(OWN_SDC) $(CHECKS_BUILD)/views \
	  $(CHECKS_BUILD)/bad/views
