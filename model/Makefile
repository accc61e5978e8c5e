# Protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.NOTPARALLEL:

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
RUMURFLAGS ?= --deadlock-detection stuck --threads $(THREADS)
CFLAGS ?= -O2 -mcx16
LDLIBS ?= -lpthread -latomic

# Keep the summary, the error trace's rule names and every 25th progress line.
FILTER := awk '/states explored|liveness constraints proved/ { if (++n % 25) next; print; fflush(); next } \
  /fired|Assertion failed|Invariant|read of undefined|deadlock|error\(s\) found|No error found|size of each state/ { print; fflush() }'

.PHONY: all exchange completion mutant model-mutant data full tool clean

all: exchange completion
	@echo "models: both passed"

tool:
	@command -v $(RUMUR) >/dev/null || { echo "models: rumur not found, install the Debian package rumur"; exit 1; }

# build NAME from SOURCE and run it, expecting a pass
define pass
	@mkdir -p $(BUILD)
	@echo "$(1): generating the verifier"
	$(RUMUR) --quiet $(RUMURFLAGS) --output $(BUILD)/$(1).c $(2)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c $(LDLIBS)
	@echo "$(1): checking with $(THREADS) threads"
	@$(BUILD)/$(1) 2>&1 | tee $(BUILD)/$(1).log | $(FILTER) \
	  || { echo "$(1): FAILED, trace in $(BUILD)/$(1).log"; exit 1; }
	@echo "$(1): passed"
endef

# build NAME from SOURCE with a sed SCRIPT applied, expecting a counterexample
define fail
	@mkdir -p $(BUILD)
	@echo "$(1): generating the verifier of the mutant ($(3))"
	sed $(3) $(2) > $(BUILD)/$(1).m
	@! cmp -s $(2) $(BUILD)/$(1).m || { echo "$(1): the edit changed nothing"; exit 1; }
	$(RUMUR) --quiet $(RUMURFLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c $(LDLIBS)
	@echo "$(1): checking, a counterexample is expected"
	@if $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; then \
	  echo "$(1): NOT CAUGHT, the model passed a known bug"; exit 1; \
	else \
	  $(FILTER) $(BUILD)/$(1).log; \
	  echo "$(1): counterexample found as expected, trace in $(BUILD)/$(1).log"; \
	fi
endef

exchange: tool
	$(call pass,exchange,exchange.m)

completion: tool
	$(call pass,completion,completion.m)

# Each mutant puts back one fault that the models were written to find.
mutant: tool
	$(call fail,completion-forward-one,completion.m,-e 's/^  FORWARD_DEPTH: 2;/  FORWARD_DEPTH: 1;/' -e 's/^  CHECK_READ_USE: true;/  CHECK_READ_USE: false;/')
	$(call fail,completion-no-clear-forward,completion.m,-e 's/^  FORWARD_CLEAR: true;/  FORWARD_CLEAR: false;/')
	$(call fail,completion-side-no-forward,completion.m,-e 's/^  SIDE_FORWARD: true;/  SIDE_FORWARD: false;/')
	$(call fail,completion-side-no-retry,completion.m,-e 's/^  SIDE_RETRY: true;/  SIDE_RETRY: false;/')
	$(call fail,completion-release-early,completion.m,-e 's/^  WAIT_FOR_HOST: true;/  WAIT_FOR_HOST: false;/')
	$(call fail,exchange-no-hold,exchange.m,-e 's/^  HOLD_RESPONSE: true;/  HOLD_RESPONSE: false;/')
	$(call fail,exchange-late-release,exchange.m,-e 's/^  RELEASE_ONLY_BEFORE_RESPONSE: true;/  RELEASE_ONLY_BEFORE_RESPONSE: false;/')
	@echo "models: every mutant was caught"

model-mutant: mutant

# One read data frame reaches the loop here, which fills ho_ and holds the loop. It takes about 5 minutes with 4 threads.
data: tool
	@mkdir -p $(BUILD)
	sed -e 's/^  DATA_EVENTS: 0;/  DATA_EVENTS: 1;/' completion.m > $(BUILD)/completion-data.m
	$(call pass,completion-data,$(BUILD)/completion-data.m)

# Every command writes here, which takes well over 14 minutes with 4 threads.
full: tool
	@mkdir -p $(BUILD)
	sed -e 's/^  WRITERS: 1;/  WRITERS: COMMANDS;/' completion.m > $(BUILD)/completion-full.m
	$(call pass,completion-full,$(BUILD)/completion-full.m)

clean:
	rm -rf $(BUILD)
