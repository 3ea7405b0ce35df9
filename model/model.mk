# Murphi models of the queue protocol, the ingress pipeline and the TX side after its resets
# (make model, not in CI)

# Keep whatever default goal the including Makefile had, since this file may come first.
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_SOURCES := model/queue_protocol.m model/ingress_pipeline.m model/tx_reset.m
MODEL_THREADS := 4
MODEL_SECONDS := 300

# runs that must finish without an error
MODEL_PASS := queue_protocol queue_protocol_drain ingress_pipeline ingress_pipeline_aged_count \
  tx_reset tx_reset_three_bursts tx_reset_three_channels tx_reset_stopped_clock

model_source_queue_protocol := model/queue_protocol.m
model_edit_queue_protocol :=
model_source_queue_protocol_drain := model/queue_protocol.m
model_edit_queue_protocol_drain := -e 's/CORE_RESET: true/CORE_RESET: false/'
model_source_ingress_pipeline := model/ingress_pipeline.m
model_edit_ingress_pipeline :=
model_source_ingress_pipeline_aged_count := model/ingress_pipeline.m
model_edit_ingress_pipeline_aged_count := -e 's/FREE_COUNT_AGE: 0/FREE_COUNT_AGE: 1/'

# The three-burst run drops the liveness check, which would take it past MODEL_SECONDS.
model_source_tx_reset := model/tx_reset.m
model_edit_tx_reset :=
model_source_tx_reset_three_bursts := model/tx_reset.m
model_edit_tx_reset_three_bursts := -e 's/^  BURSTS: 2;/  BURSTS: 3;/' -e '/^liveness/,+1d'
model_source_tx_reset_three_channels := model/tx_reset.m
model_edit_tx_reset_three_channels := -e 's/^  CHANNELS: 2;/  CHANNELS: 3;/' -e 's/^  PACKETS: 2;/  PACKETS: 1;/'
model_source_tx_reset_stopped_clock := model/tx_reset.m
model_edit_tx_reset_stopped_clock := -e 's/CORE_RESET_WITH_CLOCK: true/CORE_RESET_WITH_CLOCK: false/'

# runs that must find an error, each with one design rule broken
MODEL_FAIL := queue_protocol_no_retained_tail queue_protocol_early_free_only \
  queue_protocol_early_end_read queue_protocol_early_commit queue_protocol_no_init \
  queue_protocol_low_reserve ingress_pipeline_no_last_write_bypass ingress_pipeline_word_bypass \
  ingress_pipeline_no_init ingress_pipeline_low_reserve ingress_pipeline_aged_count_low_reserve \
  tx_reset_record_from_writes tx_reset_no_sop_set tx_reset_no_closing tx_reset_early_bursts \
  tx_reset_record_cleared tx_reset_mark_in_reset_only tx_reset_closing_skips_xoff \
  tx_reset_known_limit tx_reset_stopped_clock_known_limit

model_source_queue_protocol_no_retained_tail := model/queue_protocol.m
model_edit_queue_protocol_no_retained_tail := -e 's/RETAIN_TAIL: true/RETAIN_TAIL: false/'
model_source_queue_protocol_early_free_only := model/queue_protocol.m
model_edit_queue_protocol_early_free_only := -e 's/FREE_AFTER_RETURN: true/FREE_AFTER_RETURN: false/'
model_source_queue_protocol_early_end_read := model/queue_protocol.m
model_edit_queue_protocol_early_end_read := -e 's/READ_AFTER_LINK: true/READ_AFTER_LINK: false/'
model_source_queue_protocol_early_commit := model/queue_protocol.m
model_edit_queue_protocol_early_commit := -e 's/COMMIT_AFTER_LINK: true/COMMIT_AFTER_LINK: false/'
model_source_queue_protocol_no_init := model/queue_protocol.m
model_edit_queue_protocol_no_init := -e 's/INIT_AFTER_RESET: true/INIT_AFTER_RESET: false/'
model_source_queue_protocol_low_reserve := model/queue_protocol.m
model_edit_queue_protocol_low_reserve := -e 's/RESERVE: QUEUES + 1;/RESERVE: QUEUES;/'
model_source_ingress_pipeline_no_last_write_bypass := model/ingress_pipeline.m
model_edit_ingress_pipeline_no_last_write_bypass := -e 's/BYPASS_LAST_WRITE: true/BYPASS_LAST_WRITE: false/'
model_source_ingress_pipeline_word_bypass := model/ingress_pipeline.m
model_edit_ingress_pipeline_word_bypass := -e 's/BYPASS_BY_QUEUE: true/BYPASS_BY_QUEUE: false/'
model_source_ingress_pipeline_no_init := model/ingress_pipeline.m
model_edit_ingress_pipeline_no_init := -e 's/INIT_AFTER_RESET: true/INIT_AFTER_RESET: false/'
model_source_ingress_pipeline_low_reserve := model/ingress_pipeline.m
model_edit_ingress_pipeline_low_reserve := -e 's/RESERVE: QUEUES + 1 + FREE_COUNT_AGE;/RESERVE: QUEUES + FREE_COUNT_AGE;/'
model_source_ingress_pipeline_aged_count_low_reserve := model/ingress_pipeline.m
model_edit_ingress_pipeline_aged_count_low_reserve := -e 's/FREE_COUNT_AGE: 0/FREE_COUNT_AGE: 1/' \
  -e 's/RESERVE: QUEUES + 1 + FREE_COUNT_AGE;/RESERVE: QUEUES + 1;/'
