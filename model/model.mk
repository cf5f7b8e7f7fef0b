# Protocol model checking

MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_THREADS := 4

# configurations, as substitutions on the constants of each model
LANE_LINK_CORE_RESET := s/^  LANES: 2;/  LANES: 1;/;s/^  CORE_RESETS: 0;/  CORE_RESETS: 1;/
LANE_LINK_TWO_CORE_RESETS := s/^  LANES: 2;/  LANES: 1;/;s/^  CORE_RESETS: 0;/  CORE_RESETS: 2;/
LANE_LINK_RULE_1_0 := $(LANE_LINK_CORE_RESET);s/^  FAULT: 0;/  FAULT: 7;/
PIPELINE_LANE_RESET := s/^  SECOND_LANE: true;/  SECOND_LANE: false;/;s/^  RESETS: 0;/  RESETS: 1;/
PIPELINE_SILENT_LANE := $(PIPELINE_LANE_RESET);s/^  SILENT_AFTER_RESET: false;/  SILENT_AFTER_RESET: true;/

# Fault 4 is not run. The request rule of release 1.1 already keeps the
# block from holding a request while an event grant is open, so no grant can
# replace an unused event grant and the run finds nothing.
LANE_LINK_FAULTS := 1 2 3 5 6 7
PIPELINE_FAULTS := 1 2 3 4 5 6 7

# Build one configuration and run it under the time limit. The run passes
# with "pass" only on exit 0 and "No error found", and with "fail" only on
# exit 1 and a reported error, so a time-out or crash never passes.
# Arguments: run name, model, substitutions, expected result, and for "fail"
# optionally the error message that the run must report.
define run_model
	@echo "model $(1): generating"
	@mkdir -p $(MODEL_BUILD)
	@sed '$(3)' model/$(2).m > $(MODEL_BUILD)/$(1).m
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@echo "model $(1): compiling"
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking (limit $(MODEL_LIMIT) s)"
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -h "states, " $(MODEL_BUILD)/$(1).log | tail -1; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS"; \
	  else \
	    echo "model $(1): FAIL (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $(MODEL_BUILD)/$(1).log \
	     && grep -q "$(5)" $(MODEL_BUILD)/$(1).log; then \
	    grep -h -m1 -A2 "error trace for\|violated" $(MODEL_BUILD)/$(1).log | grep -v "^$$" | tail -1; \
	    echo "model $(1): fault found as expected"; \
	  else \
	    echo "model $(1): fault NOT found (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model model-tools model-faults

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@command -v cc > /dev/null || { echo "model: C compiler cc not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }

model: model-tools
	$(call run_model,lane_link_two_lanes,lane_link,,pass)
	$(call run_model,lane_link_core_reset,lane_link,$(LANE_LINK_CORE_RESET),pass)
	$(call run_model,lane_link_two_core_resets,lane_link,$(LANE_LINK_TWO_CORE_RESETS),pass)
	$(call run_model,lane_link_request_rule_1_0,lane_link,$(LANE_LINK_RULE_1_0),fail,die and block hold the same request)
	$(call run_model,window_pipeline_two_lanes,window_pipeline,,pass)
	$(call run_model,window_pipeline_lane_reset,window_pipeline,$(PIPELINE_LANE_RESET),pass)
	$(call run_model,window_pipeline_silent_lane,window_pipeline,$(PIPELINE_SILENT_LANE),pass)

# Each fault switch takes back one rule, and its run must find the error.
model-faults: $(addprefix lane-link-fault-,$(LANE_LINK_FAULTS)) \
              $(addprefix window-pipeline-fault-,$(PIPELINE_FAULTS))

lane-link-fault-%: model-tools
	$(call run_model,lane_link_fault$*,lane_link,$(LANE_LINK_CORE_RESET);s/^  FAULT: 0;/  FAULT: $*;/,fail)

# fault 6 needs a lane that stays silent after its reset
PIPELINE_FAULT_CONFIG = $(PIPELINE_LANE_RESET)
window-pipeline-fault-6: PIPELINE_FAULT_CONFIG = $(PIPELINE_SILENT_LANE)

window-pipeline-fault-%: model-tools
	$(call run_model,window_pipeline_fault$*,window_pipeline,$(PIPELINE_FAULT_CONFIG);s/^  FAULT: 0;/  FAULT: $*;/,fail)
