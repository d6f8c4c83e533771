# ============================================================================
# Makefile   Murphi model checks, run outside CI
# ============================================================================

.PHONY: all
all: messages decision

# ============================================================================
# Message model (rdu_messages.m)
# ============================================================================

MESSAGES_BUILD := ../build/model

.PHONY: messages
messages:
	mkdir -p $(MESSAGES_BUILD)
	rumur --threads 2 --pack-state off --output $(MESSAGES_BUILD)/rdu_messages.c rdu_messages.m
	cc -O2 -mcx16 -o $(MESSAGES_BUILD)/rdu_messages $(MESSAGES_BUILD)/rdu_messages.c -lpthread
	timeout 300 $(MESSAGES_BUILD)/rdu_messages > $(MESSAGES_BUILD)/rdu_messages.log 2>&1 || { tail -n 40 $(MESSAGES_BUILD)/rdu_messages.log; exit 1; }
	grep -A2 '^State Space Explored' $(MESSAGES_BUILD)/rdu_messages.log

# ============================================================================
# Decision pipeline (rdu_decision.m)
# ============================================================================

DECISION_RUMUR   ?= rumur
DECISION_CC      ?= cc
DECISION_THREADS ?= 4
DECISION_TIMEOUT ?= 300
DECISION_BUILD   ?= ../build/model/decision
DECISION_MODEL   := rdu_decision.m

# The collide size is the one in the model file. The retire size lets one
# packed completion retire four writebacks that hold four reads, and it has
# one core to stay under the time limit. A cover that is never hit fails
# the run.
DECISION_RETIRE_SIZES := -e 's/^  CORE_COUNT .*/  CORE_COUNT     : 1;/' \
                         -e 's/^  ADDRESS_COUNT .*/  ADDRESS_COUNT  : 4;/' \
                         -e 's/^  WB_DEPTH .*/  WB_DEPTH       : 4;/' \
                         -e 's/^  BUFFER_LINES .*/  BUFFER_LINES   : 4;/' \
                         -e 's/^  QUEUE_DEPTH .*/  QUEUE_DEPTH    : 4;/'

.PHONY: decision decision-collide decision-retire

decision: decision-collide decision-retire

decision-collide: $(DECISION_BUILD)/collide
	timeout $(DECISION_TIMEOUT) $< > $(DECISION_BUILD)/collide.log 2>&1 || { tail -40 $(DECISION_BUILD)/collide.log; exit 1; }
	grep -A2 '^State Space Explored' $(DECISION_BUILD)/collide.log

decision-retire: $(DECISION_BUILD)/retire
	timeout $(DECISION_TIMEOUT) $< > $(DECISION_BUILD)/retire.log 2>&1 || { tail -40 $(DECISION_BUILD)/retire.log; exit 1; }
	grep -A2 '^State Space Explored' $(DECISION_BUILD)/retire.log

$(DECISION_BUILD)/collide.m: $(DECISION_MODEL)
	mkdir -p $(@D)
	cp $< $@

$(DECISION_BUILD)/retire.m: $(DECISION_MODEL)
	mkdir -p $(@D)
	sed $(DECISION_RETIRE_SIZES) $< > $@
	grep -q 'WB_DEPTH       : 4;' $@

$(DECISION_BUILD)/%.c: $(DECISION_BUILD)/%.m
	$(DECISION_RUMUR) --threads $(DECISION_THREADS) --output $@ $<

$(DECISION_BUILD)/%: $(DECISION_BUILD)/%.c
	$(DECISION_CC) -O2 -mcx16 -o $@ $< -lpthread
