MODEL_SOURCE := model/murphi
MODEL_RUMUR := rumur --threads 4 --colour off
MODEL_CC := cc -O2 -mcx16 -pthread

# admission reserve: 0 for the frozen design, 2 for the first late change (make model RESERVE=2)
# the message model's table grows by the reserve, so that its window stays at two rows
RESERVE ?= 0
ifeq ($(RESERVE),0)
MODEL_BUILD := build/model
MODEL_ENTRIES := 2
else ifeq ($(RESERVE),2)
MODEL_BUILD := build/model-reserve2
MODEL_ENTRIES := 4
else
$(error RESERVE is 0 or 2)
endif

# one verifier at a time, also under make -j, to stay at 4 threads
MODEL_RUN := flock $(MODEL_BUILD)/.lock

.PHONY: model model-messages model-three-steps model-reserve model-pipeline
.PHONY: model-starve model-starve-case model-spec-rules model-step-window model-step-order
.PHONY: model-distances model-base-window

model: model-messages model-three-steps model-reserve model-pipeline
model: model-starve model-starve-case model-spec-rules model-step-window model-step-order
model: model-distances
ifneq ($(RESERVE),0)
model: model-base-window
endif

# configurations

$(MODEL_BUILD)/messages.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(@D)
	sed -e 's/^  ENTRIES: 2;/  ENTRIES: $(MODEL_ENTRIES);/' -e 's/^  RESERVE: 0;/  RESERVE: $(RESERVE);/' $< > $@
	grep -q '^  ENTRIES: $(MODEL_ENTRIES);' $@
	grep -q '^  RESERVE: $(RESERVE);' $@

$(MODEL_BUILD)/three_steps.m: $(MODEL_BUILD)/messages.m
	mkdir -p $(@D)
	sed -e 's/^  ROWS: 3;/  ROWS: 2;/' -e 's/^  STEPS: 2;/  STEPS: 3;/' -e 's/^  ORDERS: 6;/  ORDERS: 2;/' $< > $@
	grep -q '^  ROWS: 2;' $@
	grep -q '^  STEPS: 3;' $@
	grep -q '^  PLANS: 4096;' $@
	grep -q '^  ORDERS: 2;' $@

$(MODEL_BUILD)/reserve.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(@D)
	sed -e 's/^  ENTRIES: 2;/  ENTRIES: 3;/' -e 's/^  RESERVE: 0;/  RESERVE: 2;/' $< > $@
	grep -q '^  ENTRIES: 3;' $@
	grep -q '^  RESERVE: 2;' $@

$(MODEL_BUILD)/starve.m: $(MODEL_BUILD)/messages.m
	mkdir -p $(@D)
	sed -e 's/^  SENDER_ORDER: true;/  SENDER_ORDER: false;/' -e 's/^  WINDOW_SCOPE: 2;/  WINDOW_SCOPE: 0;/' $< > $@
	grep -q '^  SENDER_ORDER: false;' $@
	grep -q '^  WINDOW_SCOPE: 0;' $@

# case 1 of the testbench cases alone: rows 0 and 1 from both ports, row 2 from port 0, one step
$(MODEL_BUILD)/starve_case.m: $(MODEL_BUILD)/starve.m
	sed -e 's/^ruleset plan_code: 0..PLANS-1; order_code: 0..ORDERS-1 do/ruleset plan_code: 31..31; order_code: 0..0 do/' $< > $@
	grep -q '^ruleset plan_code: 31..31; order_code: 0..0 do' $@

# senders that keep the frozen design's window, the whole table
$(MODEL_BUILD)/base_window.m: $(MODEL_BUILD)/messages.m
	sed -e 's/^  WINDOW: ENTRIES - RESERVE;/  WINDOW: ENTRIES;/' $< > $@
	grep -q '^  WINDOW: ENTRIES;' $@

$(MODEL_BUILD)/spec_rules.m: $(MODEL_BUILD)/messages.m
	mkdir -p $(@D)
	sed -e 's/^  PACING: 1;/  PACING: 0;/' -e 's/^  STEP_ORDER: true;/  STEP_ORDER: false;/' $< > $@
	grep -q '^  PACING: 0;' $@
	grep -q '^  STEP_ORDER: false;' $@

$(MODEL_BUILD)/step_window.m: $(MODEL_BUILD)/messages.m
	mkdir -p $(@D)
	sed -e 's/^  WINDOW_SCOPE: 2;/  WINDOW_SCOPE: 1;/' $< > $@
	grep -q '^  WINDOW_SCOPE: 1;' $@

$(MODEL_BUILD)/step_order.m: $(MODEL_BUILD)/messages.m
	mkdir -p $(@D)
	sed -e 's/^  PACING: 1;/  PACING: 0;/' $< > $@
	grep -q '^  PACING: 0;' $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/distances.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  TRACE_DISTANCES: false;/  TRACE_DISTANCES: true;/' $< > $@
	grep -q '^  TRACE_DISTANCES: true;' $@

# verifiers

$(MODEL_BUILD)/%.bin: MODEL_DEADLOCK = stuck
$(MODEL_BUILD)/pipeline.bin $(MODEL_BUILD)/distances.bin: MODEL_DEADLOCK = off

# the overtaking case also deadlocks, and the deadlock would be reported first
$(MODEL_BUILD)/step_order.bin: MODEL_DEADLOCK = off

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --deadlock-detection $(MODEL_DEADLOCK) $< --output $(MODEL_BUILD)/$*.c
	$(MODEL_CC) $(MODEL_BUILD)/$*.c -o $@

# runs

model_summary = sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$(1).log | grep -v '^[[:space:]]*$$'

# a configuration that must pass
define model_pass
	@echo "model $(1): must pass"
	@$(MODEL_RUN) $(MODEL_BUILD)/$(1).bin > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	$(call model_summary,$(1)); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model $(1): pass"
endef

# a configuration whose counterexample is the expected result
define model_expect
	@echo "model $(1): counterexample expected ($(2))"
	@$(MODEL_RUN) $(MODEL_BUILD)/$(1).bin > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	$(call model_summary,$(1)); \
	if [ $$status -eq 0 ] || ! grep -q '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAIL, the expected counterexample was not found"; exit 1; \
	fi; \
	echo "model $(1): expected counterexample found, trace in $(MODEL_BUILD)/$(1).log"
endef

model-messages: $(MODEL_BUILD)/messages.bin
	$(call model_pass,messages)

model-three-steps: $(MODEL_BUILD)/three_steps.bin
	$(call model_pass,three_steps)

model-reserve: $(MODEL_BUILD)/reserve.bin
	$(call model_pass,reserve)

model-pipeline: $(MODEL_BUILD)/pipeline.bin
	$(call model_pass,pipeline)

model-starve: $(MODEL_BUILD)/starve.bin
	$(call model_expect,starve,deadlock)

model-starve-case: $(MODEL_BUILD)/starve_case.bin
	$(call model_expect,starve_case,deadlock)

model-base-window: $(MODEL_BUILD)/base_window.bin
	$(call model_expect,base_window,deadlock)

model-spec-rules: $(MODEL_BUILD)/spec_rules.bin
	$(call model_expect,spec_rules,deadlock)

model-step-window: $(MODEL_BUILD)/step_window.bin
	$(call model_expect,step_window,deadlock)

model-step-order: $(MODEL_BUILD)/step_order.bin
	$(call model_expect,step_order,ahead of an earlier step)

model-distances: $(MODEL_BUILD)/distances.bin
	$(call model_expect,distances,every distance and a drain wait occurred)
