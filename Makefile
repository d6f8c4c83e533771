# ==============================================================================
# Makefile   Tulcea-RDU build, checks and sign-off
# ==============================================================================

SHELL    := /bin/bash
LEVELS   := rdu_part tulcea_rdu
SIGNOFF  := signoff
BUILD    := build

RTL_TOP  := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/tulcea_rdu.json'))['files']))")

.PHONY: all lint bench mutants early model ci clean signoff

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

bench:
	$(SIGNOFF) run signoff/rdu_part.toml --only lock,design,bench --out $(BUILD)/ci/rdu_part.bench
	$(SIGNOFF) run signoff/tulcea_rdu.toml --only lock,design,bench --out $(BUILD)/ci/tulcea_rdu.bench

mutants:
	$(SIGNOFF) run signoff/tulcea_rdu.toml --only coverage,mutants -j 8 --out $(BUILD)/ci/tulcea_rdu.mutants

# ------------------------------------------------------------------------------
# Formal checks of the RTL (outside CI)
# ------------------------------------------------------------------------------

-include tests/formal/formal.mk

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
# Own checks of the targets that signoff does not measure
# ------------------------------------------------------------------------------

-include scripts/checks_scan.mk
-include scripts/checks_layout.mk
-include scripts/checks_flat.mk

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

# Constraints and taps of each level before routing. The top is judged on its
# netlist, synthesized against the placed partition's views.
early: $(PART_BUILD)/5_global_place.odb $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/rdu_part.toml --early $(PART_BUILD)/5_global_place.odb --out $(BUILD)/ci/rdu_part.early
	$(SIGNOFF) run signoff/tulcea_rdu.toml --early $(TOP_BUILD)/1_synth.v --out $(BUILD)/ci/tulcea_rdu.early

ci: bench mutants ci-flow early

clean:
	rm -rf $(BUILD)/ci
