# Trial of the spare flip-flops' connections against the sign-off command's equivalence check, outside the flow and
# CI: each variant of flow/spare_trial.tcl is written from the database after the spare groups and the stitch
# (SPARE_TRIAL_STAGE), and 'signoff run --only equiv' judges it from a scratch configuration with its own output
# folder. Each verdict and the list of points that the check left open go to build/spare_trial/VARIANT/.
SPARE_TRIAL_STAGE ?= 3_3_place_gp
SPARE_TRIAL_VARIANTS ?= built root tied tied_root all_tied
SPARE_TRIAL_DIR := $(PROJECT_DIR)/build/spare_trial

.PHONY: spare-trial
spare-trial: $(foreach variant,$(SPARE_TRIAL_VARIANTS),$(SPARE_TRIAL_DIR)/$(variant)/verdict.txt)

$(SPARE_TRIAL_DIR)/%/verdict.txt: $(RESULTS_DIR)/$(SPARE_TRIAL_STAGE).odb $(RESULTS_DIR)/1_synth.v \
  $(FLOW_DIR)/spare_trial.tcl $(PROJECT_DIR)/signoff/mts.toml
	mkdir -p $(SPARE_TRIAL_DIR)/$*
	SPARE_TRIAL_ODB=$< SPARE_TRIAL_VARIANT=$* SPARE_TRIAL_OUT=$(SPARE_TRIAL_DIR)/$*/trial.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_DIR)/spare_trial.tcl > $(SPARE_TRIAL_DIR)/$*/trial.log 2>&1 \
	  || (tail -20 $(SPARE_TRIAL_DIR)/$*/trial.log; exit 1)
	sed -e 's|^odb = .*|odb = "build/spare_trial/$*/trial.odb"|' \
	  $(PROJECT_DIR)/signoff/mts.toml > $(SPARE_TRIAL_DIR)/$*/$*.toml
	grep -q '^odb = "build/spare_trial/$*/trial.odb"' $(SPARE_TRIAL_DIR)/$*/$*.toml
	cd $(PROJECT_DIR) && signoff run build/spare_trial/$*/$*.toml --only equiv --out build/spare_trial/$*/signoff \
	  -j $(SPARE_TRIAL_JOBS) > $(SPARE_TRIAL_DIR)/$*/signoff.log 2>&1; \
	  tail -1 $(SPARE_TRIAL_DIR)/$*/signoff.log > $@.tmp; grep -h "equiv" $(SPARE_TRIAL_DIR)/$*/signoff.log >> $@.tmp; \
	  mv $@.tmp $@; cat $@
SPARE_TRIAL_JOBS ?= 3
