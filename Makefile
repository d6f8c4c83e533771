# ==============================================================================
# Makefile   Tulcea-RDU build, checks and sign-off
# ==============================================================================

SHELL    := /bin/bash
LEVELS   := rdu_part tulcea_rdu
SIGNOFF  := signoff
BUILD    := build

RTL_TOP  := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/tulcea_rdu.json'))['files']))")

.PHONY: all lint bench mutants early early-part early-top model ci ci-steps clean signoff

all: bench

# ------------------------------------------------------------------------------
# RTL checks
# ------------------------------------------------------------------------------

# The kit's clock-gate cell is a black box for lint.
$(BUILD)/lint/icg_stub.v:
	@mkdir -p $(@D)
	echo 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); assign GCLK = CLK & (ENA | SE); endmodule' > $@

lint: $(BUILD)/lint/icg_stub.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module tulcea_rdu $(RTL_TOP) rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
	  $(BUILD)/lint/icg_stub.v 2>&1 | tee $(BUILD)/lint/lint.log
	! grep -q '%Error' $(BUILD)/lint/lint.log

# Planted faults that the testbench must catch, outside CI
-include tb/bench_cases.mk

# Equivalence proofs of reworked units, outside CI
-include $(wildcard tests/formal/*.mk)

# ------------------------------------------------------------------------------
# Function: lock, design and bench at both levels
# ------------------------------------------------------------------------------

BENCH_JOBS  ?= 4
MUTANT_JOBS ?= 8

bench:
	$(SIGNOFF) run signoff/rdu_part.toml --only lock,design,bench -j $(BENCH_JOBS) --out $(BUILD)/ci/rdu_part.bench
	$(SIGNOFF) run signoff/tulcea_rdu.toml --only lock,design,bench -j $(BENCH_JOBS) --out $(BUILD)/ci/tulcea_rdu.bench

mutants:
	$(SIGNOFF) run signoff/tulcea_rdu.toml --only coverage,mutants -j $(MUTANT_JOBS) --out $(BUILD)/ci/tulcea_rdu.mutants

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model all

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

-include flow/flow.mk

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------

-include flow/handoff.mk

# ------------------------------------------------------------------------------
# Own checks of the targets that signoff does not measure
# ------------------------------------------------------------------------------

-include scripts/checks_scan.mk
-include scripts/checks_layout.mk
-include scripts/checks_flat.mk

# ------------------------------------------------------------------------------
# Final revision: patch set applied to a copy of the checkout
# ------------------------------------------------------------------------------

-include eco/eco.mk

# ------------------------------------------------------------------------------
# Sign-off, outside CI
# ------------------------------------------------------------------------------

# Each revision from the checkout to GDS, the whole sign-off run of each
# level, the project's own checks and the hand-off views. Every step is
# timed into build/signoff/timeline.txt with its log in build/signoff/logs.
# A step that fails lets the others run, a step that needs its output is
# skipped, and the target fails at the end unless every step passed. The
# final revision's half also makes the base's flow steps that it reads.
SIGNOFF_JOBS     ?= 4
SIGNOFF_PARALLEL ?= 4
SIGNOFF_RUN      := $(BUILD)/signoff
SIGNOFF_DRY_RUN  := $(findstring n,$(firstword -$(MAKEFLAGS)))

# SIGNOFF_RECORD=--record lets each level's whole run write its figures to
# runs/signoff.csv, whose record check the later runs are held to.
SIGNOFF_RECORD   ?=

# Thread counts go on every step's command line, so that a run repeats
SIGNOFF_THREADS := SIGNOFF_JOBS=$(SIGNOFF_JOBS) FLOW_THREADS=$(FLOW_THREADS) DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) \
                   SCAN_JOBS=$(SCAN_JOBS) XCHECK_JOBS=$(XCHECK_JOBS) LAYOUT_THREADS=$(LAYOUT_THREADS) \
                   FLAT_THREADS=$(FLAT_THREADS) HANDOFF_THREADS=$(HANDOFF_THREADS)

# Steps of each revision
SIGNOFF_BASE_FLOW   := base-part-flow base-top-synth base-part-views base-top-flow
SIGNOFF_BASE_STEPS  := $(SIGNOFF_BASE_FLOW) base-part-run base-top-run \
                       base-xcheck base-scan-shift base-check-layout base-flat-timing base-handoff
SIGNOFF_FINAL_STEPS := $(SIGNOFF_BASE_FLOW) final-copy final-part-place final-part-route final-part-views \
                       final-top-flow final-part-run final-top-run \
                       final-xcheck final-scan-shift final-check-layout final-flat-timing final-handoff

signoff_steps = $(sort $(if $(filter base,$(1)),$(SIGNOFF_BASE_STEPS)) $(if $(filter final,$(1)),$(SIGNOFF_FINAL_STEPS)))

# A step's normal prerequisites are the steps whose outputs it reads, and
# its order-only ones only set the schedule.
SIGNOFF_STEP = SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_DRY_RUN=$(SIGNOFF_DRY_RUN) \
               scripts/signoff_step.sh $(@:step-%=%) '$(^:step-%=%)'

# The patched copy and the base's databases have steps of their own, so
# the final revision's makes are told not to redo them (make -o) while
# other steps read them.
ECO_HOLD := -o eco-copy -o $(ECO_PART_BASE_DB) -o $(ECO_TOP_BASE_DB)

.PHONY: signoff-base signoff-final signoff-start signoff-steps

# Top targets
SIGNOFF_MAKE = --no-print-directory --jobs=$(SIGNOFF_PARALLEL) --keep-going $(SIGNOFF_THREADS) signoff-steps

# signoff_verdict REVISIONS
signoff_verdict = \
	cat $(SIGNOFF_RUN)/timeline.txt; \
	status=0; \
	for step in $(call signoff_steps,$(1)); do \
	  [ "$$(cat $(SIGNOFF_RUN)/steps/$$step 2>/dev/null)" = PASS ] || { echo "signoff: $$step did not pass"; status=1; }; \
	done; \
	exit $$status

signoff:
	-$(MAKE) $(SIGNOFF_MAKE) SIGNOFF_REVISIONS='base final'
	@$(call signoff_verdict,base final)

signoff-base:
	-$(MAKE) $(SIGNOFF_MAKE) SIGNOFF_REVISIONS=base
	@$(call signoff_verdict,base)

signoff-final:
	-$(MAKE) $(SIGNOFF_MAKE) SIGNOFF_REVISIONS=final
	@$(call signoff_verdict,final)

signoff-start:
	@rm -rf $(SIGNOFF_RUN)/steps $(SIGNOFF_RUN)/logs
	@mkdir -p $(SIGNOFF_RUN)
	@{ echo "# revisions $(SIGNOFF_REVISIONS) at commit $$(git describe --always --dirty), $(SIGNOFF_PARALLEL) steps at once"; \
	   echo "# $(SIGNOFF_THREADS)"; \
	   printf '# %-16s  %-19s  %-19s  %8s  %-4s  %s\n' step start end elapsed result detail; \
	 } > $(SIGNOFF_RUN)/timeline.txt

signoff-steps: $(addprefix step-,$(call signoff_steps,$(SIGNOFF_REVISIONS)))

# ------------------------------------------------------------------------------
# Sign-off schedule
# ------------------------------------------------------------------------------

# The partition's flow runs beside the top's synthesis. From the partition's
# final database on, its sign-off run, its views and then the top's flow,
# and the final partition up to global route run side by side. The final
# partition's detailed route (33 GB on 12 threads) waits for the top's flow
# and the partition's run, and the top's run and the hand-off wait for it,
# so that no other router or sign-off run shares the machine with either
# partition route. The final top, both final runs and the checks follow.
ifneq ($(filter base,$(SIGNOFF_REVISIONS)),)
step-final-part-route: | step-base-part-run
endif
ifneq ($(filter final,$(SIGNOFF_REVISIONS)),)
step-base-top-run step-base-handoff: | step-final-part-route
endif

.PHONY: $(addprefix step-,$(SIGNOFF_BASE_STEPS) $(SIGNOFF_FINAL_STEPS))

# Base revision
step-base-part-flow: | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory part-final

step-base-top-synth: | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory top-synth

step-base-part-views: step-base-part-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory part-views

step-base-top-flow: step-base-top-synth step-base-part-views | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory top-final

step-base-part-run: step-base-part-flow | signoff-start
	$(SIGNOFF_STEP) $(SIGNOFF) run signoff/rdu_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_RUN)/rdu_part

step-base-top-run: step-base-top-flow | step-base-part-run signoff-start
	$(SIGNOFF_STEP) $(SIGNOFF) run signoff/tulcea_rdu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_RUN)/tulcea_rdu

step-base-xcheck: step-base-part-flow step-base-top-synth | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory xcheck

step-base-scan-shift: step-base-part-flow step-base-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory scan-shift

step-base-check-layout: step-base-part-views step-base-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory check-layout

step-base-flat-timing: step-base-part-flow step-base-top-flow | step-base-part-run step-base-top-run signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory flat-timing

step-base-handoff: step-base-part-views step-base-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory handoff

# Final revision, in the patched copy, whose build link makes its build
# folder build/eco
step-final-copy: | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory eco-copy

step-final-part-place: step-final-copy step-base-part-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory $(ECO_HOLD) eco-part-global-route

step-final-part-route: step-final-part-place | step-base-top-flow signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory $(ECO_HOLD) eco-part-final

step-final-part-views: step-final-part-route | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory $(ECO_HOLD) eco-part-views

step-final-top-flow: step-final-part-views step-base-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory $(ECO_HOLD) eco-top-final

step-final-part-run: step-final-part-route step-base-part-flow | signoff-start
	$(SIGNOFF_STEP) env -C $(ECO_SRC) $(SIGNOFF) run signoff/rdu_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rdu_part

step-final-top-run: step-final-top-flow step-base-top-flow | step-final-part-run signoff-start
	$(SIGNOFF_STEP) env -C $(ECO_SRC) $(SIGNOFF) run signoff/tulcea_rdu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tulcea_rdu

step-final-xcheck: step-final-part-place step-final-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory -C $(ECO_SRC) xcheck

step-final-scan-shift: step-final-part-route step-final-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory -C $(ECO_SRC) scan-shift

step-final-check-layout: step-final-part-views step-final-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory -C $(ECO_SRC) check-layout

step-final-flat-timing: step-final-part-route step-final-top-flow | step-final-part-run step-final-top-run signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory -C $(ECO_SRC) flat-timing

step-final-handoff: step-final-part-views step-final-top-flow | signoff-start
	$(SIGNOFF_STEP) $(MAKE) --no-print-directory handoff HANDOFF_REVISION=final HANDOFF_FLOW=$(ECO_FLOW) HANDOFF_SOURCE=$(ECO_SRC)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# Constraints and taps of each level before routing. The top's synthesis
# keeps the partition a black box, so its netlist waits for nothing of the
# partition. Its early run reads the partition's LEF and Liberty views only
# where they exist, and CI builds neither.
PART_EARLY_JOBS ?= 4
TOP_EARLY_JOBS  ?= 4

early: early-part early-top

early-part: $(PART_BUILD)/5_global_place.odb
	$(SIGNOFF) run signoff/rdu_part.toml --early $< -j $(PART_EARLY_JOBS) --out $(BUILD)/ci/rdu_part.early

early-top: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/tulcea_rdu.toml --early $< -j $(TOP_EARLY_JOBS) --out $(BUILD)/ci/tulcea_rdu.early

# The steps run side by side, and their cores add up to the 15 of the CI
# machine: the partition's flow 8 (after global placement, its early run 7
# and the floorplan check 1), coverage and mutants 4, the benches 1, and the
# top's synthesis and early run 2. Every step runs to its end, and make
# fails after them if one of them failed.
CI_CORES := FLOW_THREADS=8 PART_EARLY_JOBS=7 MUTANT_JOBS=4 BENCH_JOBS=1 TOP_EARLY_JOBS=2

ci:
	$(MAKE) --no-print-directory --jobs=6 --keep-going --output-sync=target $(CI_CORES) ci-steps

ci-steps: bench mutants ci-flow check-floorplan-faults early eco-bench

clean:
	rm -rf $(BUILD)/ci
