# Update engine throughput at full lookup load

THROUGHPUT_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THROUGHPUT_PROJECT := $(abspath $(THROUGHPUT_SOURCE)/..)
THROUGHPUT_BUILD ?= $(THROUGHPUT_PROJECT)/build/throughput
THROUGHPUT_THREADS ?= 4
THROUGHPUT_LIMIT ?= 16.0
THROUGHPUT_SEEDS ?= 1000
THROUGHPUT_REPEATING = $(THROUGHPUT_PROJECT)/tests/cases/throughput/repeating_patterns.txt
# the bound at every batch size up to the batch buffer's depth, with the longest wait that a legal
# pattern can give each engine access (7 cycles), or 8 to count a clock gate's wake-up
THROUGHPUT_BOUND_SIZES := $(shell seq 1 128)
THROUGHPUT_BOUND_WAIT ?= 7
THROUGHPUT_CASES = $(wildcard $(THROUGHPUT_PROJECT)/tests/cases/throughput/*.case)
THROUGHPUT = $(THROUGHPUT_SOURCE)/throughput.sh --threads $(THROUGHPUT_THREADS)

.PHONY: throughput throughput-bound throughput-case

throughput:
	$(THROUGHPUT) --limit $(THROUGHPUT_LIMIT) --seeds $(THROUGHPUT_SEEDS) --repeating $(THROUGHPUT_REPEATING) \
		--bound-wait $(THROUGHPUT_BOUND_WAIT) --bound-sizes "$(THROUGHPUT_BOUND_SIZES)" --out $(THROUGHPUT_BUILD)/design

# the bound alone
throughput-bound:
	$(THROUGHPUT) --limit $(THROUGHPUT_LIMIT) --patterns none --sizes "$(THROUGHPUT_BOUND_SIZES)" \
		--bound-wait $(THROUGHPUT_BOUND_WAIT) --out $(THROUGHPUT_BUILD)/bound_wait$(THROUGHPUT_BOUND_WAIT)

# The check exits 1 for a run over the limit and 2 for a run that could not be made, so a case
# must give 1, with a run over the limit at every batch size that it names.
throughput-case:
	@test -n "$(THROUGHPUT_CASES)" || { echo "throughput: no cases in tests/cases/throughput"; exit 1; }
	@mkdir -p $(THROUGHPUT_BUILD)
	@for case in $(THROUGHPUT_CASES); do \
		name=$$(basename $$case .case); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "throughput: case $$name names no batch size"; exit 1; }; \
		echo "throughput: case $$name, expecting batch sizes $$expect over the limit"; \
		status=0; \
		$(THROUGHPUT) --case $$case --out $(THROUGHPUT_BUILD)/case_$$name \
			> $(THROUGHPUT_BUILD)/case_$$name.log 2>&1 || status=$$?; \
		grep '^throughput: \(FAIL\|ERROR\)' $(THROUGHPUT_BUILD)/case_$$name.log | head -10; \
		test $$status -eq 1 || { echo "throughput: case $$name ended with status $$status, not a missed limit"; exit 1; }; \
		for size in $$expect; do \
			grep -q "^throughput: FAIL batch $$size " $(THROUGHPUT_BUILD)/case_$$name.log || \
				{ echo "throughput: case $$name failed, but not at batch size $$size"; exit 1; }; \
		done; \
	done
	@echo "throughput: every case failed as expected"
