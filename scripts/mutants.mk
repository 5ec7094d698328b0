# Equivalence proofs for mutants that the testbench cannot kill, and the
# failing case that every such proof must reject. REVISION=eco runs them on the
# ECO RTL.

MUTANT_PROOF := scripts/mutant_proof/prove_mutant.sh
MUTANT_CASES := tests/cases/mutants
MUTANT_RTL := $(if $(filter eco,$(REVISION)),$(ECO_RTL_DIR)/applied)
MUTANT_PROOF_JOBS ?= 4

# Proofs and their failing cases
MUTANT_PROOFS := mutant93 mutant15 mutant22 seed2_mutant90 seed2_mutant109
MUTANT_PROOF_CASES := mutant25 load_held_count entry16_commit skid_wait_load

# Per proof: relation, registers that may differ between the copies (held by
# the relation instead), macros of the relation, and the unit taken as the top
# where the proof is not on the IN and AG stages of the whole block
COUNT_RELATION := scripts/mutant_proof/count_relation.sv
REPLAY_RELATION := scripts/mutant_proof/replay_relation.sv
SKID_RELATION := scripts/mutant_proof/skid_relation.sv

# Mutant 93 of the default draw: entry 20's count keeps its value over a reset
mutant93_RELATION := $(COUNT_RELATION)
mutant93_LOOSE := w:*count_q?20? w:*held_next_count
mutant93_DEFINES :=

# Mutant 15: bit 6 of the coefficient generator's held count reads as 0
mutant15_RELATION := $(REPLAY_RELATION)
mutant15_LOOSE := w:*g_agen?3?.u_agen.held_next_count
mutant15_DEFINES :=

# Mutant 22: entry 16's count resets to 1
mutant22_RELATION := $(COUNT_RELATION)
mutant22_LOOSE := w:*count_q?16? w:*held_next_count
mutant22_DEFINES := -D COUNT_ENTRY=16

# Mutant 90 of the draw with seed 2: load 0's held count loads in every cycle
seed2_mutant90_RELATION := $(REPLAY_RELATION)
seed2_mutant90_LOOSE := w:*g_agen?0?.u_agen.held_next_count
seed2_mutant90_DEFINES :=

# Mutant 109 of the draw with seed 2: the DMA read queue's skid wait count
# resets to 2
seed2_mutant109_RELATION := $(SKID_RELATION)
seed2_mutant109_LOOSE := w:rd_skid_wait
seed2_mutant109_DEFINES :=
seed2_mutant109_TOP := vlsu_dma

# Mutant 25 inverts a bit of the count committed to entry 20 and is killed by
# the testbench's modes run
mutant25_RELATION := $(mutant93_RELATION)
mutant25_LOOSE := $(mutant93_LOOSE)
mutant25_DEFINES := $(mutant93_DEFINES)

# The fault of mutant 15 on bit 0 of both load generators, of which load 1
# replays (the failing case of mutants 15 and 90)
load_held_count_RELATION := $(REPLAY_RELATION)
load_held_count_LOOSE := w:*g_agen?0?.u_agen.held_next_count w:*g_agen?1?.u_agen.held_next_count
load_held_count_DEFINES :=

# Mutant 25's change moved to entry 16
entry16_commit_RELATION := $(mutant22_RELATION)
entry16_commit_LOOSE := $(mutant22_LOOSE)
entry16_commit_DEFINES := $(mutant22_DEFINES)

# A read enters the skid slot with bit 1 of its wait count inverted (the
# failing case of mutant 109)
skid_wait_load_RELATION := $(seed2_mutant109_RELATION)
skid_wait_load_LOOSE := $(seed2_mutant109_LOOSE)
skid_wait_load_DEFINES := $(seed2_mutant109_DEFINES)
skid_wait_load_TOP := $(seed2_mutant109_TOP)

mutant_proof = RELATION_DEFINES='$($(1)_DEFINES)' PROOF_TOP='$($(1)_TOP)' $(MUTANT_PROOF) $(realpath $(REVISION_BUILD))/mutants/$(2) \
	$(MUTANT_CASES)/$(1).patch $($(1)_RELATION) '$($(1)_LOOSE)' $(RTL_FILES)

.PHONY: prove-mutants prove-mutants-case $(addprefix prove-,$(MUTANT_PROOFS)) \
	$(addprefix prove-case-,$(MUTANT_PROOF_CASES))

# The proofs run side by side, one thread each
prove-mutants: $(MUTANT_RTL)
	@$(MAKE) --no-print-directory -O -j $(MUTANT_PROOF_JOBS) $(addprefix prove-,$(MUTANT_PROOFS))

prove-mutants-case: $(MUTANT_RTL)
	@$(MAKE) --no-print-directory -O -j $(MUTANT_PROOF_JOBS) $(addprefix prove-case-,$(MUTANT_PROOF_CASES))

$(addprefix prove-,$(MUTANT_PROOFS)): prove-%: $(MUTANT_RTL)
	@mkdir -p $(REVISION_BUILD)/mutants
	@$(call mutant_proof,$*,$*)

# Each failing case must not be proved, and a search of six cycles must find
# its difference
$(addprefix prove-case-,$(MUTANT_PROOF_CASES)): prove-case-%: $(MUTANT_RTL)
	@mkdir -p $(REVISION_BUILD)/mutants
	@$(call mutant_proof,$*,$*); status=$$?; \
		if [ $$status -eq 0 ]; then echo "$@: the proof passed on $*"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "$@: the proof gave no answer on $*"; exit 1; fi
	@PROOF_MODE=bmc PROOF_DEPTH=6 $(call mutant_proof,$*,$*_trace); status=$$?; \
		if [ $$status -ne 1 ]; then echo "$@: no difference found on $*"; exit 1; fi; \
		echo "$@: $* was rejected and its difference traced"
