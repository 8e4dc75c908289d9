MURPHI_BUILD ?= build/murphi
MURPHI_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
RUMUR_FLAGS := --threads 4 --pack-state off --max-errors 1 --counterexample-trace full

# RUNS
# Each run is a model source, sed edits of its constants, and extra rumur options.

messages_clean_source := murphi/rac_messages.m
messages_clean_edits :=
messages_clean_options :=

messages_lossy_source := murphi/rac_messages.m
messages_lossy_edits := -e 's/LOSS_BEFORE_TAP: 0;/LOSS_BEFORE_TAP: 1;/' -e 's/MAX_WRITE_RUN: 1;/MAX_WRITE_RUN: 0;/' -e 's/REQUEST_DEPTH: 1;/REQUEST_DEPTH: 2;/'
messages_lossy_options :=

pipeline_one_qp_source := murphi/rac_pipeline.m
pipeline_one_qp_edits :=
pipeline_one_qp_options :=

pipeline_flat_out_source := murphi/rac_pipeline.m
pipeline_flat_out_edits := -e 's/FLAT_OUT: 0;/FLAT_OUT: 1;/' -e 's/MAX_IN_FLIGHT: 2;/MAX_IN_FLIGHT: 0;/'
pipeline_flat_out_options :=

pipeline_two_qps_source := murphi/rac_pipeline.m
pipeline_two_qps_edits := -e 's/  QPS: 1;/  QPS: 2;/'
pipeline_two_qps_options := --bound 16

MODEL_RUNS := messages_clean messages_lossy pipeline_one_qp pipeline_flat_out pipeline_two_qps

# Each mutant restores one rule of the plan as written and must fail.
mutant_base_reset_source := murphi/rac_messages.m
mutant_base_reset_edits := -e 's/RETRY_WINDOW: 2;/RETRY_WINDOW: 0;/'
mutant_base_reset_options :=

mutant_nak_ends_set_source := murphi/rac_messages.m
mutant_nak_ends_set_edits := -e 's/SEQUENCE_NAK_ENDS_SET: 0;/SEQUENCE_NAK_ENDS_SET: 1;/'
mutant_nak_ends_set_options :=

mutant_merge_at_data_source := murphi/rac_pipeline.m
mutant_merge_at_data_edits := -e 's/MERGE_AT_CHECK: 1;/MERGE_AT_CHECK: 0;/'
mutant_merge_at_data_options :=

mutant_setup_before_acks_source := murphi/rac_pipeline.m
mutant_setup_before_acks_edits := -e 's/SETUP_AFTER_ACKS: 1;/SETUP_AFTER_ACKS: 0;/'
mutant_setup_before_acks_options :=

MODEL_MUTANTS := mutant_base_reset mutant_nak_ends_set mutant_merge_at_data mutant_setup_before_acks

.PHONY: model model-mutants model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }

model: model-tools $(foreach run,$(MODEL_RUNS),$(MURPHI_BUILD)/$(run).pass)

model-mutants: model-tools $(foreach run,$(MODEL_MUTANTS),$(MURPHI_BUILD)/$(run).fail)

# BUILD AND RUN

define model_run
$(MURPHI_BUILD)/$(1).m: $($(1)_source) murphi/model.mk
	@mkdir -p $(MURPHI_BUILD)
	sed -e '' $($(1)_edits) $($(1)_source) > $$@
	@cmp -s $($(1)_source) $$@ && [ -n "$($(1)_edits)" ] && { echo "model: edits of $(1) changed nothing"; exit 1; } || true

$(MURPHI_BUILD)/$(1): $(MURPHI_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) $($(1)_options) --output $$@.c $$<
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread

$(MURPHI_BUILD)/$(1).pass: $(MURPHI_BUILD)/$(1)
	@rm -f $$@
	timeout $(MURPHI_TIMEOUT) ./$$< > $$<.log 2>&1 || { tail -n 40 $$<.log; echo "model: $(1) failed or ran past $(MURPHI_TIMEOUT) s"; exit 1; }
	@grep -q "No error found" $$<.log || { echo "model: $(1) did not report a clean run"; exit 1; }
	@grep -A2 "State Space Explored" $$<.log | tail -n 1 | sed "s/^[[:space:]]*/$(1): /" | tee $$@

$(MURPHI_BUILD)/$(1).fail: $(MURPHI_BUILD)/$(1)
	@rm -f $$@
	timeout $(MURPHI_TIMEOUT) ./$$< > $$<.log 2>&1; status=$$$$?; \
	  if [ $$$$status -eq 1 ] && grep -q "error(s) found" $$<.log; then \
	    grep -m1 -E "Assertion failed|Invariant .* failed" $$<.log | tee $$@; \
	  else \
	    echo "model: mutant $(1) was not caught (exit $$$$status)"; exit 1; \
	  fi
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_MUTANTS),$(eval $(call model_run,$(run))))
