# Model checks of the lock protocol and the slice pipeline (make model)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT := $(patsubst ./%,%,$(dir $(MODEL_DIR))build/model)
MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16 -std=c11
MODEL_LIBS := -lpthread

# Each run checks one model with some of its constants changed.  A run is
# kept small enough to finish in a few minutes on four threads, so the
# larger sizes are split over several runs.
MODEL_RUNS := \
	protocol \
	protocol_busy \
	pipeline \
	pipeline_one_lock \
	pipeline_legal \
	pipeline_legal_one_lock \
	pipeline_queue \
	pipeline_queue_minimum

protocol.model := lqm_protocol
protocol.set :=

protocol_busy.model := lqm_protocol
protocol_busy.set := CHANNELS=1 OUTSTANDING=4 HALF_RECORDS=2

pipeline.model := lqm_pipeline
pipeline.set :=

pipeline_one_lock.model := lqm_pipeline
pipeline_one_lock.set := LOCKS=1 HALF_RECORDS=2

pipeline_legal.model := lqm_pipeline
pipeline_legal.set := LEGAL_ONLY=true

pipeline_legal_one_lock.model := lqm_pipeline
pipeline_legal_one_lock.set := LEGAL_ONLY=true LOCKS=1 HALF_RECORDS=2

pipeline_queue.model := lqm_pipeline
pipeline_queue.set := RESPONSE_QUEUE=true LOCKS=1 RESPONSE_DEPTH=8

pipeline_queue_minimum.model := lqm_pipeline
pipeline_queue_minimum.set := RESPONSE_QUEUE=true LOCKS=1 RESPONSE_DEPTH=4

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed = $(foreach c,$(1),-e 's/^  $(call model_name,$(c)): .*;$$/  $(call model_name,$(c)): $(call model_value,$(c));/')

.PHONY: model model-tools
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).m $(MODEL_OUT)/$(run).c $(MODEL_OUT)/$(run).checker)

model: $(MODEL_RUNS:%=model-run-%)

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }

.SECONDEXPANSION:

$(MODEL_OUT)/%.m: $(MODEL_DIR)/$$($$*.model).m $(MODEL_MAKEFILE) | model-tools
	@mkdir -p $(@D)
	sed -e '' $(call model_sed,$($*.set)) $< > $@.tmp
	@for c in $($*.set); do \
	  grep -q -x -F "  $${c%%=*}: $${c#*=};" $@.tmp || { echo "model: constant $${c%%=*} not found in $<" >&2; exit 1; }; \
	done
	@mv $@.tmp $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.checker: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# The checker exits non-zero on a failed property, an unreached cover or a
# deadlock.  Its log must also end with a clean summary.
model-run-%: $(MODEL_OUT)/%.checker
	@echo "model: $* ($($*.model) $($*.set))"
	@$< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	grep -v 'states explored' $(MODEL_OUT)/$*.log > $(MODEL_OUT)/$*.summary; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.summary; then \
	  grep -E -i 'error|failed|not hit|deadlock|undefined value' $(MODEL_OUT)/$*.summary | head -n 20; \
	  echo "model: $* FAILED (exit $$status), trace in $(MODEL_OUT)/$*.summary" >&2; \
	  exit 1; \
	fi; \
	grep -E 'states, .* rules fired' $(MODEL_OUT)/$*.summary
