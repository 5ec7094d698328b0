# Equivalence proofs for mutants that the testbench cannot kill, and the
# failing case that every such proof must reject

MUTANT_PROOF := scripts/mutant_proof/prove_mutant.sh
MUTANT_CASES := tests/cases/mutants
COUNT_RELATION := scripts/mutant_proof/count_relation.sv

# Registers that may differ between the copies, held by the relation instead
COUNT_LOOSE := w:*count_q?20? w:*held_next_count

.PHONY: prove-mutants prove-mutants-case

# Mutant 93 of the default draw: entry 20's count keeps its value over a reset
prove-mutants:
	@mkdir -p $(BUILD)/mutants
	@$(MUTANT_PROOF) $(realpath $(BUILD))/mutants/mutant93 $(MUTANT_CASES)/mutant93.patch $(COUNT_RELATION) \
		'$(COUNT_LOOSE)' $(RTL_FILES)

# Mutant 24 inverts a bit of the count committed to entry 20 and is killed by
# the testbench's modes run. The proof must not pass on it, and a search of
# six cycles must find the difference.
prove-mutants-case:
	@mkdir -p $(BUILD)/mutants
	@$(MUTANT_PROOF) $(realpath $(BUILD))/mutants/mutant24 $(MUTANT_CASES)/mutant24.patch $(COUNT_RELATION) \
		'$(COUNT_LOOSE)' $(RTL_FILES); status=$$?; \
		if [ $$status -eq 0 ]; then echo "prove-mutants-case: the proof passed on mutant 24"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "prove-mutants-case: the proof gave no answer on mutant 24"; exit 1; fi
	@PROOF_MODE=bmc PROOF_DEPTH=6 $(MUTANT_PROOF) $(realpath $(BUILD))/mutants/mutant24_trace \
		$(MUTANT_CASES)/mutant24.patch $(COUNT_RELATION) '$(COUNT_LOOSE)' $(RTL_FILES); status=$$?; \
		if [ $$status -ne 1 ]; then echo "prove-mutants-case: no difference found on mutant 24"; exit 1; fi; \
		echo "prove-mutants-case: mutant 24 was rejected and its difference traced"
