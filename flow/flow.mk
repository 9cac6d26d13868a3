# Cunner-ILM physical flow

FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_SOURCE)/..)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/cunner_ilm
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/cunner_ilm/base
FLOW_THREADS = 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_RTL ?=
FLOW_CONSTRAINTS = $(wildcard $(FLOW_PROJECT)/constraints/*.sdc)
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_CASES = $(wildcard $(FLOW_PROJECT)/tests/cases/*.tcl)
FLOW_SELF = $(MAKE) --no-print-directory -f $(FLOW_SOURCE)/flow.mk FLOW_BUILD=$(FLOW_BUILD) \
	$(if $(FLOW_RTL),FLOW_RTL='$(FLOW_RTL)')

# The platform assigns DONT_USE_CELLS outright, so the barred flop only sticks from the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk \
	WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(FLOW_RTL),VERILOG_FILES='$(FLOW_RTL)')

# ORFS runs a script through tee, so pipefail is needed for a failing check to stop make.
ORFS_RUN = $(ORFS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

.PHONY: flow-bump-sources flow-liberty flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-eco early \
	floorplan-check floorplan-check-cases flow-clean

flow-synth: flow-liberty
	@echo "flow: synthesis into $(FLOW_BUILD)"
	$(ORFS) synth
	$(FLOW_SELF) $(FLOW_RESULTS)/synth.checked
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v

# Copy the register libraries with the clock gates' clock arcs unconditional, and stop if a copy
# has no such arc, since the platform's libraries would then have changed.
FLOW_LIBERTY = $(FLOW_BUILD)/liberty
FLOW_GATE_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
FLOW_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";

$(FLOW_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(FLOW_LIBERTY)
	@count=$$(grep -c '$(FLOW_GATE_CONDITION)' $<); \
	test "$$count" -gt 0 || { echo "flow: no clock gate arc with a condition in $<"; exit 1; }; \
	sed '/$(FLOW_GATE_CONDITION)/d' $< > $@.tmp && mv $@.tmp $@; \
	echo "flow: $(notdir $@) with $$count clock gate arcs made unconditional"

flow-liberty: $(addprefix $(FLOW_LIBERTY)/,$(FLOW_GATE_LIBRARIES))

flow-floorplan: flow-synth
	@echo "flow: floorplan, macros, taps and power grid"
	$(ORFS) floorplan

flow-place: flow-floorplan
	@echo "flow: global placement, scan insertion, repair and legalization"
	$(ORFS) place
	$(FLOW_SELF) $(FLOW_RESULTS)/place.checked

flow-cts: flow-place flow-liberty
	@echo "flow: clock trees, SRAM clocks on the register trees, functional repair"
	$(ORFS) cts
	$(FLOW_SELF) $(FLOW_RESULTS)/shift_hold.done

# The repair rewrites 4_cts.odb in place, so the stamp is touched after it.
$(FLOW_RESULTS)/shift_hold.done: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_SOURCE)/shift_hold.tcl
	@echo "flow: shift-mode hold repair after the tree"
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/shift_hold.tcl CHECK_DATABASE=4_cts.odb RUN_LOG_NAME_STEM=4_2_shift_hold
	touch $@

flow-grt: flow-cts
	@echo "flow: global routing, repair, shift-mode hold"
	$(ORFS) grt

flow-route: flow-grt
	@echo "flow: detailed routing"
	$(ORFS) route

flow-final: flow-route
	@echo "flow: fill, final report and GDS"
	$(ORFS) finish

# Repair the routed design with its extracted wires, in three rounds of sessions, each mode in a
# session of its own with its sign-off constraints. A clock session ahead of them downsizes the tree
# builder's delay chains, brings the port registers to the mean and trims the trunk's delay chain
# until the mean arrival is release 1.2's on the extracted wires. The first round brings the port registers to the
# functional clock's mean latency, repairs shift hold, then functional slew, capacitance, setup and
# hold, and routes every signal net again from a new global route (variant eco1). Its repairs were
# timed with the changed clock nets unrouted, which left run E 80 ps short of hold after the route,
# so the second round repairs shift hold and the functional checks again on the routed and extracted
# clock trees and routes everything again (variant eco2). Its repair leaves 25 ps of setup slack for
# that route: with none, run E's setup moved from +0.015 ps at the repair to -25 ps after it. The
# third round repairs what the second route leaves, on its extracted wires and with every move of
# the repair, and routes every net again along the guides that the database keeps, so that the
# wires change little (variant eco3). That route still moved the rebuild's setup by 31 ps, and on
# abb20c6's database it took the worst hold at FF from the repair's +10 ps margin to -6.4 ps, on a
# scan hop with no cell between the flops, whose two clock branches were routed again. The third
# round therefore repairs hold to +22 ps, which leaves the +5 ps target after such a move. A last
# session swaps threshold voltages alone on the extracted wires, which changes no footprint and no
# wire (variant eco): setup paths below +22 ps at SS and hold paths below +7 ps at FF, each kept
# only where the other check stays above its figure.
FLOW_ECO1 = $(FLOW_BUILD)/results/asap7/cunner_ilm/eco1
FLOW_ECO2 = $(FLOW_BUILD)/results/asap7/cunner_ilm/eco2
FLOW_ECO3 = $(FLOW_BUILD)/results/asap7/cunner_ilm/eco3
FLOW_ECO = $(FLOW_BUILD)/results/asap7/cunner_ilm/eco
FLOW_ECO_OPTIONS = ECO_SLEW_MARGIN=10
FLOW_ECO_HOLD_MARGIN = 22
FLOW_ECO_SESSION = $(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/eco_repair.tcl $(FLOW_ECO_OPTIONS)

# The views that the final report and the stream read beside the routed database
define flow_eco_views
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(1)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/bump_sources.toml $(FLOW_RESULTS)/scan_chains.txt $(1)/
	ln -sf ../base/1_2_yosys.v $(1)/1_2_yosys.v
	ln -sf ../base/1_synth.odb $(1)/1_synth.odb
endef

# One round of shift hold and functional repair: the round's folder, its input, its stem, the
# functional session's options, the hold margin of both sessions in ps (empty for the flow's own)
define flow_eco_round
	$(FLOW_ECO_SESSION) RUN_LOG_NAME_STEM=$(3)_shift ECO_REFERENCE=$(1)/routed_cells.txt \
		ECO_INPUT=$(2) ECO_SDC=$(FLOW_PROJECT)/constraints/shift.sdc ECO_REPAIR=hold ECO_HOLD_MARGIN=$(5) \
		ECO_ROUTE=0 ECO_OUTPUT=$(1)/eco_shift.odb
	$(FLOW_ECO_SESSION) RUN_LOG_NAME_STEM=$(3)_func ECO_REFERENCE=$(1)/routed_cells.txt \
		ECO_INPUT=$(1)/eco_shift.odb ECO_SDC=$(FLOW_PROJECT)/constraints/func.sdc ECO_REPAIR=full $(4) \
		ECO_HOLD_MARGIN=$(5) ECO_OUTPUT=$(1)/6_1_fill.odb
	$(call flow_eco_views,$(1))
endef

flow-eco: flow-final
	@echo "flow: timing ECO on the routed design into $(FLOW_ECO1), $(FLOW_ECO2), $(FLOW_ECO3), then $(FLOW_ECO)"
	rm -rf $(FLOW_ECO1) $(FLOW_ECO2) $(FLOW_ECO3) $(FLOW_ECO)
	mkdir -p $(FLOW_ECO1) $(FLOW_ECO2) $(FLOW_ECO3) $(FLOW_ECO)
	$(FLOW_ECO_SESSION) RUN_LOG_NAME_STEM=7_0_eco_clocks ECO_REFERENCE=$(FLOW_ECO1)/routed_cells.txt \
		ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_PROJECT)/constraints/func.sdc ECO_REPAIR=clocks ECO_ROUTE=0 \
		ECO_OUTPUT=$(FLOW_ECO1)/eco_clocks.odb
	$(call flow_eco_round,$(FLOW_ECO1),$(FLOW_ECO1)/eco_clocks.odb,7_1_eco,\
		ECO_MUX_BUFFERS=0 ECO_SETUP_MARGIN=0 ECO_ALL_MOVES=0 ECO_ROUTE=1 ECO_REROUTE=1,)
	$(ORFS) FLOW_VARIANT=eco1 do-6_report
	$(call flow_eco_round,$(FLOW_ECO2),$(FLOW_ECO1)/6_final.odb,7_4_eco,\
		ECO_MUX_BUFFERS=1 ECO_SETUP_MARGIN=25 ECO_ALL_MOVES=0 ECO_ROUTE=1 ECO_REROUTE=1,)
	$(call flow_eco_round,$(FLOW_ECO3),$(FLOW_ECO2)/6_1_fill.odb,7_7_eco,\
		ECO_MUX_BUFFERS=1 ECO_SETUP_MARGIN=25 ECO_ALL_MOVES=1 ECO_ROUTE=1 ECO_REROUTE=0,$(FLOW_ECO_HOLD_MARGIN))
	$(FLOW_ECO_SESSION) RUN_LOG_NAME_STEM=7_8_eco_vt ECO_REFERENCE=$(FLOW_ECO)/routed_cells.txt \
		ECO_INPUT=$(FLOW_ECO3)/6_1_fill.odb ECO_SDC=$(FLOW_PROJECT)/constraints/func.sdc ECO_REPAIR=vt ECO_VT_SETUP=22 ECO_VT_HOLD=7 \
		ECO_ROUTE=0 ECO_OUTPUT=$(FLOW_ECO)/vt_swaps.txt
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/vt_apply.tcl RUN_LOG_NAME_STEM=7_8_eco_vt_apply \
		ECO_INPUT=$(FLOW_ECO3)/6_1_fill.odb ECO_SWAPS=$(FLOW_ECO)/vt_swaps.txt ECO_OUTPUT=$(FLOW_ECO)/6_1_fill.odb
	$(call flow_eco_views,$(FLOW_ECO))
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	@echo "flow: timing of the repaired design in each mode, with its extracted wires"
	for mode in func shift; do \
		$(FLOW_ECO_SESSION) RUN_LOG_NAME_STEM=7_9_eco_$$mode ECO_REFERENCE=$(FLOW_ECO)/routed_cells.txt \
			ECO_INPUT=$(FLOW_ECO)/6_final.odb ECO_SDC=$(FLOW_PROJECT)/constraints/$$mode.sdc ECO_REPAIR=none \
			ECO_ROUTE=0 ECO_OUTPUT=$(FLOW_ECO)/report_$$mode.odb || exit 1; \
	done

$(FLOW_RESULTS)/synth.checked: $(FLOW_RESULTS)/1_synth.odb $(FLOW_CONSTRAINTS)
	$(ORFS) synth-report
	@echo "flow: constraints on the synthesized netlist"
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/check_constraints.tcl CHECK_DATABASE=1_synth.odb CHECK_MODE=func
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/check_constraints.tcl CHECK_DATABASE=1_synth.odb CHECK_MODE=shift
	touch $@

$(FLOW_RESULTS)/place.checked: $(FLOW_PLACED) $(FLOW_CONSTRAINTS)
	@echo "flow: constraints on the placed netlist"
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/check_constraints.tcl CHECK_DATABASE=3_place.odb CHECK_MODE=func
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/check_constraints.tcl CHECK_DATABASE=3_place.odb CHECK_MODE=shift
	@echo "flow: timing and image after placement"
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/report_placed.tcl CHECK_DATABASE=3_place.odb
	touch $@

# Clock figures of a database at each corner, each corner in a session of its own. A database
# before the trees is timed with ideal clocks.
CLOCK_STAGE ?= 4_cts
CLOCK_DATABASE ?= $(FLOW_RESULTS)/$(CLOCK_STAGE).odb
CLOCK_BUILT ?= $(if $(filter 3_place,$(CLOCK_STAGE)),0,1)
CLOCK_SPEF ?=
CLOCK_LABEL ?= $(CLOCK_STAGE)
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/cunner_ilm/base

.PHONY: clock-report enable-reference enable-timing-place enable-timing-cts enable-timing-case
clock-report: flow-liberty
	@test -r $(CLOCK_DATABASE) || { echo "clock_report: $(CLOCK_DATABASE) is missing"; exit 2; }
	@for corner in SS TT FF; do \
		$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_LABEL)_$$corner \
			CLOCK_CORNER=$$corner CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_BUILT=$(CLOCK_BUILT) CLOCK_SPEF=$(CLOCK_SPEF) \
			> /dev/null 2>&1 || { echo "clock_report: the $$corner session failed, see $(FLOW_LOGS)/clock_report_$(CLOCK_LABEL)_$$corner.log"; exit 2; }; \
		grep '^clock_report:' $(FLOW_LOGS)/clock_report_$(CLOCK_LABEL)_$$corner.log; \
	done

# Root gate enable timing, in each mode at the slow and fast corners. At placement the registers
# take release 1.2's latencies and the gates the planned trunk's; after the trees they take the
# built trees. Release 1.2's latencies are committed in flow/enable_reference, written by
# make flow-enable-reference from its final database and parasitics.
ENABLE_REFERENCE ?= $(FLOW_BUILD)/results/asap7/cunner_ilm/release_1_2/6_final.odb
ENABLE_BUILD = $(FLOW_BUILD)/enable
ENABLE_CTS_STAGE ?= 4_cts
ENABLE_CASES = $(wildcard $(FLOW_PROJECT)/tests/cases/enable/*)
ENABLE_NAMES = $(foreach mode,func shift,$(foreach corner,SS FF,reference_$(mode)_$(corner)))
ENABLE_COMMITTED = $(FLOW_SOURCE)/enable_reference

$(ENABLE_BUILD)/reference_%.txt: $(ENABLE_COMMITTED)/reference_%.txt.gz
	@mkdir -p $(ENABLE_BUILD)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

ENABLE_TABLES = $(foreach name,$(ENABLE_NAMES),$(ENABLE_BUILD)/$(name).txt)
enable-reference: $(ENABLE_TABLES)

# Write release 1.2's register latencies again from its final database, one session a mode and corner
.PHONY: flow-enable-reference
flow-enable-reference: flow-liberty
	@test -r $(ENABLE_REFERENCE) || { echo "enable_timing: could not run, $(ENABLE_REFERENCE) is missing"; exit 2; }
	@mkdir -p $(ENABLE_BUILD)/written $(ENABLE_COMMITTED)
	@md5=$$(md5sum < $(ENABLE_REFERENCE) | cut -d' ' -f1); \
	for name in $(ENABLE_NAMES); do \
		mode=$$(echo $$name | cut -d_ -f2); corner=$$(echo $$name | cut -d_ -f3); \
		$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/clock_latency_table.tcl RUN_LOG_NAME_STEM=enable_$$name \
			ENABLE_REFERENCE=$(ENABLE_REFERENCE) ENABLE_MODE=$$mode ENABLE_CORNER=$$corner \
			ENABLE_TABLE=$(ENABLE_BUILD)/written/$$name.txt > /dev/null 2>&1 || \
			{ echo "enable_timing: the $$name session failed, see $(FLOW_LOGS)/enable_$$name.log"; exit 2; }; \
		{ echo "# Release 1.2's register clock latencies at $$corner in $$mode, generated by make flow-enable-reference"; \
			echo "# from $(notdir $(ENABLE_REFERENCE)) with MD5 $$md5"; \
			cat $(ENABLE_BUILD)/written/$$name.txt; } | gzip -9 -n > $(ENABLE_COMMITTED)/$$name.txt.gz; \
		grep '^clock_latency_table:' $(FLOW_LOGS)/enable_$$name.log; \
	done
	@echo "flow: release 1.2's latencies written to flow/enable_reference"

# One session a mode and corner: the database, 1 for planned clocks, the log stem, more variables.
# Status 1 is a negative slack, status 2 a session that could not time the enables.
define enable_sessions
	@test -r $(1) || { echo "enable_timing: could not run, $(1) is missing"; exit 2; }
	@failed=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			log=$(FLOW_LOGS)/$(3)_$${mode}_$$corner.log; \
			$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/enable_timing.tcl RUN_LOG_NAME_STEM=$(3)_$${mode}_$$corner \
				ENABLE_DATABASE=$(1) ENABLE_PLANNED=$(2) ENABLE_MODE=$$mode ENABLE_CORNER=$$corner \
				ENABLE_TABLE=$(ENABLE_BUILD)/reference_$${mode}_$$corner.txt \
				ENABLE_FUNC_TABLE=$(ENABLE_BUILD)/reference_func_$$corner.txt $(4) > /dev/null 2>&1; \
			grep '^enable_timing: ' $$log | grep -v 'clocked at\|register clock pins'; \
			if grep -q '^enable_timing: FAIL' $$log; then failed=1; \
			elif ! grep -q '^enable_timing: PASS' $$log; then echo "enable_timing: could not run, see $$log"; exit 2; fi; \
		done; \
	done; \
	test $$failed -eq 0 || { echo "enable_timing: FAIL, negative enable slack"; exit 1; }
	@echo "enable_timing: PASS, every root gate enable met in both modes"
endef

enable-timing-place: enable-reference
	$(call enable_sessions,$(FLOW_PLACED),1,enable_place)

enable-timing-cts:
	$(call enable_sessions,$(FLOW_RESULTS)/$(ENABLE_CTS_STAGE).odb,0,enable_$(ENABLE_CTS_STAGE))

# Each case must make the check fail on a negative slack at the stage that it names: a file of
# variables changes the plan at placement, and a script spoils a copy of the stage's database.
enable-timing-case: enable-reference
	@test -n "$(ENABLE_CASES)" || { echo "enable_timing: no cases in tests/cases/enable"; exit 1; }
	@for case in $(ENABLE_CASES); do \
		name=$$(basename $$case | sed 's/\..*//'); \
		stage=$$(sed -n 's/^# stage: //p' $$case); \
		test -n "$$stage" || { echo "enable_timing: case $$name names no stage"; exit 1; }; \
		echo "enable_timing: case $$name at $$stage, expecting a negative slack"; \
		database=$(FLOW_RESULTS)/$$stage.odb; variables=; \
		case $$case in \
			*.tcl) database=$(ENABLE_BUILD)/case_$$name.odb; \
				CASE_SOURCE=$(FLOW_RESULTS)/$$stage.odb CASE_DATABASE=$$database openroad -no_splash -exit $$case \
					> $(ENABLE_BUILD)/case_$$name.log 2>&1 || { echo "enable_timing: case $$name wrote no database"; exit 1; }; \
				grep '^case:' $(ENABLE_BUILD)/case_$$name.log;; \
			*) variables=$$(grep -v '^#' $$case);; \
		esac; \
		$(FLOW_SELF) enable-case-sessions ENABLE_CASE_DATABASE=$$database ENABLE_CASE_NAME=$$name \
			ENABLE_CASE_PLANNED=$$(test $$stage = 3_place && echo 1 || echo 0) ENABLE_CASE_VARIABLES="$$variables" \
			> $(ENABLE_BUILD)/case_$$name.check 2>&1 && { echo "enable_timing: case $$name passed, which it should not"; exit 1; }; \
		grep '^enable_timing: .*ENA setup -\|^enable_timing: could not' $(ENABLE_BUILD)/case_$$name.check; \
		grep -q '^enable_timing: could not run' $(ENABLE_BUILD)/case_$$name.check && \
			{ echo "enable_timing: case $$name could not be timed, see $(ENABLE_BUILD)/case_$$name.check"; exit 1; }; \
		grep -q '^enable_timing: FAIL, negative enable slack' $(ENABLE_BUILD)/case_$$name.check || \
			{ echo "enable_timing: case $$name failed, but not on a negative slack"; exit 1; }; \
	done
	@echo "enable_timing: every case failed as expected"

