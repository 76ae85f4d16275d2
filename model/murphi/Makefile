# Model checks of the ordering rules, run with rumur outside CI

murphi_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
murphi_out := $(abspath $(murphi_dir)/../..)/build/murphi

MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

.PHONY: model model-messages model-pipeline model-pipeline-wide model-broken model-findings model-clean

# $(call murphi_check,run,model,deadlock mode,expected,settings,safety)
# expected is "pass" or a piece of the message the checker must report; such a run uses one
# thread so that its trace is the shortest one and the same from run to run.
# settings are CONSTANT=value pairs written over the model's constants.
# safety drops the liveness properties, whose proof is the slow part of a large run.
define murphi_check
	@set -e; \
	mkdir -p $(murphi_out); \
	model=$(murphi_out)/$(1).m; \
	cp $(murphi_dir)/$(2) $$model; \
	for setting in $(5); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $$model || { echo "$(1): no constant $$name in $(2)"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$model; \
	done; \
	if [ "$(6)" = safety ]; then sed -i '/^liveness/,/;$$/d' $$model; fi; \
	workers=$(MODEL_THREADS); \
	[ "$(4)" = pass ] || workers=1; \
	rumur --threads $$workers --deadlock-detection $(3) --output $(murphi_out)/$(1).c $$model > $(murphi_out)/$(1).rumur.log; \
	gcc -O2 -mcx16 -o $(murphi_out)/$(1) $(murphi_out)/$(1).c -lpthread; \
	set +e; \
	timeout $(MODEL_SECONDS) $(murphi_out)/$(1) > $(murphi_out)/$(1).log 2>&1; \
	rc=$$?; \
	set -e; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(murphi_out)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$rc -eq 124 ]; then echo "$(1): FAILED, no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(murphi_out)/$(1).log; then \
	    echo "$(1): no error, $$summary"; \
	  else \
	    echo "$(1): FAILED (exit $$rc), see $(murphi_out)/$(1).log"; exit 1; \
	  fi; \
	else \
	  sed -n '/error trace for/,/End of the error trace/p' $(murphi_out)/$(1).log > $(murphi_out)/$(1).trace; \
	  if [ $$rc -ne 0 ] && grep -qF "$(4)" $(murphi_out)/$(1).trace; then \
	    echo "$(1): violation reported as expected ($(4)), $$summary"; \
	  else \
	    echo "$(1): FAILED, expected violation '$(4)' not reported (exit $$rc)"; exit 1; \
	  fi; \
	fi
endef

# main runs

murphi_messages = $(call murphi_check,messages,messages.m,stuck,pass,,)
murphi_pipeline = $(call murphi_check,pipeline,pipeline.m,stuttering,pass,WINDOW=3,)

# a wider window fits in time with one flow a bank
murphi_pipeline_wide = $(call murphi_check,pipeline_wide,pipeline.m,stuttering,pass,WINDOW=4 FLOWS=2,)

model:
	$(murphi_messages)
	$(murphi_pipeline)
	$(murphi_pipeline_wide)

model-messages:
	$(murphi_messages)

model-pipeline:
	$(murphi_pipeline)

model-pipeline-wide:
	$(murphi_pipeline_wide)

# deliberate faults, each must be reported

model-broken:
	$(call murphi_check,messages_broken,messages.m,stuck,deadlock,BROKEN_HOLD=true,)
	$(call murphi_check,messages_broken_live,messages.m,stuck,out of arrival order,BROKEN_LIVE=true,)
	$(call murphi_check,pipeline_broken,pipeline.m,stuttering,previous segment,WINDOW=3 BROKEN_FORWARD=true,)

# other readings of the specification, with the outcome that README.rst records

model-findings:
	$(call murphi_check,overflow_strict_order,messages.m,stuck,out of arrival order,STRICT_ORDER=true,)
	$(call murphi_check,overflow_behind_held,messages.m,stuck,pass,STRICT_ORDER=true OVERFLOW_BEHIND_HELD=true,)
	$(call murphi_check,overflow_then_held,messages.m,stuck,pass,PDUS=3 CONFIGS=1,)
	$(call murphi_check,timeout_any_order,messages.m,stuck,out of arrival order,TIMEOUT_IN_FLOW_ORDER=false,)
	$(call murphi_check,replay_no_recheck,messages.m,stuck,key that is not valid,REPLAY_RECHECKS_KEY=false,)
	$(call murphi_check,taken_not_held,messages.m,stuck,out of arrival order,TAKEN_COUNTS_AS_HELD=false,)
	$(call murphi_check,actkey_sets_only,messages.m,stuck,pass,ACTKEY_CLEARS_OTHER=false,)
	$(call murphi_check,outstanding_limit,pipeline.m,stuttering,outstanding within the bound,WINDOW=3 OUTSTANDING_BOUND=LIMIT,)
	$(call murphi_check,read_before_write,pipeline.m,stuttering,previous segment,WINDOW=3 PARSER_WRITE_FIRST=false,)
	$(call murphi_check,hold_at_start,pipeline.m,stuttering,pass,WINDOW=3 HOLD_AT_READ=false,)
	$(call murphi_check,limit_equals_window,pipeline.m,stuttering,pass,WINDOW=3 LIMIT=WINDOW,safety)
	$(call murphi_check,limit_above_window,pipeline.m,stuttering,not its last,WINDOW=3 LIMIT=WINDOW+1,safety)

model-clean:
	rm -rf $(murphi_out)
