# Spare cell check

SPARES_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPARES_PROJECT := $(abspath $(SPARES_SOURCE)/..)
SPARES_BUILD ?= $(SPARES_PROJECT)/build/spares
SPARES_DATABASE ?= $(SPARES_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/6_final.odb
SPARES_CHAINS ?= $(dir $(SPARES_DATABASE))scan_chains.txt
SPARES_THREADS ?= 3
SPARES_CASES = $(wildcard $(SPARES_PROJECT)/tests/cases/spares/*.tcl)

# The spares are compared with the placed database, which an ECO variant keeps in base/.
SPARES_REFERENCE ?= $(SPARES_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/3_place.odb
SPARES_RUN = SPARES_REFERENCE=$(SPARES_REFERENCE) SPARES_CHAINS=$(SPARES_CHAINS) \
	openroad -no_splash -threads $(SPARES_THREADS) -exit

.PHONY: spares spares-case

spares:
	@mkdir -p $(SPARES_BUILD)
	SPARES_DATABASE=$(SPARES_DATABASE) $(SPARES_RUN) -log $(SPARES_BUILD)/spares.log $(SPARES_SOURCE)/spare_check.tcl

# Each case spoils a copy of the final database. The check must then exit 1 with the item the case names failed.
spares-case:
	@test -n "$(SPARES_CASES)" || { echo "spares: no cases in tests/cases/spares"; exit 1; }
	@test -r $(SPARES_DATABASE) || { echo "spares: $(SPARES_DATABASE) is missing"; exit 2; }
	@for case in $(SPARES_CASES); do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "spares: case $$name names no item"; exit 1; }; \
		echo "spares: case $$name, expecting a failed $$expect"; \
		folder=$(SPARES_BUILD)/case_$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		CASE_SOURCE=$(SPARES_DATABASE) CASE_DATABASE=$$folder/final.odb \
			openroad -no_splash -threads $(SPARES_THREADS) -exit $$case > $$folder/case.log 2>&1; \
		grep '^case:' $$folder/case.log; \
		test -s $$folder/final.odb || { echo "spares: case $$name wrote no database"; exit 1; }; \
		status=0; \
		SPARES_DATABASE=$$folder/final.odb $(SPARES_RUN) $(SPARES_SOURCE)/spare_check.tcl \
			> $$folder/check.log 2>&1 || status=$$?; \
		grep '^spares: \(FAIL\|could not run\)' $$folder/check.log; \
		test $$status -eq 1 || { echo "spares: case $$name ended with status $$status, not a failed item"; exit 1; }; \
		grep -q "^spares: FAIL $$expect " $$folder/check.log || \
			{ echo "spares: case $$name failed, but not on $$expect"; exit 1; }; \
	done
	@echo "spares: every case failed as expected"
