# Cunner-ILM build

SIGNOFF_CONFIG = signoff/cunner_ilm.toml

include flow/flow.mk
include flow/metal_eco.mk
include scripts/checks.mk
include scripts/cases.mk
include scripts/scan.mk
include scripts/mbist.mk
include scripts/throughput.mk
include scripts/power.mk
include scripts/final_counts.mk
include scripts/spares.mk
include scripts/handoff.mk
include scripts/frozen.mk

.PHONY: ci benches lock bench mutants model synth place picture picture-final picture-clock signoff own-checks

# test command of the README
ci: lock benches throughput-case flow-place early floorplan-check floorplan-check-cases

# the bench of record with its coverage and mutants
BENCH_THREADS = 14
benches: bench

# compare the locked limits
lock:
	signoff lock

# run the bench, then mutants and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

# The release is the repaired database. It carries no metal-only change, because the ECO buffers a
# long root mux input at the middle of its wire, so every spare stays free.
FLOW_RELEASE = $(FLOW_ECO)

# Flags of the sign-off run, such as --record. signoff refuses --release with --record: a release run
# compares its figures with a record written in a run of its own.
SIGNOFF_FLAGS ?=

# Build the design to GDS and repair it by ECO, then sign it off beside the project's own checks and the
# hand-off views read back from it, outside CI.
signoff: flow-eco
	@mkdir -p build
	@echo "signoff: own checks and hand-off views in the background, log in build/own_checks.log"
	@{ $(MAKE) -k own-checks handoff handoff-check handoff-check-case handoff-compare handoff-compare-case \
		HANDOFF_DATABASE=$(FINAL_DATABASE) \
		> build/own_checks.log 2>&1; echo $$? > build/own_checks.status; } & \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) -D results=$(FLOW_RELEASE) --out build/signoff; result=$$?; \
	wait; grep -h "PASS\|FAIL\|failed\|Error" build/own_checks.log | tail -40; \
	own=$$(cat build/own_checks.status); echo "signoff: sign-off run status $$result, own checks status $$own"; \
	test $$result -eq 0 && test $$own -eq 0

# the checks that signoff does not make, each followed by its failing cases, on the final database
FINAL_DATABASE = $(FLOW_RELEASE)/6_final.odb
own-checks:
	$(MAKE) scan-shift scan-shift-case SCAN_DATABASE=$(FINAL_DATABASE) SCAN_BUILD=$(FLOW_PROJECT)/build/scan_shift_final
	$(MAKE) mbist-faults mbist-faults-case MBIST_DATABASE=$(FINAL_DATABASE) MBIST_BUILD=$(FLOW_PROJECT)/build/mbist_faults_final
	$(MAKE) fourstate fourstate-case
	$(MAKE) idle-power idle-power-case shift-ir shift-ir-case func-ir func-ir-case POWER_DATABASE=$(FINAL_DATABASE) \
		POWER_SPEF=$(dir $(FINAL_DATABASE))6_final.spef
	$(MAKE) final-counts final-counts-case FINAL_COUNTS_DATABASE=$(FINAL_DATABASE)
	$(MAKE) spares spares-case SPARES_DATABASE=$(FINAL_DATABASE) SPARES_REFERENCE=$(FLOW_PLACED)

# the clk_core trunk, group trees, root muxes and gates of the final database, as doc/images/clock_tree.png
# (ImageMagick), outside CI
picture-clock:
	@mkdir -p $(PICTURE_BUILD)
	PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_SCALE=3 PICTURE_DRAW=$(PICTURE_BUILD)/clock.mvg \
		openroad -no_splash -threads 2 -exit flow/picture_clock.tcl
	convert mvg:$(PICTURE_BUILD)/clock.mvg -colors 32 doc/images/clock_tree.png

# model-check the update protocol, outside CI
model:
	$(MAKE) -C murphi model

synth: flow-synth

place: flow-place

# reduce the placed picture for the README (ImageMagick), outside CI
picture: $(FLOW_RESULTS)/place.checked
	convert $(FLOW_RESULTS)/placed.png -resize 50% -colors 32 doc/images/placed.png

# the final layout with each spare cluster outlined in white (ImageMagick), outside CI
PICTURE_DATABASE ?= $(FINAL_DATABASE)
PICTURE_BUILD = build/picture
picture-final:
	@mkdir -p $(PICTURE_BUILD)
	PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_IMAGE=$(PICTURE_BUILD)/final.png PICTURE_BOXES=$(PICTURE_BUILD)/boxes.txt \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -exit flow/picture.tcl
	test -s $(PICTURE_BUILD)/boxes.txt
	convert $(PICTURE_BUILD)/final.png -fill none -stroke white -strokewidth 3 -draw "$$(cat $(PICTURE_BUILD)/boxes.txt)" \
		-resize 55% -colors 64 doc/images/final.png