.PHONY: enable-case-sessions
enable-case-sessions:
	$(call enable_sessions,$(ENABLE_CASE_DATABASE),$(ENABLE_CASE_PLANNED),enable_case_$(ENABLE_CASE_NAME),$(ENABLE_CASE_VARIABLES))

# Write the pins of a database as the placement that the floorplan keeps, supplies left to the grid
FROZEN_PINS_DATABASE ?= $(FLOW_BUILD)/results/asap7/cunner_ilm/release_1_2/6_final.odb
.PHONY: flow-frozen-pins
flow-frozen-pins:
	@test -r $(FROZEN_PINS_DATABASE) || { echo "flow: $(FROZEN_PINS_DATABASE) is missing"; exit 2; }
	@mkdir -p $(FLOW_BUILD)
	echo 'read_db $(FROZEN_PINS_DATABASE); write_pin_placement $(FLOW_BUILD)/pins_frozen.tcl' > $(FLOW_BUILD)/pins_frozen_write.tcl
	openroad -no_splash -exit $(FLOW_BUILD)/pins_frozen_write.tcl > $(FLOW_BUILD)/pins_frozen_write.log 2>&1
	{ echo "# Release 1.2's pins, generated by make flow-frozen-pins from $(notdir $(FROZEN_PINS_DATABASE)) with MD5 $$(md5sum < $(FROZEN_PINS_DATABASE) | cut -d' ' -f1)"; \
		echo; grep -v -- '-pin_name \(VDD\|VSS\) ' $(FLOW_BUILD)/pins_frozen.tcl | \
		sed 's/-pin_name \([^ ]*\)/-pin_name {\1}/'; } > $(FLOW_SOURCE)/pins_frozen.tcl
	@echo "flow: $$(grep -c place_pin $(FLOW_SOURCE)/pins_frozen.tcl) pins of $(notdir $(FROZEN_PINS_DATABASE)) written to flow/pins_frozen.tcl"

