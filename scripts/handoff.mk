# Hand-off views

HANDOFF_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PROJECT := $(abspath $(HANDOFF_SOURCE)/..)
HANDOFF_BUILD ?= $(HANDOFF_PROJECT)/build/handoff
HANDOFF_DATABASE ?= $(HANDOFF_PROJECT)/build/cunner_ilm/results/asap7/cunner_ilm/base/6_final.odb
HANDOFF_RESULTS = $(patsubst %/,%,$(dir $(HANDOFF_DATABASE)))
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_FLOW_SPEF ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_CHAINS ?= $(HANDOFF_RESULTS)/scan_chains.txt
HANDOFF_THREADS ?= 3
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_EARLY_CORNERS = slow fast
HANDOFF_WORK = $(HANDOFF_BUILD)/work

# Platform variables are taken from ORFS with the design configuration, only when a recipe runs.
handoff_variable = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(HANDOFF_PROJECT)/flow/config.mk WORK_HOME=$(HANDOFF_BUILD) \
	print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
HANDOFF_MACRO_LIBS = $(call handoff_variable,ADDITIONAL_LIBS)
HANDOFF_LIBS_slow = $(call handoff_variable,WC_NLDM_LIB_FILES) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_typical = $(call handoff_variable,TC_NLDM_LIB_FILES) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_fast = $(call handoff_variable,BC_NLDM_LIB_FILES) $(HANDOFF_MACRO_LIBS)

HANDOFF_VIEWS = cunner_ilm.gds cunner_ilm.lef cunner_ilm.v cunner_ilm_pg.v cunner_ilm.spef \
	cunner_ilm_scan_chains.txt cunner_ilm_scan.def $(foreach mode,$(HANDOFF_MODES),cunner_ilm_$(mode).sdc \
	$(foreach corner,$(HANDOFF_CORNERS),cunner_ilm_$(mode)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_EARLY_CORNERS),cunner_ilm_$(mode)_$(corner)_early.lib))

# Each session reads one corner, because a timing model written with several corners loaded
# takes the slow delays into the fast view.
HANDOFF_SESSION = HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_OUT=$(HANDOFF_BUILD) \
	HANDOFF_SPEF=$(HANDOFF_BUILD)/cunner_ilm.spef HANDOFF_FLOW_SPEF=$(HANDOFF_FLOW_SPEF) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES='$(call handoff_variable,RCX_RULES)' \
	LAYER_RC=$(HANDOFF_PROJECT)/flow/layer_rc.tcl \
	openroad -no_splash -threads $(HANDOFF_THREADS) -exit

# One timing view session (view, mode, corner, log name), with only that corner's libraries loaded
handoff_timing = HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF_WORK)/$(2)_model.sdc \
	HANDOFF_EARLY=$(if $(filter $(3),$(HANDOFF_EARLY_CORNERS)),1,0) \
	HANDOFF_LIBS='$(HANDOFF_LIBS_$(3))' $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/$(4).log \
	$(HANDOFF_SOURCE)/handoff.tcl > $(HANDOFF_WORK)/session.out 2>&1 || \
	{ tail -3 $(HANDOFF_WORK)/session.out; echo "handoff: $(1) $(2) at $(3) failed, see $(HANDOFF_WORK)/$(4).log"; exit 1; }; \
	grep '^handoff:' $(HANDOFF_WORK)/$(4).log;

.PHONY: handoff

