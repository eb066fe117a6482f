# MUTANT PROOFS
# Survivors of the mutant check that no stimulus can expose are settled by a sequential equivalence proof of the
# original and the mutated scope. Each proof runs for minutes, so the target stays outside CI. The last proof
# applies one of the edits to the TA wrapper alone and must come out different.
.PHONY: mutant-proofs
mutant-proofs:
	python3 tb/mutant_proofs.py --build build/mutant_proofs
