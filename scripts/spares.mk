# Spare cell check

SPARES_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPARES_PROJECT := $(abspath $(SPARES_SOURCE)/..)
SPARES_BUILD ?= $(SPARES_PROJECT)/build/spares
SPARES_DATABASE ?= $(SPARES_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/6_final.odb
SPARES_CHAINS ?= $(dir $(SPARES_DATABASE))scan_chains.txt
SPARES_THREADS ?= 3
SPARES_CASES = $(wildcard $(SPARES_PROJECT)/tests/cases/spares/*.tcl)
# The list of spares that metal-only changes have used, which the metal ECO stage writes; empty when
# no change was made. It is exported, since the used-spare case spoils a spare that it names.
SPARES_USED ?=
export SPARES_USED

# The spares are compared with the placed database, which an ECO variant keeps in base/.
SPARES_REFERENCE ?= $(SPARES_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/3_place.odb
SPARES_RUN = SPARES_REFERENCE=$(SPARES_REFERENCE) SPARES_CHAINS=$(SPARES_CHAINS) SPARES_USED=$(SPARES_USED) \
	openroad -no_splash -threads $(SPARES_THREADS) -exit

.PHONY: spares spares-case

spares:
	@mkdir -p $(SPARES_BUILD)
	SPARES_DATABASE=$(SPARES_DATABASE) $(SPARES_RUN) -log $(SPARES_BUILD)/spares.log $(SPARES_SOURCE)/spare_check.tcl

# Each case spoils a copy of the final database. The check must then exit 1 with the item the case names failed.
spares-case:
	$(call database_cases,spares,$(SPARES_CASES),$(SPARES_DATABASE),$(SPARES_BUILD),\
		SPARES_DATABASE,$(SPARES_RUN) $(SPARES_SOURCE)/spare_check.tcl,$(SPARES_THREADS))
