# Equivalence proofs of the mutation test's survivors: make mutant-proofs
PROOFS_WORK ?= build/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-fail
mutant-proofs:
	python3 scripts/mutants/proofs/prove.py --work $(PROOFS_WORK)

# The same script on mutants that change the ports, where every proof must fail
mutant-proofs-fail:
	python3 scripts/mutants/proofs/prove.py --work $(PROOFS_WORK)/fail --proofs scripts/mutants/proofs/seen_to_fail.toml
