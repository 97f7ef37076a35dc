# Proof of the 32-bit counters in mts_counters, outside CI. The solver is z3, because
# the installed Yices can pass a false property on wide sums.

FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT := $(abspath $(FORMAL_DIR)/..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_TIMEOUT ?= 600
COUNTER_COVERS := 165

.PHONY: prove-counters prove-counters-bad

# the proof, and every carry and CLEAR reached in the cover task
prove-counters:
	@mkdir -p $(FORMAL_BUILD)
	@cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/counters_prove counters.sby prove \
	  > $(FORMAL_BUILD)/counters_prove.log 2>&1; \
	  grep -E "summary: .*(returned|successful)|DONE" $(FORMAL_BUILD)/counters_prove.log; \
	  grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/counters_prove.log \
	    || { echo "prove-counters: FAIL: the proof did not pass, see $(FORMAL_BUILD)/counters_prove.log"; exit 1; }
	@cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/counters_cover counters.sby cover \
	  > $(FORMAL_BUILD)/counters_cover.log 2>&1; \
	  reached=$$(grep -c "Reached cover statement" $(FORMAL_BUILD)/counters_cover.log); \
	  grep -E "summary: .*returned|DONE" $(FORMAL_BUILD)/counters_cover.log; \
	  echo "prove-counters: $$reached of $(COUNTER_COVERS) covers reached"; \
	  grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/counters_cover.log && [ "$$reached" -eq $(COUNTER_COVERS) ] \
	    || { echo "prove-counters: FAIL: a cover was not reached, see $(FORMAL_BUILD)/counters_cover.log"; exit 1; }
	@echo "prove-counters: PASS"

# the same proof on tests/cases/counters_carry_bit20.patch, which it must fail
prove-counters-bad:
	@rm -rf $(FORMAL_BUILD)/bad
	@mkdir -p $(FORMAL_BUILD)/bad/rtl
	@cp -r $(FORMAL_DIR) $(FORMAL_BUILD)/bad/formal
	@cp $(FORMAL_ROOT)/rtl/mts_counters.v $(FORMAL_BUILD)/bad/rtl/
	@cd $(FORMAL_BUILD)/bad && patch -s -p1 < $(FORMAL_ROOT)/tests/cases/counters_carry_bit20.patch \
	  || { echo "prove-counters-bad: FAIL: the patch does not apply"; exit 1; }
	@cd $(FORMAL_BUILD)/bad/formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/bad/counters_prove counters.sby prove \
	  > $(FORMAL_BUILD)/bad/counters_prove.log 2>&1; \
	  grep -E "summary: .*(returned|failed assertion)|DONE" $(FORMAL_BUILD)/bad/counters_prove.log; \
	  if grep -q "DONE (PASS" $(FORMAL_BUILD)/bad/counters_prove.log; then \
	    echo "prove-counters-bad: FAIL: the proof passed on the fault"; exit 1; \
	  elif grep -q "failed assertion .*framing_check" $(FORMAL_BUILD)/bad/counters_prove.log; then \
	    echo "prove-counters-bad: fails as it should, on FRAMING"; \
	  else \
	    echo "prove-counters-bad: FAIL: no failed assertion on FRAMING, see $(FORMAL_BUILD)/bad/counters_prove.log"; exit 1; \
	  fi
