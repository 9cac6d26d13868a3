# Cunner-ILM metal-only ECO

# A change rewires pins of cells already placed, spares above all, on a routed final database. Only
# the nets it touches are routed again, every other wire is held as it is, and the result is a
# variant of its own.
METAL_ECO_CHANGE ?=
METAL_ECO_INPUT ?= $(FLOW_ECO)
METAL_ECO_VARIANT ?= metal
METAL_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/cunner_ilm/$(METAL_ECO_VARIANT)
METAL_ECO_WORK = $(FLOW_BUILD)/metal_eco/$(METAL_ECO_VARIANT)
# The router's last iteration. A clean route of a few nets ends in two or three, and a route that
# cannot close spends about a minute on each up to this limit.
METAL_ECO_ROUTE_ITERATIONS ?= 64
# Rounds of route, splice and design rule check. A round after the first routes again only the touched
# nets that the check's markers name, clear of every place marked so far.
METAL_ECO_ROUNDS = 1 2 3
# Tries of the line-end mend after a round's check has marked touched nets. Each try moves every marker
# that is still there to its next edit, and a marker has at most five.
METAL_ECO_MEND_TRIES = 1 2 3 4 5 6
METAL_ECO_SESSION = $(ORFS_RUN) FLOW_VARIANT=$(METAL_ECO_VARIANT) METAL_ECO_WORK=$(METAL_ECO_WORK) \
	METAL_ECO_ROUTE_ITERATIONS=$(METAL_ECO_ROUTE_ITERATIONS)
METAL_ECO_COMPARE = python3 $(FLOW_SOURCE)/metal_eco_compare.py --start $(METAL_ECO_WORK)/start.def \
	--routed $(METAL_ECO_WORK)/routed_*.def --touched $(METAL_ECO_WORK)/touched.txt