# Write the bump feed points again from the built grid
flow-bump-sources:
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_SOURCE)/bump_sources_run.tcl CHECK_DATABASE=2_floorplan.odb \
		RUN_LOG_NAME_STEM=2_5_bump_sources

early:
	cd $(FLOW_PROJECT) && signoff run signoff/cunner_ilm.toml -j $(FLOW_THREADS) --early $(FLOW_PLACED) \
		--out build/signoff_early

floorplan-check:
	$(ORFS_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl CHECK_DATABASE=3_place.odb

# Each case spoils a copy of the placed database and must make the check fail on its named item.
floorplan-check-cases:
	@test -n "$(FLOW_CASES)" || { echo "flow: no cases in tests/cases"; exit 1; }
	@for case in $(FLOW_CASES); do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		echo "flow: case $$name, expecting a failed $$expect check"; \
		mkdir -p $(FLOW_BUILD)/cases/$$name; \
		cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_BUILD)/cases/$$name/; \
		$(ORFS_RUN) RUN_SCRIPT=$$case CHECK_DATABASE=3_place.odb \
			CASE_DATABASE=$(FLOW_BUILD)/cases/$$name/placed.odb RUN_LOG_NAME_STEM=case_$$name || exit 1; \
		if $(ORFS_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
			CHECK_DATABASE=$(FLOW_BUILD)/cases/$$name/placed.odb RUN_LOG_NAME_STEM=check_$$name \
			> $(FLOW_BUILD)/cases/$$name/check.log 2>&1; then \
			echo "flow: case $$name passed the check, which should have failed"; exit 1; \
		fi; \
		grep -q "check_floorplan: FAIL $$expect:" $(FLOW_BUILD)/cases/$$name/check.log || \
			{ echo "flow: case $$name failed, but not on $$expect"; exit 1; }; \
		grep "check_floorplan: FAIL" $(FLOW_BUILD)/cases/$$name/check.log; \
	done
	@echo "flow: every case failed as expected"

flow-clean:
	rm -rf $(FLOW_BUILD)
