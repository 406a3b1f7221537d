# Equivalence proofs of the mutants that the sign-off draws leave alive (formal/mutants/proofs.toml)

MUTANT_PROOFS ?= hub-3 hub-5 hub-92 top-22 top-94 top-29
MUTANT_BUILD ?= $(BUILD)/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-case

mutant-proofs:
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  if python3 scripts/mutant_proof.py --proof $$proof --build $(MUTANT_BUILD); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mutant-proofs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each proof must reject its cases with a counterexample, among them a change that the
# testbench catches.
mutant-proofs-case:
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  if python3 scripts/mutant_proof.py --proof $$proof --case --build $(MUTANT_BUILD); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mutant-proofs-case: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
