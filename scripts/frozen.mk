# Frozen outline and pins

FROZEN_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FROZEN_PROJECT := $(abspath $(FROZEN_SOURCE)/..)
FROZEN_BUILD = $(FROZEN_PROJECT)/build/frozen
FROZEN_CONFIG = signoff/cunner_ilm.toml
FROZEN_JOBS ?= 4
FROZEN_CASES = $(wildcard $(FROZEN_PROJECT)/tests/cases/frozen/*.tcl)
# release 1.2's final database, from which the committed DEF was written
FROZEN_DATABASE ?= $(FROZEN_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/release_1_2/6_final.odb
FROZEN_MD5 = 9b7a76f78751ce161f2c73ca757e2ba6
FROZEN_DEF = $(FROZEN_PROJECT)/signoff/release_1_2_outline.def

.PHONY: outline-def frozen-case

outline-def:
	@mkdir -p $(FROZEN_BUILD)
	OUTLINE_DATABASE=$(FROZEN_DATABASE) OUTLINE_MD5=$(FROZEN_MD5) OUTLINE_DEF=$(FROZEN_DEF) \
		openroad -no_splash -threads 1 -exit $(FROZEN_SOURCE)/outline_def.tcl > $(FROZEN_BUILD)/outline_def.log 2>&1 || \
		{ tail -5 $(FROZEN_BUILD)/outline_def.log; exit 1; }
	@grep '^outline_def:' $(FROZEN_BUILD)/outline_def.log

# Each case spoils a copy of the database, and signoff's frozen check must fail on the copy with the
# item and the names that the case expects. The copy is the only file in its results folder, since
# the check reads nothing else.
frozen-case:
	@test -n "$(FROZEN_CASES)" || { echo "frozen: no cases"; exit 1; }
	@test -r $(FROZEN_DATABASE) || { echo "frozen: $(FROZEN_DATABASE) is missing"; exit 2; }
	@cd $(FROZEN_PROJECT) && for case in $(FROZEN_CASES); do \
		name=$$(basename $$case .tcl); \
		set -f; set -- $$(sed -n 's/^# expect: //p' $$case); set +f; \
		item=$${1:-}; \
		names=$$(echo $$@ | cut -s -d' ' -f2-); \
		test -n "$$names" || { echo "frozen: case $$name names no item and port"; exit 1; }; \
		echo "frozen: case $$name, expecting $$item to fail on $$names"; \
		folder=$(FROZEN_BUILD)/case_$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		CASE_SOURCE=$(FROZEN_DATABASE) CASE_DATABASE=$$folder/6_final.odb \
			openroad -no_splash -threads 1 -exit $$case > $$folder/case.log 2>&1; \
		grep '^case:' $$folder/case.log; \
		test -s $$folder/6_final.odb || { echo "frozen: case $$name wrote no database"; exit 1; }; \
		status=0; \
		signoff run $(FROZEN_CONFIG) -j $(FROZEN_JOBS) --only frozen -D results=$$folder --out $$folder/signoff \
			> $$folder/signoff.log 2>&1 || status=$$?; \
		grep 'frozen\|fail' $$folder/signoff.log; \
		test $$status -eq 1 || { echo "frozen: case $$name ended with status $$status, not a failed check"; exit 1; }; \
		line=$$(grep "^ *fail $$item: " $$folder/signoff.log) || \
			{ echo "frozen: case $$name failed, but not on $$item"; exit 1; }; \
		for port in $$names; do \
			case "$$line" in \
				*" $$port ("*) ;; \
				*) echo "frozen: case $$name failed on $$item, but not on $$port"; exit 1 ;; \
			esac; \
		done; \
	done
	@echo "frozen: every case failed as expected"
