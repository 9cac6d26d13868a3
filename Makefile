# Cunner-ILM build

SIGNOFF_CONFIG = signoff/cunner_ilm.toml

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk

.PHONY: ci lock bench mutants model synth place picture

# test command of the README
ci: lock bench flow-place early floorplan-check floorplan-check-cases

# compare the locked limits
lock:
	signoff lock

# run the bench, then mutants and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

# model-check the update protocol, outside CI
model:
	$(MAKE) -C murphi model

synth: flow-synth

place: flow-place

# reduce the placed picture for the README (ImageMagick), outside CI
picture: $(FLOW_RESULTS)/place.checked
	convert $(FLOW_RESULTS)/placed.png -resize 50% -colors 32 doc/images/placed.png
