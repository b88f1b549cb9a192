# Murphi models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# runs and the constants each one sets
MODEL_RUNS := \
	messages \
	messages_fixed \
	messages_late_ack \
	messages_progress \
	pipeline \
	pipeline_fixed \
	pipeline_progress

messages_SOURCE := model/rxq_messages.m
messages_SETTINGS :=
messages_fixed_SOURCE := model/rxq_messages.m
messages_fixed_SETTINGS := OVERRUN_CHECK_COPY=false
messages_late_ack_SOURCE := model/rxq_messages.m
messages_late_ack_SETTINGS := OVERRUN_CHECK_COPY=false LATE_REPEATED_ACK=true
messages_progress_SOURCE := model/rxq_messages.m
messages_progress_SETTINGS := OVERRUN_CHECK_COPY=false CHECK_PROGRESS=true
pipeline_SOURCE := model/rxq_pipeline.m
pipeline_SETTINGS :=
pipeline_fixed_SOURCE := model/rxq_pipeline.m
pipeline_fixed_SETTINGS := FILL_BEATS_RECLAIM=true
pipeline_progress_SOURCE := model/rxq_pipeline.m
pipeline_progress_SETTINGS := FILL_BEATS_RECLAIM=true CHECK_PROGRESS=true ENTRIES=2

MODEL_TARGETS := $(addprefix model-,$(MODEL_RUNS))

.PHONY: model $(MODEL_TARGETS)
.NOTPARALLEL: model

# Each run writes its result to build/model/NAME.result and never stops
# make, so that one failing model does not hide the others.
$(MODEL_TARGETS): model-%:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/$*.result
	@echo "model $*: generating from $($*_SOURCE) $($*_SETTINGS)"
	@cp $($*_SOURCE) $(MODEL_BUILD)/$*.m
	@for setting in $($*_SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m \
	    || { echo "model $*: no constant $$name"; exit 1; }; \
	done
	rumur --quiet --colour off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  result="PASS"; \
	elif [ $$status -eq 124 ]; then \
	  result="FAIL (ran past $(MODEL_SECONDS) s)"; \
	else \
	  reason=$$(grep -E -A 2 'error trace for the error|violated|not hit' $(MODEL_BUILD)/$*.log \
	    | grep -E 'Assertion failed|invariant|liveness|cover|deadlock|undefined' | head -n 1 \
	    | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //'); \
	  result="FAIL ($${reason:-exit status $$status})"; \
	fi; \
	echo "$$result, $$summary" > $(MODEL_BUILD)/$*.result; \
	echo "model $*: $$result, $$summary"

model: $(MODEL_TARGETS)
	@passed=0; failed=0; \
	for run in $(MODEL_RUNS); do \
	  if grep -q '^PASS' $(MODEL_BUILD)/$$run.result; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  echo "  $$run: $$(cat $(MODEL_BUILD)/$$run.result)"; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
