# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_NAMES := merge_order merge_pipeline ring_handshake

.PHONY: model model-checks model-mutations model-always
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/mutation/%.m $(MODEL_BUILD)/mutation/%.c $(MODEL_BUILD)/mutation/%.verifier $(MODEL_BUILD)/variant/%.m $(MODEL_BUILD)/variant/%.c $(MODEL_BUILD)/variant/%.verifier

model: model-checks model-mutations

model-checks: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $< --output $@

$(MODEL_BUILD)/mutation/%.c: $(MODEL_BUILD)/mutation/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $< --output $@

$(MODEL_BUILD)/variant/%.c: $(MODEL_BUILD)/variant/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $< --output $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a model
# It must finish clean within the time limit.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model-always
	@echo "model $*: running"
	@rm -f $@
	@if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A3 "State Space Explored" $(MODEL_BUILD)/$*.log | grep states; \
	  touch $@; \
	else \
	  echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log"; \
	  grep -A4 "error trace for the error" $(MODEL_BUILD)/$*.log; \
	  exit 1; \
	fi

# Check a variant of a model
# A variant changes a size of a model and must still pass. The arguments are
# name, model and sed expression.
define model_variant
$(MODEL_BUILD)/variant/$(1).m: $(MODEL_SOURCE)/$(2).m
	@mkdir -p $$(@D)
	sed '$(3)' $$< > $$@
	@if cmp -s $$< $$@; then echo "variant $(1): did not apply"; exit 1; fi

model-checks: $(MODEL_BUILD)/variant/$(1).pass
endef

$(eval $(call model_variant,merge_order_two_slots,merge_order,s/^  SLOTS : 3;/  SLOTS : 2;/;s/^  SETTLED_SLOTS : 2;/  SETTLED_SLOTS : 1;/;s/^  CAPACITY : 3;/  CAPACITY : 2;/;s/^  BUNCHES : 2;/  BUNCHES : 3;/;s/^  RECORDS : 4;/  RECORDS : 3;/))
$(eval $(call model_variant,merge_order_three_bunches,merge_order,s/^  BUNCHES : 2;/  BUNCHES : 3;/;s/^  RECORDS : 4;/  RECORDS : 3;/))

# Pipeline with more found slots than slack
# A closing can then release more slots than the slack refills, so the
# settled count decides closings. Records are cut to one word to fit the time.
PIPELINE_THREE_SLOTS := s/^  SLOTS : 2;/  SLOTS : 3;/;s/^  SETTLED_SLOTS : 1;/  SETTLED_SLOTS : 2;/;s/^  RECORDS : 3;/  RECORDS : 4;/;s/^  WORDS : 5;/  WORDS : 6;/;s/^  MAX_WORDS : 2;/  MAX_WORDS : 1;/
$(eval $(call model_variant,merge_pipeline_three_slots,merge_pipeline,$(PIPELINE_THREE_SLOTS)))

# Check a mutation of a model
# Each mutation changes one line of a model, at its own size or a variant's,
# and must make it fail with the expected message. The arguments are name,
# model, sed expression and message.
define model_mutation
$(MODEL_BUILD)/mutation/$(1).m: $(MODEL_SOURCE)/$(2).m
	@mkdir -p $$(@D)
	sed '$(3)' $$< > $$@
	@if cmp -s $$< $$@; then echo "mutation $(1): did not apply"; exit 1; fi

$(MODEL_BUILD)/mutation/$(1).pass: $(MODEL_BUILD)/mutation/$(1).verifier model-always
	@echo "mutation $(1): running"
	@rm -f $$@
	@if timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/mutation/$(1).log 2>&1; then \
	  echo "mutation $(1): FAILED, the model did not find it"; \
	  exit 1; \
	elif grep -q "$(4)" $(MODEL_BUILD)/mutation/$(1).log; then \
	  echo "mutation $(1): found ($(4))"; \
	  touch $$@; \
	else \
	  echo "mutation $(1): FAILED, see $(MODEL_BUILD)/mutation/$(1).log"; \
	  exit 1; \
	fi

model-mutations: $(MODEL_BUILD)/mutation/$(1).pass
endef

$(eval $(call model_mutation,order_copied_released,merge_order,s/KEEP_COPIED_LIVE : true/KEEP_COPIED_LIVE : false/,copy reads a free hit-buffer address))
$(eval $(call model_mutation,order_count_from_head,merge_order,s/COUNT_FROM_FIRST_LIVE : true/COUNT_FROM_FIRST_LIVE : false/,near the first live record is outside the window))
$(eval $(call model_mutation,order_count_in_flight,merge_order,s/COUNT_IN_FLIGHT : false/COUNT_IN_FLIGHT : true/,near the first live record is outside the window))
$(eval $(call model_mutation,order_found_range,merge_order,s/ & i >= first_live & i < first_live + SETTLED_SLOTS then/ \& i >= first_live then/,closing acts on a record beyond the found range))
$(eval $(call model_mutation,pipeline_copied_released,merge_pipeline,s/KEEP_COPIED_LIVE : true/KEEP_COPIED_LIVE : false/,copy reads a free hit-buffer address))
$(eval $(call model_mutation,pipeline_count_from_head,merge_pipeline,$(PIPELINE_THREE_SLOTS);s/COUNT_FROM_FIRST_LIVE : true/COUNT_FROM_FIRST_LIVE : false/,near the first live record is outside the window))
$(eval $(call model_mutation,pipeline_count_in_flight,merge_pipeline,$(PIPELINE_THREE_SLOTS);s/COUNT_IN_FLIGHT : false/COUNT_IN_FLIGHT : true/,near the first live record is outside the window))
$(eval $(call model_mutation,pipeline_found_range,merge_pipeline,s/      if i < engines\[e\].fetched & i < SETTLED_SLOTS then/      if i < engines[e].fetched then/,closing acts on a record beyond the found range))
$(eval $(call model_mutation,pipeline_head_past_live,merge_pipeline,s/^    shift := .old\.window.*/    shift := old.scan;/,window holds consecutive records))
$(eval $(call model_mutation,pipeline_slot_start,merge_pipeline,s/    engines\[e\].window\[index\].start := old.reading;/    engines[e].window[index].start := old.head;/,window holds consecutive records))
$(eval $(call model_mutation,pipeline_short_hold,merge_pipeline,s/HOLD_WORDS : 3;/HOLD_WORDS : 1;/,writer overwrites a held word))
$(eval $(call model_mutation,pipeline_settled_only_full,merge_pipeline,s/  return old_records(e) <= landed;/  return false;/,liveness property))
$(eval $(call model_mutation,ring_no_request_after_reset,ring_handshake,s/REQUEST_AFTER_RING_RESET : true/REQUEST_AFTER_RING_RESET : false/,main configuration equals the shadow))
$(eval $(call model_mutation,ring_request_before_ack_low,ring_handshake,s/REQUEST_WAITS_FOR_ACK_LOW : true/REQUEST_WAITS_FOR_ACK_LOW : false/,main configuration equals the shadow))
$(eval $(call model_mutation,ring_short_ring_reset,ring_handshake,s/RING_RESET_COVERS_MAIN : true/RING_RESET_COVERS_MAIN : false/,shadow register changes))
$(eval $(call model_mutation,ring_short_main_reset,ring_handshake,s/MAIN_RESET_COVERS_RING : true/MAIN_RESET_COVERS_RING : false/,shadow register changes))
