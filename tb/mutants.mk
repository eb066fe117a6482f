# MUTANT PROOFS
# Survivors of the mutant check that no stimulus can expose are settled by a sequential equivalence proof of the
# original and the mutated scope. Each proof runs for minutes, so the target stays outside CI. Two proofs apply
# edits that change the design and must come out different.
.PHONY: mutant-proofs
mutant-proofs:
	python3 tb/mutant_proofs.py --build build/mutant_proofs
