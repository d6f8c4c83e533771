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

# Both levels from the checkout to GDS, the whole sign-off run of each and
# the project's own checks. Every step runs, and the target fails at the end
# if one of them failed.
signoff: part-final part-views top-final
	@status=0; \
	$(SIGNOFF) run signoff/rdu_part.toml   --out $(BUILD)/signoff/rdu_part   || status=1; \
	$(SIGNOFF) run signoff/tulcea_rdu.toml --out $(BUILD)/signoff/tulcea_rdu || status=1; \
	for check in scan-shift xcheck check-layout flat-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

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
