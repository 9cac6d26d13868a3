# Power checks

POWER_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
POWER_PROJECT := $(abspath $(POWER_SOURCE)/..)
POWER_RESULTS = $(POWER_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base
POWER_DATABASE ?= $(POWER_RESULTS)/6_final.odb
# The final database comes with its extracted SPEF. Any other database gets estimated parasitics
# unless POWER_SPEF names a file.
POWER_SPEF ?= $(if $(filter $(POWER_RESULTS)/6_final.odb,$(abspath $(POWER_DATABASE))),$(POWER_RESULTS)/6_final.spef)
POWER_BUILD ?= $(POWER_PROJECT)/build/power
POWER_THREADS ?= 4
# required or liberty: the macro power that make func-ir charges
FUNC_IR_MACROS ?= required
POWER_CASES = $(POWER_PROJECT)/tests/cases/power
POWER_REFERENCE = $(POWER_SOURCE)/power/release_1_1.breakdown
# release 1.1's final database, from which the reference table is written
POWER_REFERENCE_DATABASE ?= $(POWER_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/release/6_final.odb
POWER_OPTIONS = --database $(POWER_DATABASE) --spef "$(POWER_SPEF)" --simulator $(POWER_BUILD)/simulator \
	--threads $(POWER_THREADS)

.PHONY: idle-power idle-power-case idle-power-reference shift-ir shift-ir-case func-ir func-ir-case

idle-power:
	$(POWER_SOURCE)/power/idle_power.sh $(POWER_OPTIONS) --reference $(POWER_REFERENCE) --out $(POWER_BUILD)/idle

idle-power-reference:
	$(POWER_SOURCE)/power/idle_reference.sh $(POWER_REFERENCE_DATABASE) $(POWER_REFERENCE) $(POWER_BUILD)/reference \
		$(POWER_BUILD)/reference_simulator $(POWER_THREADS)

shift-ir:
	$(POWER_SOURCE)/power/shift_ir.sh $(POWER_OPTIONS) --out $(POWER_BUILD)/shift

func-ir:
	$(POWER_SOURCE)/power/func_ir.sh $(POWER_OPTIONS) --macros $(FUNC_IR_MACROS) --out $(POWER_BUILD)/func

# A case passes only when its check fails (status 1) for the reason that the case names.
# Status 2 means that the run could not be made.
idle-power-case:
	@cases="$(wildcard $(POWER_CASES)/idle_*.args)"; \
	test -n "$$cases" || { echo "idle_power: no cases in $(POWER_CASES)"; exit 1; }; \
	for case in $$cases; do \
		name=$$(basename $$case .args); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "idle_power: case $$name names no expected failure"; exit 1; }; \
		echo "idle_power: case $$name, expecting a failure with '$$expect'"; \
		log=$(POWER_BUILD)/case_$$name.log; \
		mkdir -p $(POWER_BUILD); \
		status=0; \
		$(POWER_SOURCE)/power/idle_power.sh $(POWER_OPTIONS) --reference $(POWER_REFERENCE) --case $$case \
			--out $(POWER_BUILD)/case_$$name \
			> $$log 2>&1 || status=$$?; \
		grep '^idle_power: \(PASS\|FAIL\)' $$log || true; \
		test $$status -eq 1 || { echo "idle_power: case $$name ended with status $$status, not a failed check"; exit 1; }; \
		grep -q "^idle_power: FAIL .*$$expect" $$log || \
			{ echo "idle_power: case $$name failed, but not with '$$expect'"; exit 1; }; \
	done; \
	echo "idle_power: every case failed as expected"

# Cases of the IR checks are Tcl files named after the check's mode.
define ir_cases
	@cases="$(wildcard $(POWER_CASES)/$(1)_*.tcl)"; \
	test -n "$$cases" || { echo "$(1)_ir: no cases in $(POWER_CASES)"; exit 1; }; \
	for case in $$cases; do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "$(1)_ir: case $$name names no expected failure"; exit 1; }; \
		echo "$(1)_ir: case $$name, expecting a failure with '$$expect'"; \
		log=$(POWER_BUILD)/case_$$name.log; \
		mkdir -p $(POWER_BUILD); \
		status=0; \
		$(POWER_SOURCE)/power/$(1)_ir.sh $(POWER_OPTIONS) --case $$case --out $(POWER_BUILD)/case_$$name \
			> $$log 2>&1 || status=$$?; \
		grep '^$(1)_ir: \(PASS\|FAIL\)' $$log || true; \
		test $$status -eq 1 || { echo "$(1)_ir: case $$name ended with status $$status, not a failed check"; exit 1; }; \
		grep -q "^$(1)_ir: FAIL .*$$expect" $$log || \
			{ echo "$(1)_ir: case $$name failed, but not with '$$expect'"; exit 1; }; \
	done; \
	echo "$(1)_ir: every case failed as expected"
endef

shift-ir-case:
	$(call ir_cases,shift)

func-ir-case:
	$(call ir_cases,func)
