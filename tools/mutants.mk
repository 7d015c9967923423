# the two survivors of the mutation check and the original must prove; three
# mutants that change what the block shows must fail the same proofs
EQ_MUTANTS := original valid_stage clear_stuck last_stage tap_column tap_column_bit

.PHONY: eq-mutants $(addprefix eq-mutant-,$(EQ_MUTANTS))

eq-mutants: $(addprefix eq-mutant-,$(EQ_MUTANTS))

$(addprefix eq-mutant-,$(EQ_MUTANTS)): eq-mutant-%:
	tools/mutant_eq.sh $*