model_source_tx_reset_record_from_writes := model/tx_reset.m
model_edit_tx_reset_record_from_writes := -e 's/RECORD_FROM_WIRE: true/RECORD_FROM_WIRE: false/'
model_source_tx_reset_no_sop_set := model/tx_reset.m
model_edit_tx_reset_no_sop_set := -e 's/SOP_ON_CONTINUATION: true/SOP_ON_CONTINUATION: false/'
model_source_tx_reset_no_closing := model/tx_reset.m
model_edit_tx_reset_no_closing := -e 's/CLOSE_AFTER_RESET: true/CLOSE_AFTER_RESET: false/'
model_source_tx_reset_early_bursts := model/tx_reset.m
model_edit_tx_reset_early_bursts := -e 's/CLOSE_BEFORE_FIFO: true/CLOSE_BEFORE_FIFO: false/'
model_source_tx_reset_record_cleared := model/tx_reset.m
model_edit_tx_reset_record_cleared := -e 's/RECORD_KEPT_BY_TX_RESET: true/RECORD_KEPT_BY_TX_RESET: false/'
model_source_tx_reset_mark_in_reset_only := model/tx_reset.m
model_edit_tx_reset_mark_in_reset_only := -e 's/MARK_DURING_DRAIN: true/MARK_DURING_DRAIN: false/'
model_source_tx_reset_closing_skips_xoff := model/tx_reset.m
model_edit_tx_reset_closing_skips_xoff := -e 's/CLOSE_IN_XOFF: true/CLOSE_IN_XOFF: false/'
model_source_tx_reset_known_limit := model/tx_reset.m
model_edit_tx_reset_known_limit := -e 's/KNOWN_LIMIT: true/KNOWN_LIMIT: false/'
model_source_tx_reset_stopped_clock_known_limit := model/tx_reset.m
model_edit_tx_reset_stopped_clock_known_limit := -e 's/KNOWN_LIMIT: true/KNOWN_LIMIT: false/' \
  -e 's/CORE_RESET_WITH_CLOCK: true/CORE_RESET_WITH_CLOCK: false/'

MODEL_LOGS := $(MODEL_PASS:%=$(MODEL_BUILD)/%.log) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.log)

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# model variant, failing when an edit matches nothing
$(MODEL_BUILD)/%.m: $(MODEL_SOURCES) model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(model_edit_$*) $(model_source_$*) > $@
	if [ -n "$(model_edit_$*)" ] && cmp -s $@ $(model_source_$*); then echo "$*: edit matches nothing"; exit 1; fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# the exit code is kept for the summary below, so the log is never lost to a failed run
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	status=0; timeout $(MODEL_SECONDS) $< > $@ 2>&1 || status=$$?; echo $$status > $(MODEL_BUILD)/$*.rc

model: $(MODEL_LOGS)
	@status=0; \
	for run in $(MODEL_PASS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  if [ "$$(cat $(MODEL_BUILD)/$$run.rc)" = 0 ] && grep -q 'No error found' $$log; then \
	    result=pass; \
	  else \
	    result="FAIL (exit $$(cat $(MODEL_BUILD)/$$run.rc))"; status=1; \
	  fi; \
	  echo "$$run: $$result, $$(grep -o '[0-9]* states, .*' $$log)"; \
	done; \
	for run in $(MODEL_FAIL); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  if [ "$$(cat $(MODEL_BUILD)/$$run.rc)" = 1 ] && grep -q 'error(s) found' $$log; then \
	    result="error found as expected:$$(grep -A2 'error trace for' $$log | tail -n 1)"; \
	  else \
	    result="FAIL, no error found (exit $$(cat $(MODEL_BUILD)/$$run.rc))"; status=1; \
	  fi; \
	  echo "$$run: $$result"; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
