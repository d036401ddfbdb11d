# Protocol models, run with rumur outside CI

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_TIME ?= 300
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc

model_flags_slot_messages := --deadlock-detection stuck
model_flags_count_pipeline := --deadlock-detection off

# name:model:mutant:constant overrides (sed expressions joined by +)
MODEL_MUTANTS := \
  messages_flag_at_acceptance:slot_messages:1: \
  messages_hold_without_written:slot_messages:2: \
  messages_hold_at_mark:slot_messages:3: \
  pipeline_flag_at_acceptance:count_pipeline:1: \
  pipeline_hold_without_written:count_pipeline:2: \
  pipeline_hold_at_mark:count_pipeline:3: \
  pipeline_three_event_update:count_pipeline:4:QUADS=5

.PHONY: model model-mutants model-three-event-only

# Generate, compile and run one model; fail on an error, a time-out or a missing summary
define model_run
	@echo "model: $(2)"
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off $(model_flags_$(3)) --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; status=$$?; \
	echo "model: $(2) exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^	[0-9]+ states' $(MODEL_BUILD)/$(2).log || true; \
	if [ $$status -eq 124 ]; then echo "model: $(2) ran over $(MODEL_TIME) s"; exit 1; fi
endef

model:
	$(call model_run,$(MODEL_DIR)/slot_messages.m,slot_messages,slot_messages)
	@grep -q 'No error found' $(MODEL_BUILD)/slot_messages.log || { echo "model: slot_messages failed"; exit 1; }
	$(call model_run,$(MODEL_DIR)/count_pipeline.m,count_pipeline,count_pipeline)
	@grep -q 'No error found' $(MODEL_BUILD)/count_pipeline.log || { echo "model: count_pipeline failed"; exit 1; }
	@echo "model: both models passed"

# Each mutant must fail with a counterexample
model-mutants:
	@mkdir -p $(MODEL_BUILD)
	@for entry in $(MODEL_MUTANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; base=$${rest%%:*}; rest=$${rest#*:}; \
	  mutant=$${rest%%:*}; extra=$${rest#*:}; \
	  source=$(MODEL_BUILD)/mutant_$$name.m; \
	  sed "s/^  MUTANT: 0;/  MUTANT: $$mutant;/" $(MODEL_DIR)/$$base.m > $$source; \
	  for setting in $$(echo $$extra | tr '+' ' '); do \
	    sed -i "s/^  $${setting%%=*}: [0-9]*;/  $${setting%%=*}: $${setting#*=};/" $$source; \
	  done; \
	  grep -q "^  MUTANT: $$mutant;" $$source || { echo "model: cannot set mutant $$name"; exit 1; }; \
	  case $$base in slot_messages) flags="$(model_flags_slot_messages)";; *) flags="$(model_flags_count_pipeline)";; esac; \
	  echo "model: mutant $$name"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off $$flags --output $$source.c $$source || exit 1; \
	  $(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/mutant_$$name $$source.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME) $(MODEL_BUILD)/mutant_$$name > $(MODEL_BUILD)/mutant_$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: mutant $$name ran over $(MODEL_TIME) s"; exit 1; fi; \
	  grep -q 'error(s) found' $(MODEL_BUILD)/mutant_$$name.log || { echo "model: mutant $$name was not caught"; exit 1; }; \
	  steps=$$(grep -c '^Rule ' $(MODEL_BUILD)/mutant_$$name.log); \
	  cycles=$$(grep -c '^Rule "cycle"' $(MODEL_BUILD)/mutant_$$name.log); \
	  message=$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/mutant_$$name.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  echo "model: mutant $$name caught after $$steps rules ($$cycles cycles): $$message"; \
	done

# The three-event update alone, which the specified timing never reaches with four events
model-three-event-only:
	@mkdir -p $(MODEL_BUILD)
	sed "s/^  MUTANT: 0;/  MUTANT: 5;/; s/^  QUADS: [0-9]*;/  QUADS: 5;/; s/^  PRIMS: [0-9]*;/  PRIMS: 1;/" $(MODEL_DIR)/count_pipeline.m > $(MODEL_BUILD)/three_event_only.m
	$(call model_run,$(MODEL_BUILD)/three_event_only.m,three_event_only,count_pipeline)
	@grep -q 'No error found' $(MODEL_BUILD)/three_event_only.log || { echo "model: three-event update failed"; exit 1; }
