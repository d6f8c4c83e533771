# ==============================================================================
# checks_layout.mk   Layout targets of both levels outside sign-off
# ==============================================================================

LAYOUT_CHECK      := build/check_layout
LAYOUT_THREADS    ?= 4
LAYOUT_PART_VIEWS ?= build/flow/rdu_part
PART_LAYOUT_DB    ?= build/flow/rdu_part/final.odb
TOP_LAYOUT_DB     ?= build/flow/tulcea_rdu/final.odb
PART_NETLIST      ?= build/flow/rdu_part/1_synth.v
PART_CLOCK_PINS   := $(LAYOUT_CHECK)/rdu_part.clock_pins

PART_FAULT_CHECKS := utilization outline channels vt tree skew slew pins
TOP_FAULT_CHECKS  := channels vt skew boundary slew pins

.PHONY: check-layout check-layout-faults

# check_layout DATABASE, LOG, CLOCK_PINS
define check_layout
(set -o pipefail; CHECK_DB=$(1) CHECK_NETLIST=$(PART_NETLIST) CHECK_CLOCK_PINS=$(3) PART_BUILD=$(LAYOUT_PART_VIEWS) \
  openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) scripts/check_layout.tcl 2>&1 | tee $(2))
endef

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------

# The top is checked even when the partition fails. It reads the clock
# arrivals that the partition's run has just written, so a stale file is
# removed first.
check-layout:
	@mkdir -p $(LAYOUT_CHECK)
	rm -f $(PART_CLOCK_PINS)
	status=0; \
	$(call check_layout,$(PART_LAYOUT_DB),$(LAYOUT_CHECK)/rdu_part.log,$(PART_CLOCK_PINS)) || status=1; \
	$(call check_layout,$(TOP_LAYOUT_DB),$(LAYOUT_CHECK)/tulcea_rdu.log,$(PART_CLOCK_PINS)) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# plant_faults LEVEL, SOURCE
define plant_faults
FAULT_SOURCE=$(2) FAULT_DB=$(LAYOUT_CHECK)/faults/$(1).odb \
  openroad -no_init -no_splash -exit tests/cases/layout_faults_$(1).tcl > $(LAYOUT_CHECK)/faults/$(1)_plant.log 2>&1
endef

# expect_failures LEVEL, CHECKS: the run ends in FAIL, and every check named
# fails in it.
define expect_failures
grep -q '^check_layout: $(1) FAIL' $(LAYOUT_CHECK)/faults/$(1).log
for check in $(2); do \
  grep -q "^FAIL $$check:" $(LAYOUT_CHECK)/faults/$(1).log || { echo "check_layout: $$check did not fail at $(1)"; exit 1; }; \
done
endef

# The faulty top is read with the real partition's arrivals, so that its
# boundary failure is its own.
check-layout-faults: $(PART_CLOCK_PINS)
	@mkdir -p $(LAYOUT_CHECK)/faults
	$(call plant_faults,rdu_part,$(PART_LAYOUT_DB))
	! $(call check_layout,$(LAYOUT_CHECK)/faults/rdu_part.odb,$(LAYOUT_CHECK)/faults/rdu_part.log,$(LAYOUT_CHECK)/faults/rdu_part.clock_pins)
	$(call expect_failures,rdu_part,$(PART_FAULT_CHECKS))
	$(call plant_faults,tulcea_rdu,$(TOP_LAYOUT_DB))
	! $(call check_layout,$(LAYOUT_CHECK)/faults/tulcea_rdu.odb,$(LAYOUT_CHECK)/faults/tulcea_rdu.log,$(PART_CLOCK_PINS))
	$(call expect_failures,tulcea_rdu,$(TOP_FAULT_CHECKS))
	@echo "check-layout-faults: every layout check failed on its planted fault"

$(PART_CLOCK_PINS):
	@echo "$@ is written by 'make check-layout', which must run first"; false
