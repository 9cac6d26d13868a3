# Cunner-ILM design checks

FOURSTATE_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FOURSTATE_PROJECT := $(abspath $(FOURSTATE_SOURCE)/..)
FOURSTATE_BUILD = $(FOURSTATE_PROJECT)/build/fourstate
FOURSTATE_CASES = $(wildcard $(FOURSTATE_PROJECT)/tests/cases/fourstate_*.patch)

.PHONY: fourstate fourstate-case

fourstate:
	$(FOURSTATE_SOURCE)/fourstate_reset.sh --build $(FOURSTATE_BUILD)

# A case passes only on a failed check that names its output. Status 2 means the run could not be made.
fourstate-case:
	@test -n "$(FOURSTATE_CASES)" || { echo "fourstate: no cases in tests/cases"; exit 1; }
	@for case in $(FOURSTATE_CASES); do \
		name=$$(basename $$case .patch); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "fourstate: case $$name names no output"; exit 1; }; \
		echo "fourstate: case $$name, expecting $$expect to stay unknown"; \
		status=0; \
		$(FOURSTATE_SOURCE)/fourstate_reset.sh --build $(FOURSTATE_BUILD) --case $$case || status=$$?; \
		if [ $$status -eq 0 ]; then echo "fourstate: case $$name passed the check, which should have failed"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "fourstate: case $$name could not run"; exit 1; fi; \
		grep -q "unknown.*$$expect" $(FOURSTATE_BUILD)/case_$$name/sim.log || \
			{ echo "fourstate: case $$name failed, but not on $$expect"; exit 1; }; \
	done
	@echo "fourstate: every case failed as expected"
