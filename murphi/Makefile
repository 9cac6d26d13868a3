# Cunner-ILM protocol models

BUILD ?= $(abspath $(CURDIR)/../build/murphi)
THREADS ?= 4
TIME_LIMIT ?= 600
RUMUR ?= rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16

MODELS = messages pipeline

.PHONY: model mutants clean $(MODELS)

model: $(MODELS)

$(BUILD):
	mkdir -p $@

# Translate, compile and run one model, then require a clean result and a
# state count in its log.
define check_model
	@echo "rumur: $(1)"
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(2).c $(1)
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	@echo "run: $(2), limit $(TIME_LIMIT) s"
	@timeout $(TIME_LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  echo "FAIL: $(2) exited with $$status, see $(BUILD)/$(2).log"; \
	  grep -A3 "error trace for the error" $(BUILD)/$(2).log; \
	  exit 1; \
	fi; \
	grep -q "No error found" $(BUILD)/$(2).log \
	  || { echo "FAIL: $(2) gave no result line"; exit 1; }; \
	grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in" $(BUILD)/$(2).log \
	  || { echo "FAIL: $(2) gave no state count"; exit 1; }
	@echo "pass: $(2)"
endef

$(MODELS): | $(BUILD)
	$(call check_model,$@.m,$@)

# Each mutant breaks one protocol rule and must be refused by its model.
MUTANT_NAMES = early_release commit_skips_drain index_before_pool \
  retire_invalid status_waits_on_drain pipeline_no_pending \
  pipeline_short_drain pipeline_repeat pipeline_commit_skips_drain \
  pipeline_status_waits_on_drain

early_release_MODEL = messages
early_release_EDIT = s/draining\n  & forall port: port_t do\n      !\(lookup\[port\]\.active & lookup\[port\]\.drain_blocking\)\n    endforall/draining/

commit_skips_drain_MODEL = messages
commit_skips_drain_EDIT = s/status_slot = batch_count\n  & !draining\n/status_slot = batch_count\n/

index_before_pool_MODEL = messages
index_before_pool_EDIT = s/& batch\[slot\]\.pool_done\[port\] & !batch\[slot\]\.index_done\[port\]/& !batch[slot].index_done[port]/

retire_invalid_MODEL = messages
retire_invalid_EDIT = s/retire_wait := old_word\.live_valid;/retire_wait := true;/

status_waits_on_drain_MODEL = messages
status_waits_on_drain_EDIT = s/& !batch\[status_slot\]\.retire_wait/& !batch[status_slot].retire_wait & retire_list.count = 0/

pipeline_no_pending_MODEL = pipeline
pipeline_no_pending_EDIT = s/if pending\(chip, port, now\.input_label\) then/if false then/

pipeline_short_drain_MODEL = pipeline
pipeline_short_drain_EDIT = s/DRAIN_CYCLES: 12;/DRAIN_CYCLES: 2;/

pipeline_repeat_MODEL = pipeline
pipeline_repeat_EDIT = s/& !exists slot: slot_t do\n               chip\.cam\[slot\]\.valid & chip\.cam\[slot\]\.label = label\n             endexists/& true/

pipeline_commit_skips_drain_MODEL = pipeline
pipeline_commit_skips_drain_EDIT = s/commit := chip\.commit_waiting & chip\.status_slot = chip\.batch_count\n              & chip\.drain = 0;/commit := chip.commit_waiting & chip.status_slot = chip.batch_count;/; s/      next\.drain := DRAIN_CYCLES;/      if chip.drain = 0 then next.drain := DRAIN_CYCLES; endif;/

pipeline_status_waits_on_drain_MODEL = pipeline
pipeline_status_waits_on_drain_EDIT = s/elsif forall port: port_t do entry\.index_done\[port\] endforall then/elsif chip.retire_list.count = 0 & forall port: port_t do entry.index_done[port] endforall then/

mutants: $(addprefix mutant-,$(MUTANT_NAMES))
	@echo "pass: every mutant refused"

mutant-%: | $(BUILD)
	@echo "mutant: $* of $($*_MODEL)"
	perl -0pe '$($*_EDIT)' $($*_MODEL).m > $(BUILD)/mutant_$*.m
	@! cmp -s $($*_MODEL).m $(BUILD)/mutant_$*.m \
	  || { echo "FAIL: edit $* did not apply"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/mutant_$*.c $(BUILD)/mutant_$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/mutant_$* $(BUILD)/mutant_$*.c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/mutant_$* > $(BUILD)/mutant_$*.log 2>&1; \
	found=$$( { grep -A3 "error trace for the error" $(BUILD)/mutant_$*.log \
	  | grep -v "^[[:space:]]*$$" | sed -n 2p; \
	  grep -m1 "liveness property .* violated" $(BUILD)/mutant_$*.log; } | head -1); \
	[ -n "$$found" ] || { echo "FAIL: mutant $* was not refused"; exit 1; }; \
	echo "refused: $*:$$found"

clean:
	rm -rf $(BUILD)