# write_timing_model counts a port's driving cell into every arc, so the models are written from
# copies of the constraints without set_driving_cell.
handoff:
	@test -r $(HANDOFF_DATABASE) || { echo "handoff: $(HANDOFF_DATABASE) is missing"; exit 2; }
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_VIEWS))
	@echo "handoff: views of $(HANDOFF_DATABASE) into $(HANDOFF_BUILD)"

	@echo "handoff: layout"
	@if [ -r $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_BUILD)/cunner_ilm.gds; \
		else echo "handoff: $(HANDOFF_GDS) is missing"; fi

	@echo "handoff: scan chains traced on the layout"
	@HANDOFF_VIEW=scan HANDOFF_CHAINS=$(HANDOFF_CHAINS) HANDOFF_LIBS='$(HANDOFF_LIBS_typical)' $(HANDOFF_SESSION) \
		-log $(HANDOFF_WORK)/scan.log $(HANDOFF_SOURCE)/handoff.tcl > $(HANDOFF_WORK)/session.out 2>&1 || \
		{ tail -3 $(HANDOFF_WORK)/session.out; echo "handoff: scan chains failed, see $(HANDOFF_WORK)/scan.log"; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/scan.log

	@echo "handoff: abstract, netlists and parasitics"
	@HANDOFF_VIEW=physical HANDOFF_LIBS='$(HANDOFF_LIBS_slow)' $(HANDOFF_SESSION) \
		-log $(HANDOFF_WORK)/physical.log $(HANDOFF_SOURCE)/handoff.tcl > $(HANDOFF_WORK)/session.out 2>&1 || \
		{ tail -3 $(HANDOFF_WORK)/session.out; echo "handoff: physical views failed, see $(HANDOFF_WORK)/physical.log"; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/physical.log

	@echo "handoff: constraints of each mode, resolved at every corner"
	@for mode in $(HANDOFF_MODES); do \
		HANDOFF_VIEW=constraints HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_PROJECT)/constraints/$$mode.sdc \
			HANDOFF_LIBS_slow='$(HANDOFF_LIBS_slow)' HANDOFF_LIBS_typical='$(HANDOFF_LIBS_typical)' \
			HANDOFF_LIBS_fast='$(HANDOFF_LIBS_fast)' $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/$$mode.log \
			$(HANDOFF_SOURCE)/handoff.tcl > $(HANDOFF_WORK)/session.out 2>&1 || \
			{ tail -3 $(HANDOFF_WORK)/session.out; echo "handoff: $$mode constraints failed, see $(HANDOFF_WORK)/$$mode.log"; exit 1; }; \
		grep '^handoff:' $(HANDOFF_WORK)/$$mode.log; \
	done

	@echo "handoff: timing models of each mode at each corner"
	@for mode in $(HANDOFF_MODES); do \
		source=$(HANDOFF_PROJECT)/constraints/$$mode.sdc; \
		if grep -q 'set_driving_cell.*\\$$' $$source; then echo "handoff: $$source continues a set_driving_cell line"; exit 2; fi; \
		sed '/^[[:space:]]*set_driving_cell/d' $$source > $(HANDOFF_WORK)/$${mode}_model.sdc; \
		echo "handoff: $$(grep -c set_driving_cell $$source) set_driving_cell lines left out of $$mode"; \
	done
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,model,$(mode),$(corner),$(mode)_$(corner))))

	@echo "handoff: late clock-to-out of each model, and early views at the slow and fast corners"
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,arcs,$(mode),$(corner),$(mode)_$(corner)_arcs)))

	@echo "handoff: views written"
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
		if [ -s $(HANDOFF_BUILD)/$$view ]; then \
			printf 'handoff: %-34s %12s bytes\n' $$view $$(stat -c %s $(HANDOFF_BUILD)/$$view); \
		else \
			echo "handoff: $$view is missing or empty"; missing=$$((missing + 1)); \
		fi; \
	done; \
	test $$missing -eq 0 || { echo "handoff: $$missing views missing"; exit 1; }
	@echo "handoff: every view written"

