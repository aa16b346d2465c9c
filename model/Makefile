MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_STANDALONE := $(filter $(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))
ifneq ($(filter /%,$(BUILD)),)
MODEL_BUILD := $(BUILD)/model
else
MODEL_BUILD := $(patsubst ./%,%,$(MODEL_DIR)/../$(or $(BUILD),build)/model)
endif
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4

MESSAGES_RUNS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21
PIPELINE_RUNS := 1 2 3 4 5 6 7 8 9 10 11 12 13
MODEL_SOURCES := $(MESSAGES_RUNS:%=$(MODEL_BUILD)/messages_%) $(PIPELINE_RUNS:%=$(MODEL_BUILD)/pipeline_%)

.PHONY: model model-messages model-pipeline
.SECONDARY: $(MODEL_SOURCES:%=%.m) $(MODEL_SOURCES:%=%.c)

# The top Makefile runs this one with -C for its own model target, so the
# runs are tied to that target only here, where they are made once.
# With -j the verifiers compile in parallel, while the two models still run
# one after the other, each on MODEL_THREADS threads.
ifneq ($(MODEL_STANDALONE),)
model: model-messages model-pipeline
.NOTPARALLEL: model
endif

# A passing CONFIG must end with no error. A failing one stands for a
# counterexample, and must still fail with it.
model_pass = ./$(1).verifier > $(1).log || { tail -n 60 $(1).log; exit 1; }; \
  echo "$(1): $$(grep -h 'states, ' $(1).log | tr -s ' \t' ' ')"
model_fail = if ./$(1).verifier > $(1).log; then echo "$(1): counterexample not found"; exit 1; fi; \
  grep -qF '$(2)' $(1).log || { tail -n 60 $(1).log; exit 1; }; \
  echo '$(1): counterexample as expected: $(2),'"$$(grep -h 'states, ' $(1).log | tr -s ' \t' ' ')"

model-messages: $(MESSAGES_RUNS:%=$(MODEL_BUILD)/messages_%.verifier)
	cd $(MODEL_BUILD) && $(call model_pass,messages_1)
	cd $(MODEL_BUILD) && $(call model_pass,messages_2)
	cd $(MODEL_BUILD) && $(call model_pass,messages_3)
	cd $(MODEL_BUILD) && $(call model_pass,messages_4)
	cd $(MODEL_BUILD) && $(call model_fail,messages_5,head packet of no bytes)
	cd $(MODEL_BUILD) && $(call model_fail,messages_6,progresses" violated)
	cd $(MODEL_BUILD) && $(call model_fail,messages_7,progresses" violated)
	cd $(MODEL_BUILD) && $(call model_fail,messages_8,full burst of channel 0 starved)
	cd $(MODEL_BUILD) && $(call model_fail,messages_9,full burst of channel 0 starved)
	cd $(MODEL_BUILD) && $(call model_pass,messages_10)
	cd $(MODEL_BUILD) && $(call model_fail,messages_11,full burst of channel 0 starved)
	cd $(MODEL_BUILD) && $(call model_pass,messages_12)
	cd $(MODEL_BUILD) && $(call model_pass,messages_13)
	cd $(MODEL_BUILD) && $(call model_fail,messages_14,channel 2 refused past the claim bound)
	cd $(MODEL_BUILD) && $(call model_pass,messages_15)
	cd $(MODEL_BUILD) && $(call model_fail,messages_16,channel 2 refused past the claim bound)
	cd $(MODEL_BUILD) && $(call model_pass,messages_17)
	cd $(MODEL_BUILD) && $(call model_pass,messages_18)
	cd $(MODEL_BUILD) && $(call model_fail,messages_19,channel 2 refused past the claim bound)
	cd $(MODEL_BUILD) && $(call model_pass,messages_20)
	cd $(MODEL_BUILD) && $(call model_pass,messages_21)

model-pipeline: $(PIPELINE_RUNS:%=$(MODEL_BUILD)/pipeline_%.verifier)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_1)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_2)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_3)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_4)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_5)
	cd $(MODEL_BUILD) && $(call model_fail,pipeline_6,decision on a record that is not the head)
	cd $(MODEL_BUILD) && $(call model_fail,pipeline_7,every cell sent is read out" violated)
	cd $(MODEL_BUILD) && $(call model_fail,pipeline_8,successor and record link disagree)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_9)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_10)
	cd $(MODEL_BUILD) && $(call model_fail,pipeline_11,link into a released cell)
	cd $(MODEL_BUILD) && $(call model_fail,pipeline_12,burst starts at a stale cell)
	cd $(MODEL_BUILD) && $(call model_pass,pipeline_13)

# One verifier per CONFIG, chosen by rewriting the constant.
$(MODEL_BUILD)/messages_%.m: $(MODEL_DIR)/messages.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur is missing: apt-get install -y rumur"; exit 1; }
	mkdir -p $(@D)
	sed 's/^  CONFIG : 1;/  CONFIG : $*;/' $< > $@
	grep -q '^  CONFIG : $*;' $@

$(MODEL_BUILD)/pipeline_%.m: $(MODEL_DIR)/pipeline.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur is missing: apt-get install -y rumur"; exit 1; }
	mkdir -p $(@D)
	sed 's/^  CONFIG : 1;/  CONFIG : $*;/' $< > $@
	grep -q '^  CONFIG : $*;' $@

# Progress in the message model is its liveness properties, so the check for
# a state with no rule enabled is off there.
$(MODEL_BUILD)/messages_%.c: $(MODEL_BUILD)/messages_%.m
	$(RUMUR) --threads $(MODEL_THREADS) --value-type int16_t --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/pipeline_%.c: $(MODEL_BUILD)/pipeline_%.m
	$(RUMUR) --threads $(MODEL_THREADS) --value-type int16_t --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
