# mts from the project root: flow, placement check and early sign-off

include flow/Makefile flow/slew_error.mk flow/spare_trial.mk
include tests/cases/check_placement.mk
include formal/formal.mk tests/cases/bench_faults.mk

.PHONY: check-placement early image clock-image signoff

check-placement: $(RESULTS_DIR)/3_3_place_gp.odb
	CHECK_ODB=$< openroad -exit -no_init flow/check_placement.tcl > $(LOG_DIR)/check_placement.log 2>&1; \
	  status=$$?; grep "^check_placement:" $(LOG_DIR)/check_placement.log; exit $$status

early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/mts.toml --early $< --out $(BUILD_DIR)/signoff_early -j $(NUM_CORES) \
	  > $(LOG_DIR)/signoff_early.log 2>&1; status=$$?; tail -12 $(LOG_DIR)/signoff_early.log; exit $$status

image: $(BUILD_DIR)/place.png $(BUILD_DIR)/route.png
$(BUILD_DIR)/place.png: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/image.tcl
	IMAGE=$@ IMAGE_INPUT=3_place.odb IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/image.tcl \
	  > $(LOG_DIR)/image.log 2>&1
$(BUILD_DIR)/route.png: $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/image.tcl
	IMAGE=$@ IMAGE_INPUT=6_final.odb IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/image.tcl \
	  > $(LOG_DIR)/route_image.log 2>&1
	convert $@ -colors 32 -strip PNG8:$@

# CLOCK_PICTURE_TITLE names the release and the stage in the picture, such as "release 1.3, clock tree stage"
CLOCK_PICTURE_TITLE ?= the clock tree stage (4_cts)
clock-image: $(BUILD_DIR)/clock_tree.png
$(BUILD_DIR)/clock_tree.png: $(RESULTS_DIR)/4_cts.odb $(FLOW_DIR)/clock_picture.tcl
	CLOCK_PICTURE_ODB=$< CLOCK_PICTURE_SVG=$(@:.png=.svg) CLOCK_PICTURE_TITLE="$(CLOCK_PICTURE_TITLE)" \
	  openroad -exit -no_init -threads 1 \
	  $(FLOW_DIR)/clock_picture.tcl > $(LOG_DIR)/clock_picture.log 2>&1; \
	  status=$$?; grep "^clock_picture:" $(LOG_DIR)/clock_picture.log; exit $$status
	convert -limit thread 1 -density 96 $(@:.png=.svg) -colors 32 -strip PNG8:$@

# Sign-off: the whole flow to GDS, the whole run of the command, then the project's own checks and the check of the
# hand-off views against the block, and the figures of the clock tree, the global route and the final block
# RECORD=1 writes the run's figures to runs/signoff.csv, which the check 'record' compares later runs with.
# The own checks come from their own makefile, which stands beside this one once it exists.
-include checks/checks.mk

signoff: $(RESULTS_DIR)/6_final.gds $(REPORTS_DIR)/6_final_timing.rpt $(BUILD_DIR)/route.png views
	signoff run signoff/mts.toml $(if $(RECORD),--record) --out build/signoff/mts -j $(NUM_CORES) \
	  > $(LOG_DIR)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(LOG_DIR)/signoff.log; \
	  $(MAKE) -C . own-checks || status=1; \
	  $(MAKE) -C . views-check || status=1; \
	  for stage in 4_cts 5_1_grt 6_final; do $(MAKE) -C . figures FIGURES_STAGE=$$stage || status=1; done; \
	  $(MAKE) -C . spare-list || status=1; exit $$status

