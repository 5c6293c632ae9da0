MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_RUN := model/murphi/run.sh
LINK_MODEL := model/murphi/residency_link.m
PIPELINE_MODEL := model/murphi/residency_pipeline.m

# Sizes of the message model
ONE_SLICE := -e 's/^  SLICES: 2;/  SLICES: 1;/'
TWO_SLICES := -e 's/^  SLOTS: 2;/  SLOTS: 1;/' -e 's/^  LINES: 3;/  LINES: 2;/'

.PHONY: model model-rules

model:
	$(MODEL_RUN) pass link_one_slice $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE)
	$(MODEL_RUN) pass link_two_slices $(LINK_MODEL) $(MODEL_BUILD) $(TWO_SLICES)
	$(MODEL_RUN) pass pipeline $(PIPELINE_MODEL) $(MODEL_BUILD)

# Each protocol rule cleared in turn must make its model fail.
model-rules:
	$(MODEL_RUN) fail no_head_spill $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/HEAD_SPILL: true/HEAD_SPILL: false/'
	$(MODEL_RUN) fail later_victim_only $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/EVICT_ANY: true/EVICT_ANY: false/'
	$(MODEL_RUN) fail prefetch_evicts $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/PREFETCH_NO_EVICT: true/PREFETCH_NO_EVICT: false/'
	$(MODEL_RUN) fail credits_kept $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/CREDIT_CLEAR: true/CREDIT_CLEAR: false/'
	$(MODEL_RUN) fail tail_kept $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/SPILL_REST: true/SPILL_REST: false/'
	$(MODEL_RUN) fail one_count $(LINK_MODEL) $(MODEL_BUILD) $(TWO_SLICES) -e 's/HEADER_COUNTS: true/HEADER_COUNTS: false/'
	$(MODEL_RUN) fail no_write_done $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/WAIT_WRITE_DONE: true/WAIT_WRITE_DONE: false/'
	$(MODEL_RUN) fail no_match $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/MATCH_FETCH: true/MATCH_FETCH: false/' -e 's/LATE_ANY: false/LATE_ANY: true/'
	$(MODEL_RUN) fail late_line $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/LATE_ANY: false/LATE_ANY: true/'
	$(MODEL_RUN) fail partial_prefetch $(LINK_MODEL) $(MODEL_BUILD) $(ONE_SLICE) -e 's/PREFETCH_ALL: true/PREFETCH_ALL: false/'
	$(MODEL_RUN) fail no_recheck $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/RECHECK: true/RECHECK: false/'
	$(MODEL_RUN) fail claim_first $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/DECODER_FIRST: true/DECODER_FIRST: false/'
