# =============================================================================
# model/model.mk
# Model checking of the ordering rules
# =============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_CFLAGS  := -O2 -mcx16
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --pack-state off \
                 --deadlock-detection stuttering

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run is name:model:overrides, where an override CONST=value replaces
# one constant of the model. A run named *_fail must stop with the error text
# given in MODEL_EXPECT_<name>, which shows that the rule it drops is needed.

# ECO A at a drop period and round trip of 4
model_eco := ROUND_TRIP=4,ECO_PERIOD=4,PORT_DELAYS=true,STARVATION=true,STRAY_BEATS=false,LOAD_BLOCKS_SET=false,UNLOAD_BLOCKS_SET=false,LOAD_AT_ISSUE=true

# The limit run takes one edge off the unload's limit of the ECO A run, which
# is 25 edges with one read of the request's rows allowed.
MODEL_RUNS := \
  messages:opm_messages: \
  pipeline:opm_pipeline: \
  pipeline_eco:opm_pipeline:$(model_eco),READ_BUDGET=true \
  messages_load_fail:opm_messages:LOAD_COMPARE=false \
  messages_beat_fail:opm_messages:BEAT_AFTER_DATA=false \
  messages_held_fail:opm_messages:STRAY_HELD=true \
  pipeline_count_fail:opm_pipeline:ROUND_TRIP=2,COUNT_TAKEN=false \
  pipeline_beat_fail:opm_pipeline:ROUND_TRIP=2,BEAT_AFTER_DATA=false \
  pipeline_load_fail:opm_pipeline:ROUND_TRIP=2,LOAD_COMPARE=false \
  pipeline_block_fail:opm_pipeline:ROUND_TRIP=2,LOAD_BLOCKS_SET=false \
  pipeline_reads_fail:opm_pipeline:$(model_eco) \
  pipeline_unload_limit_fail:opm_pipeline:$(model_eco),READ_BUDGET=true,UNLOAD_LIMIT=24

model_data_error := invariant "data: banks match request order outside rows in flight" failed

MODEL_EXPECT_messages_load_fail         := $(model_data_error)
MODEL_EXPECT_messages_beat_fail         := stray write-back taken for a set whose data was not sent
MODEL_EXPECT_messages_held_fail         := stray write-back taken for a set in flight
MODEL_EXPECT_pipeline_count_fail        := two sets in flight own one row
MODEL_EXPECT_pipeline_beat_fail         := stray write-back beat taken for a set whose data was not sent
MODEL_EXPECT_pipeline_load_fail         := $(model_data_error)
MODEL_EXPECT_pipeline_block_fail        := $(model_data_error)
# Without the read budget either kind of request can be the first to starve.
MODEL_EXPECT_pipeline_reads_fail        := invariant "starvation:
MODEL_EXPECT_pipeline_unload_limit_fail := invariant "starvation: an unload issues within UNLOAD_LIMIT edges" failed

MODEL_NAMES := $(foreach run,$(MODEL_RUNS),$(word 1,$(subst :, ,$(run))))

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

# Every override is checked after the edit, so that a misspelled constant
# stops the run instead of checking the unchanged model.
define model_rule
model-$(1):
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	@for override in $(subst $(model_comma), ,$(3)); do \
	  name=$$$${override%%=*}; value=$$$${override#*=}; \
	  grep -q "^  $$$$name *: " $(MODEL_BUILD)/$(1).m \
	    || { echo "model-$(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^\(  $$$$name *\): [^;]*;/\1: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name *: $$$$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model-$(1): $$$$name not set"; exit 1; }; \
	done
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model-$(1): checking"
	@start=$$$$(date +%s); \
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	end=$$$$(date +%s); \
	states=$$$$(grep -a -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log); \
	echo "model-$(1): $$$$states, $$$$((end - start)) s"; \
	$(if $(filter %_fail,$(1)), \
	  grep -a -q 'error(s) found' $(MODEL_BUILD)/$(1).log \
	    && grep -a -q -F '$(MODEL_EXPECT_$(1))' $(MODEL_BUILD)/$(1).log \
	    || { echo "model-$(1): expected error not reported"; exit 1; }, \
	  grep -a -q 'No error found' $(MODEL_BUILD)/$(1).log \
	    || { echo "model-$(1): error, see $(MODEL_BUILD)/$(1).log"; exit 1; })
endef

model_comma := ,
$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))))

# Runs are chained, so that make -j never runs two of them at once.
model_pairs := $(join $(wordlist 2,$(words $(MODEL_NAMES)),$(MODEL_NAMES)),$(addprefix :,$(MODEL_NAMES)))
$(foreach pair,$(model_pairs),$(if $(word 2,$(subst :, ,$(pair))),$(eval model-$(word 1,$(subst :, ,$(pair))): | model-$(word 2,$(subst :, ,$(pair))))))
