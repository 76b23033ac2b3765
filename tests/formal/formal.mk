# Formal checks of the mutants that no run of the testbench can show

FORMAL = $(BUILD)/formal

.PHONY: formal-mutants

formal-mutants:
	python3 tests/formal/run_formal.py $(FORMAL)
