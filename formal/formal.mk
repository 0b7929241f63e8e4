# Included by the top Makefile, from the project's root.
BUILD ?= build

.PHONY: mutant-proofs

# SURVIVING MUTANTS
# The idle proof at every MAC_UNITS and the lockstep simulation of the open
# MAC clock gate, outside CI.
mutant-proofs:
	BUILD=$(BUILD) formal/mutant_proofs.sh