# Hand-off views read back
HANDOFF_CHECK_BUILD ?= $(HANDOFF_PROJECT)/build/handoff_check
HANDOFF_CHECK_CASES = $(wildcard $(HANDOFF_PROJECT)/tests/cases/handoff/*.sh)
HANDOFF_CHECK = CHECK_LEFS='$(call handoff_variable,TECH_LEF) $(call handoff_variable,SC_LEF) \
	$(call handoff_variable,ADDITIONAL_LEFS)' CHECK_LIBS_slow='$(HANDOFF_LIBS_slow)' \
	CHECK_LIBS_typical='$(HANDOFF_LIBS_typical)' CHECK_LIBS_fast='$(HANDOFF_LIBS_fast)' \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(HANDOFF_SOURCE)/handoff_check.sh --views $(HANDOFF_BUILD) --threads $(HANDOFF_THREADS)

.PHONY: handoff-check handoff-check-case

handoff-check:
	$(HANDOFF_CHECK) --out $(HANDOFF_CHECK_BUILD)/views

# The script exits 1 for a failed view and 2 for a check that could not run, so a case must give 1.
handoff-check-case:
	@test -n "$(HANDOFF_CHECK_CASES)" || { echo "handoff_check: no cases in tests/cases/handoff"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_BUILD)
	@for case in $(HANDOFF_CHECK_CASES); do \
		name=$$(basename $$case .sh); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		stages=$$(sed -n 's/^# stages: //p' $$case); \
		test -n "$$expect" && test -n "$$stages" || { echo "handoff_check: case $$name names no view or stages"; exit 1; }; \
		echo "handoff_check: case $$name, expecting $$expect to fail"; \
		status=0; \
		$(HANDOFF_CHECK) --case $$case --stages "$$stages" --out $(HANDOFF_CHECK_BUILD)/case_$$name \
			> $(HANDOFF_CHECK_BUILD)/case_$$name.log 2>&1 || status=$$?; \
		grep "^handoff_check: \S* FAIL\|could not run" $(HANDOFF_CHECK_BUILD)/case_$$name.log; \
		test $$status -eq 1 || { echo "handoff_check: case $$name ended with status $$status, not a failed view"; exit 1; }; \
		grep -q "^handoff_check: $$expect FAIL" $(HANDOFF_CHECK_BUILD)/case_$$name.log || \
			{ echo "handoff_check: case $$name failed, but not on $$expect"; exit 1; }; \
	done
	@echo "handoff_check: every case failed as expected"

# Port timing of the views against release 1.2's, whose arcs are committed as a table written by
# make handoff-reference-table from release 1.2's views (HANDOFF_REFERENCE_VIEWS). The report lists
# every port whose delay or constraint moved by more than HANDOFF_COMPARE_LIMIT ps in some view.
HANDOFF_REFERENCE_TABLE = $(HANDOFF_PROJECT)/signoff/release_1_2_ports.txt.gz
HANDOFF_REFERENCE_VIEWS ?=
HANDOFF_REFERENCE_MD5 ?=
HANDOFF_COMPARE_LIMIT = 10
HANDOFF_COMPARE_BUILD ?= $(HANDOFF_PROJECT)/build/handoff_compare
HANDOFF_COMPARE = python3 $(HANDOFF_SOURCE)/handoff_compare.py

.PHONY: handoff-reference-table handoff-compare handoff-compare-case

handoff-reference-table:
	@test -d "$(HANDOFF_REFERENCE_VIEWS)" || { echo "handoff_compare: name release 1.2's views in HANDOFF_REFERENCE_VIEWS"; exit 2; }
	@test -n "$(HANDOFF_REFERENCE_MD5)" || { echo "handoff_compare: give the MD5 of the database they were written from in HANDOFF_REFERENCE_MD5"; exit 2; }
	$(HANDOFF_COMPARE) table --views $(HANDOFF_REFERENCE_VIEWS) --table $(HANDOFF_REFERENCE_TABLE) \
		--source "release 1.2, written by make handoff from 6_final.odb with MD5 $(HANDOFF_REFERENCE_MD5)"

handoff-compare:
	@mkdir -p $(HANDOFF_COMPARE_BUILD)
	$(HANDOFF_COMPARE) compare --views $(HANDOFF_BUILD) --table $(HANDOFF_REFERENCE_TABLE) \
		--limit $(HANDOFF_COMPARE_LIMIT) --out $(HANDOFF_COMPARE_BUILD)/moved.txt

# The views against a table of their own, then a copy whose setup of lookup_valid[0] at the slow
# corner is 20 ps later: the first must list no port, the second that port alone.
handoff-compare-case:
	@mkdir -p $(HANDOFF_COMPARE_BUILD)/case
	$(HANDOFF_COMPARE) table --views $(HANDOFF_BUILD) --table $(HANDOFF_COMPARE_BUILD)/case/own.txt.gz --source "the views under test"
	$(HANDOFF_COMPARE) compare --views $(HANDOFF_BUILD) --table $(HANDOFF_COMPARE_BUILD)/case/own.txt.gz \
		--limit $(HANDOFF_COMPARE_LIMIT) --out $(HANDOFF_COMPARE_BUILD)/case/own.txt > $(HANDOFF_COMPARE_BUILD)/case/own.log
	@grep -q "^handoff_compare: 0 ports moved" $(HANDOFF_COMPARE_BUILD)/case/own.log || \
		{ echo "handoff_compare: the views moved against their own table"; exit 1; }
	rm -rf $(HANDOFF_COMPARE_BUILD)/case/views && cp -r $(HANDOFF_BUILD) $(HANDOFF_COMPARE_BUILD)/case/views
	python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
		start = text.index("pin(\"lookup_valid[0]\")"); setup = text.index("setup_rising", start); \
		value = re.compile(r"values\(\"(-?[0-9.]+)\"\)").search(text, setup); \
		text = text[:value.start(1)] + "%.5f" % (float(value.group(1)) + 20.0) + text[value.end(1):]; \
		open(path, "w").write(text)' $(HANDOFF_COMPARE_BUILD)/case/views/cunner_ilm_func_slow.lib
	$(HANDOFF_COMPARE) compare --views $(HANDOFF_COMPARE_BUILD)/case/views --table $(HANDOFF_COMPARE_BUILD)/case/own.txt.gz \
		--limit $(HANDOFF_COMPARE_LIMIT) --out $(HANDOFF_COMPARE_BUILD)/case/spoiled.txt > $(HANDOFF_COMPARE_BUILD)/case/spoiled.log
	@grep "^handoff_compare: moved\|ports moved" $(HANDOFF_COMPARE_BUILD)/case/spoiled.log
	@grep -q "^handoff_compare: 1 ports moved" $(HANDOFF_COMPARE_BUILD)/case/spoiled.log && \
		grep -q "^handoff_compare: moved lookup_valid\[0\]: 20.0 ps" $(HANDOFF_COMPARE_BUILD)/case/spoiled.log || \
		{ echo "handoff_compare: the spoiled setup of lookup_valid[0] was not listed alone"; exit 1; }
	@echo "handoff_compare: the case listed the spoiled port alone"
