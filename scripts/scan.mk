# Scan shift simulation

SCAN_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_PROJECT := $(abspath $(SCAN_SOURCE)/..)
SCAN_BUILD ?= $(SCAN_PROJECT)/build/scan_shift
SCAN_DATABASE ?= $(SCAN_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/3_place.odb
SCAN_THREADS ?= 4
SCAN_CASES = $(wildcard $(SCAN_PROJECT)/tests/cases/scan/*.tcl)
SCAN_SHIFT = $(SCAN_SOURCE)/scan_shift.sh --database $(SCAN_DATABASE) --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-case

scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_BUILD)/design

# The script exits 1 for a failed chain and 2 for a run that could not be made, so a case must give 1.
scan-shift-case:
	@test -n "$(SCAN_CASES)" || { echo "scan_shift: no cases in tests/cases/scan"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@for case in $(SCAN_CASES); do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "scan_shift: case $$name names no expected chain"; exit 1; }; \
		echo "scan_shift: case $$name, expecting $$expect to fail"; \
		status=0; \
		$(SCAN_SHIFT) --case $$case --out $(SCAN_BUILD)/case_$$name > $(SCAN_BUILD)/case_$$name.log 2>&1 || status=$$?; \
		grep '^scan_shift: chain [0-9]* FAIL\|^scan_shift: FAIL' $(SCAN_BUILD)/case_$$name.log; \
		test $$status -eq 1 || { echo "scan_shift: case $$name ended with status $$status, not a failed chain"; exit 1; }; \
		grep -q "^scan_shift: $$expect FAIL" $(SCAN_BUILD)/case_$$name.log || \
			{ echo "scan_shift: case $$name failed, but not on $$expect"; exit 1; }; \
	done
	@echo "scan_shift: every case failed as expected"