METAL_ECO_CASES = $(wildcard $(FLOW_PROJECT)/tests/cases/metal_eco/*.tcl)

# Route the touched nets of the patched database in the work folder, then write and check the variant.
# The final report skips its timing and drop reports: metal-eco-timing times the change, and no
# supply wire changes.
define metal_eco_route
	rm -f $(METAL_ECO_WORK)/reroute.txt $(METAL_ECO_WORK)/markers.txt $(METAL_ECO_WORK)/routed_*.def \
		$(METAL_ECO_WORK)/mend_state.txt $(METAL_ECO_WORK)/mended
	for round in $(METAL_ECO_ROUNDS); do \
		$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_route.tcl RUN_LOG_NAME_STEM=8_2_metal_route_$$round || exit 1; \
		cp $(METAL_ECO_WORK)/routed.def $(METAL_ECO_WORK)/routed_$$round.def; \
		$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_splice.tcl RUN_LOG_NAME_STEM=8_3_metal_splice_$$round \
			METAL_ECO_OUTPUT=$(METAL_ECO_RESULTS)/6_1_fill.odb || exit 1; \
		$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_check.tcl RUN_LOG_NAME_STEM=8_4_metal_check_$$round \
			METAL_ECO_OUTPUT=$(METAL_ECO_RESULTS)/6_1_fill.odb && break; \
		cp $(METAL_ECO_RESULTS)/6_1_fill.odb $(METAL_ECO_WORK)/spliced.odb; \
		rm -f $(METAL_ECO_WORK)/mend_state.txt $(METAL_ECO_WORK)/mended; \
		for try in $(METAL_ECO_MEND_TRIES); do \
			$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_mend.tcl RUN_LOG_NAME_STEM=8_5_metal_mend_$${round}_$$try \
				METAL_ECO_ROUND=$$round METAL_ECO_OUTPUT=$(METAL_ECO_RESULTS)/6_1_fill.odb || break; \
			test ! -e $(METAL_ECO_WORK)/mended || break; \
		done; \
		test -e $(METAL_ECO_WORK)/mended && \
			$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_check.tcl RUN_LOG_NAME_STEM=8_6_metal_check_mended_$$round \
			METAL_ECO_OUTPUT=$(METAL_ECO_RESULTS)/6_1_fill.odb && break; \
		test $$round != $(lastword $(METAL_ECO_ROUNDS)) || \
			{ echo "metal_eco: FAIL design rule markers on touched nets after round $$round"; exit 1; }; \
	done
	cp $(METAL_ECO_WORK)/spares_used.txt $(METAL_ECO_RESULTS)/
	cp -L $(METAL_ECO_INPUT)/6_1_fill.sdc $(METAL_ECO_INPUT)/scan_chains.txt $(METAL_ECO_INPUT)/bump_sources.toml \
		$(METAL_ECO_INPUT)/1_2_yosys.v $(METAL_ECO_INPUT)/1_synth.odb $(METAL_ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) SKIP_REPORT_METRICS=1 PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
		do-6_report do-gds
	$(METAL_ECO_COMPARE) --final $(METAL_ECO_RESULTS)/6_final.def
endef

.PHONY: metal-eco metal-eco-route metal-eco-timing metal-eco-case

metal-eco: flow-liberty
	@test -n "$(METAL_ECO_CHANGE)" || { echo "metal_eco: name the change in METAL_ECO_CHANGE"; exit 1; }
	@test -r $(METAL_ECO_INPUT)/6_final.odb || { echo "metal_eco: no 6_final.odb in $(METAL_ECO_INPUT)"; exit 1; }
	@echo "metal_eco: $(notdir $(METAL_ECO_CHANGE)) on $(METAL_ECO_INPUT) into $(METAL_ECO_RESULTS)"
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_WORK)
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_WORK)
	$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_change.tcl RUN_LOG_NAME_STEM=8_1_metal_change \
		METAL_ECO_START=$(METAL_ECO_INPUT)/6_final.odb METAL_ECO_CHANGE=$(abspath $(METAL_ECO_CHANGE))
	$(metal_eco_route)

# The same from a patched database already in the work folder
metal-eco-route: flow-liberty
	mkdir -p $(METAL_ECO_RESULTS)
	$(metal_eco_route)

# Slack at the touched nets' pins in both modes, on the start and on the variant
metal-eco-timing: flow-liberty
	for database in $(METAL_ECO_INPUT)/6_final.odb $(METAL_ECO_RESULTS)/6_final.odb; do \
		for mode in func shift; do \
			$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_timing.tcl METAL_ECO_TIMED=$$database \
				METAL_ECO_MODE=$$mode RUN_LOG_NAME_STEM=8_4_metal_timing_$${mode}_$$(basename $$(dirname $$database)) || exit 1; \
		done; \
	done

# Each case must make the stage fail with the words it expects: a change that is not metal-only, run
# on the stage's input, a patched database whose touched nets cannot be routed, or a held net
# spoiled in the variant's final database
metal-eco-case: flow-liberty
	@test -n "$(METAL_ECO_CASES)" || { echo "metal_eco: no cases in tests/cases/metal_eco"; exit 1; }
	@test -r $(METAL_ECO_RESULTS)/6_final.odb || { echo "metal_eco: no $(METAL_ECO_RESULTS)/6_final.odb, run metal-eco first"; exit 1; }
	@for case in $(METAL_ECO_CASES); do \
		name=$$(basename $$case .tcl); \
		spoils=$$(sed -n 's/^# spoils: //p' $$case); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		folder=$(METAL_ECO_WORK)/case_$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		echo "metal_eco: case $$name spoils the $$spoils, expecting '$$expect'"; \
		status=0; \
		if test "$$spoils" = change; then \
			$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_change.tcl RUN_LOG_NAME_STEM=case_$$name \
				METAL_ECO_WORK=$$folder METAL_ECO_START=$(METAL_ECO_INPUT)/6_final.odb METAL_ECO_CHANGE=$$case \
				> $$folder/check.log 2>&1 || status=$$?; \
			grep '^case:' $$folder/check.log; \
		elif test "$$spoils" = route; then \
			cp $(METAL_ECO_WORK)/touched.txt $$folder/; \
			$(METAL_ECO_SESSION) RUN_SCRIPT=$$case RUN_LOG_NAME_STEM=case_$$name \
				CASE_SOURCE=$(METAL_ECO_WORK)/patched.odb CASE_DEF=$$folder/patched.def > $$folder/case.log 2>&1 || \
				{ echo "metal_eco: case $$name could not spoil the database"; exit 1; }; \
			grep '^case:' $$folder/case.log; \
			$(METAL_ECO_SESSION) RUN_SCRIPT=$(FLOW_SOURCE)/metal_eco_route.tcl RUN_LOG_NAME_STEM=case_$$name \
				METAL_ECO_WORK=$$folder METAL_ECO_ROUTE_ITERATIONS=3 > $$folder/check.log 2>&1 || status=$$?; \
		elif test "$$spoils" = wires; then \
			$(METAL_ECO_SESSION) RUN_SCRIPT=$$case RUN_LOG_NAME_STEM=case_$$name \
				CASE_SOURCE=$(METAL_ECO_RESULTS)/6_final.odb CASE_DEF=$$folder/final.def > $$folder/case.log 2>&1 || \
				{ echo "metal_eco: case $$name could not spoil the database"; exit 1; }; \
			grep '^case:' $$folder/case.log; \
			$(METAL_ECO_COMPARE) --final $$folder/final.def > $$folder/check.log 2>&1 || status=$$?; \
		else \
			echo "metal_eco: case $$name names no known spoil"; exit 1; \
		fi; \
		grep 'metal_eco: FAIL' $$folder/check.log; \
		test $$status -ne 0 || { echo "metal_eco: case $$name passed, which it should not"; exit 1; }; \
		grep -q "metal_eco: FAIL.*$$expect" $$folder/check.log || \
			{ echo "metal_eco: case $$name failed, but not with '$$expect'"; exit 1; }; \
	done
	@echo "metal_eco: every case failed as expected"
