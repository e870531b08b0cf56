# Proofs that the survivors of sign-off's mutant check are equivalent mutants, each with a control that must fail

MUTANT_PROOF_JOBS ?= 4
MUTANT_PROOF_LIMIT ?= 600

.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) -B formal/mutants/prove.py --out build/formal/mutants --jobs $(MUTANT_PROOF_JOBS) \
	  --limit $(MUTANT_PROOF_LIMIT)
