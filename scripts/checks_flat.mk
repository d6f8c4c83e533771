# ==============================================================================
# checks_flat.mk   Flat timing across the top and its partitions
# ==============================================================================

FLAT_BUILD      ?= build/flat
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= SS FF
FLAT_THREADS    ?= 4
FLAT_PARASITICS ?= spef
FLAT_STA        ?= sta -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A whole sign-off run of each level leaves its final netlist and the
# parasitics of each corner in its own output folder.
FLAT_SIGNOFF      ?= build/signoff
FLAT_PART_OUT     ?= $(FLAT_SIGNOFF)/rdu_part
FLAT_TOP_OUT      ?= $(FLAT_SIGNOFF)/tulcea_rdu

FLAT_PART_NETLIST ?= $(FLAT_PART_OUT)/layout/final.v
FLAT_PART_SPEF_SS ?= $(FLAT_PART_OUT)/parasitics/SS.spef
FLAT_PART_SPEF_FF ?= $(FLAT_PART_OUT)/parasitics/FF.spef
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_TOP_SPEF_SS  ?= $(FLAT_TOP_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_FF  ?= $(FLAT_TOP_OUT)/parasitics/FF.spef

FLAT_INPUTS = PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF_SS=$(FLAT_PART_SPEF_SS) PART_SPEF_FF=$(FLAT_PART_SPEF_FF) \
              TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
              FLAT_THREADS=$(FLAT_THREADS) FLAT_PARASITICS=$(FLAT_PARASITICS)

.PHONY: flat-timing flat-timing-cases

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Each mode and corner is a session of its own, as in sign-off, so that the
# port budgets count from the register nearest the mean clock arrival at
# that corner. A session took about 5 GB and 5 to 11 minutes on the globally
# routed design, half of it in reading the constraints. Every session runs,
# even after a failure, so that every summary is printed.
flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    folder=$(FLAT_BUILD)/$$mode/$$corner; \
	    mkdir -p $$folder; \
	    env $(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNERS=$$corner FLAT_OUT=$$folder \
	      $(FLAT_STA) scripts/flat_timing.tcl > $$folder/flat_timing.log 2>&1 || status=1; \
	    tail -n 1 $$folder/flat_timing.log; \
	  done; \
	done; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo; cat $(FLAT_BUILD)/$$mode/$$corner/summary.txt; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Each case must fail, with the message on its 'expect' line. An .env case
# sets inputs in shell syntax, and a .sed case edits the top netlist.
FLAT_CASES := $(sort $(wildcard tests/cases/flat_timing_*.env tests/cases/flat_timing_*.sed))

flat-timing-cases:
	@status=0; \
	for file in $(FLAT_CASES); do \
	  name=$$(basename $${file%.*}); \
	  folder=$(FLAT_BUILD)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  expect=$$(sed -n 's/^# expect: //p' $$file); \
	  ( export $(FLAT_INPUTS) FLAT_MODE=func FLAT_OUT=$$folder FLAT_CASE=$$folder; \
	    case $$file in \
	      *.env) set -a; . ./$$file; set +a;; \
	      *.sed) sed -f $$file $$TOP_NETLIST > $$folder/tulcea_rdu.v; \
	             if cmp -s $$TOP_NETLIST $$folder/tulcea_rdu.v; then echo "the edit changed nothing"; exit 0; fi; \
	             export TOP_NETLIST=$$folder/tulcea_rdu.v;; \
	    esac; \
	    $(FLAT_STA) scripts/flat_timing.tcl ) > $$folder/flat_timing.log 2>&1; \
	  result=$$?; \
	  if [ -n "$$expect" ] && [ $$result -ne 0 ] && grep -qF "$$expect" $$folder/flat_timing.log; then \
	    echo "$$name: failed as expected ($$expect)"; \
	  else \
	    echo "$$name: NOT CAUGHT (exit $$result, expected '$$expect', see $$folder/flat_timing.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
