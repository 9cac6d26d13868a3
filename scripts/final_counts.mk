# Final cell counts

FINAL_COUNTS_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FINAL_COUNTS_PROJECT := $(abspath $(FINAL_COUNTS_SOURCE)/..)
FINAL_COUNTS_BUILD ?= $(FINAL_COUNTS_PROJECT)/build/final_counts
FINAL_COUNTS_DATABASE ?= $(FINAL_COUNTS_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/6_final.odb
FINAL_COUNTS_SYNTH ?= $(dir $(FINAL_COUNTS_DATABASE))1_synth.odb
FINAL_COUNTS_THREADS ?= 3
FINAL_COUNTS_CASES = $(wildcard $(FINAL_COUNTS_PROJECT)/tests/cases/final_counts/*.tcl)

# The target utilization is taken from the design configuration through ORFS, only when a recipe runs.
FINAL_COUNTS_TARGET = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FINAL_COUNTS_PROJECT)/flow/config.mk WORK_HOME=$(FINAL_COUNTS_BUILD) \
	print-TARGET_UTILIZATION 2>/dev/null | sed -n 's/^TARGET_UTILIZATION: //p')
FINAL_COUNTS_RUN = TARGET_UTILIZATION='$(FINAL_COUNTS_TARGET)' SYNTH_DATABASE=$(FINAL_COUNTS_SYNTH) \
	openroad -no_splash -threads $(FINAL_COUNTS_THREADS) -exit

.PHONY: final-counts final-counts-case

final-counts:
	@mkdir -p $(FINAL_COUNTS_BUILD)
	FINAL_DATABASE=$(FINAL_COUNTS_DATABASE) $(FINAL_COUNTS_RUN) -log $(FINAL_COUNTS_BUILD)/final_counts.log \
		$(FINAL_COUNTS_SOURCE)/final_counts.tcl

# Each case spoils a copy of the database. The check must then exit 1 with every item the case names failed.
final-counts-case:
	$(call database_cases,final_counts,$(FINAL_COUNTS_CASES),$(FINAL_COUNTS_DATABASE),$(FINAL_COUNTS_BUILD),\
		FINAL_DATABASE,$(FINAL_COUNTS_RUN) $(FINAL_COUNTS_SOURCE)/final_counts.tcl,$(FINAL_COUNTS_THREADS))
