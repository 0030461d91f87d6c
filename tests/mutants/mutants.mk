# Equivalence proofs of the mutants that the testbench leaves alive (tests/mutants/README.rst)

MUTANT_BUILD ?= build/mutants
MUTANT_TIMEOUT ?= 900

.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs:
	python3 tests/mutants/prove.py 2 6 24 settle --build $(MUTANT_BUILD) --timeout $(MUTANT_TIMEOUT) --jobs 4

# The same checks must refute a tracker whose phase is half a turn off and one that never
# settles.
mutant-proofs-fails:
	python3 tests/mutants/prove.py bad bad_settle --build $(MUTANT_BUILD)-fails --timeout $(MUTANT_TIMEOUT) \
	  --expect REFUTED
