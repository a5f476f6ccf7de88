# Formal proofs, from the project root

FORMAL_BUILD ?= build/formal

.PHONY: formal formal-selftest

formal:
	FORMAL_BUILD=$(FORMAL_BUILD) bash formal/run.sh

formal-selftest:
	FORMAL_BUILD=$(FORMAL_BUILD) bash formal/run.sh --selftest
