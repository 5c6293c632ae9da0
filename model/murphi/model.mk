MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_RUN := model/murphi/run.sh
MODEL_THREADS ?= 4
export MODEL_THREADS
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
	$(MODEL_RUN) fail no_recheck $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/^  RECHECK: true/  RECHECK: false/'
	$(MODEL_RUN) fail claim_first $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/DECODER_FIRST: true/DECODER_FIRST: false/'
	$(MODEL_RUN) fail fast_late $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/FAST_FIRST: true/FAST_FIRST: false/'
	$(MODEL_RUN) fail claim_taken $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/CLAIM_WAITS: true/CLAIM_WAITS: false/'
	$(MODEL_RUN) fail ahead_on_need $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/VICTIM_STOPS: true/VICTIM_STOPS: false/'
	$(MODEL_RUN) fail stale_start $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/LIVE_CHECK: true/LIVE_CHECK: false/'
	$(MODEL_RUN) fail keep_context $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/DROP_ON_PORT: true/DROP_ON_PORT: false/' -e 's/DROP_ON_START: true/DROP_ON_START: false/' -e 's/DROP_ON_NAME: true/DROP_ON_NAME: false/'
	$(MODEL_RUN) fail ahead_with_older $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/AHEAD_OLDER: true/AHEAD_OLDER: false/'
	$(MODEL_RUN) fail lookup_with_older $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/LOOKUP_OLDER: true/LOOKUP_OLDER: false/'
	$(MODEL_RUN) fail newer_first $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/OLDER_FIRST: true/OLDER_FIRST: false/'
	$(MODEL_RUN) fail zero_counted $(PIPELINE_MODEL) $(MODEL_BUILD) -e 's/ZERO_UNCOUNTED: true/ZERO_UNCOUNTED: false/'
