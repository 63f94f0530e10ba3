# Lane mutant equivalence

MUTANT_WORK := $(BUILD_ROOT)/trig_lane/checks/mutants
MUTANT_PROOF = python3 scripts/mutant_equivalence.py --netlist tests/fixtures/lane_mutated.v

.PHONY: check-mutants check-mutants-selftest

# Prove the lane's two surviving mutants against the design
check-mutants:
	mkdir -p $(MUTANT_WORK)
	$(MUTANT_PROOF) --mutant 14 --work $(MUTANT_WORK)/14
	$(MUTANT_PROOF) --mutant 24 --work $(MUTANT_WORK)/24

# Show the proof failing on a mutant that the bench catches
check-mutants-selftest:
	@echo "selftest: mutant equivalence with unload_memory stuck at 0 (mutant 99)"
	mkdir -p $(MUTANT_WORK)
	python3 scripts/expect_failure.py --says tests/cases/lane_mutant_caught.says -- \
	  $(MUTANT_PROOF) --mutant 99 --work $(MUTANT_WORK)/99 > $(MUTANT_WORK)/99.log 2>&1 \
	  || { tail -20 $(MUTANT_WORK)/99.log; exit 1; }
	grep -E "^mutant_equivalence: FAIL|^expect_failure" $(MUTANT_WORK)/99.log
