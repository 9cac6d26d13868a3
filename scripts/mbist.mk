# MBIST planted-fault sweep

MBIST_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MBIST_PROJECT := $(abspath $(MBIST_SOURCE)/..)
MBIST_BUILD ?= $(MBIST_PROJECT)/build/mbist_faults
MBIST_DATABASE ?= $(MBIST_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/6_final.odb
MBIST_THREADS ?= 2
MBIST_CASES = $(wildcard $(MBIST_PROJECT)/tests/cases/mbist/*.tcl)
MBIST_FAULTS = $(MBIST_SOURCE)/mbist_faults.sh --database $(MBIST_DATABASE) --threads $(MBIST_THREADS)

.PHONY: mbist-faults mbist-faults-case

mbist-faults:
	$(MBIST_FAULTS) --out $(MBIST_BUILD)/design

# The sweep exits 1 for a missed or misplaced fault and 2 for a run that could not be made,
# so a case must give 1 and name its macro.
mbist-faults-case:
	@test -n "$(MBIST_CASES)" || { echo "mbist_faults: no cases in tests/cases/mbist"; exit 1; }
	@mkdir -p $(MBIST_BUILD)
	@for case in $(MBIST_CASES); do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "mbist_faults: case $$name names no macro"; exit 1; }; \
		echo "mbist_faults: case $$name, expecting $$expect to fail"; \
		status=0; \
		$(MBIST_FAULTS) --case $$case --macro "$$expect" --out $(MBIST_BUILD)/case_$$name \
			> $(MBIST_BUILD)/case_$$name.log 2>&1 || status=$$?; \
		grep '^case:\|^mbist_faults: .* FAIL' $(MBIST_BUILD)/case_$$name.log; \
		test $$status -eq 1 || { echo "mbist_faults: case $$name ended with status $$status, not a failed sweep"; exit 1; }; \
		grep -qF "mbist_faults: $$expect FAIL" $(MBIST_BUILD)/case_$$name.log || \
			{ echo "mbist_faults: case $$name failed, but not on $$expect"; exit 1; }; \
	done
	@echo "mbist_faults: every case failed as expected"
