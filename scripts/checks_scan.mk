# ==============================================================================
# checks_scan.mk   Scan shift and reset X-check simulations
# ==============================================================================

PYTHON ?= python3

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The chains take their final order in the clock tree stage, so its
# databases are read. At the top, the four partitions are simulated from the
# partition's own database.
SCAN_FLOW        ?= build/flow
SCAN_BUILD       ?= build/scan
SCAN_PART_DB     ?= $(SCAN_FLOW)/rdu_part/8_clock_tree.odb
SCAN_PART_CHAINS ?= $(SCAN_FLOW)/rdu_part/scan_chains.txt
SCAN_TOP_DB      ?= $(SCAN_FLOW)/tulcea_rdu/8_clock_tree.odb
SCAN_TOP_CHAINS  ?= $(SCAN_FLOW)/tulcea_rdu/scan_chains.txt
SCAN_JOBS        ?= 4
SCAN_OPTIONS     ?=

SCAN_PART_ARGS = --level rdu_part --netlist $(SCAN_PART_DB) --chains $(SCAN_PART_CHAINS) \
                 --build $(SCAN_BUILD)/rdu_part $(SCAN_OPTIONS)
SCAN_TOP_ARGS  = --level tulcea_rdu --netlist $(SCAN_TOP_DB) --chains $(SCAN_TOP_CHAINS) \
                 --part-netlist $(SCAN_PART_DB) --part-chains $(SCAN_PART_CHAINS) \
                 --build $(SCAN_BUILD)/tulcea_rdu $(SCAN_OPTIONS)

.PHONY: scan-shift scan-shift-part scan-shift-top

scan-shift: scan-shift-part scan-shift-top

# Each level passes clean and fails on every planted chain fault.
scan-shift-part:
	@mkdir -p $(SCAN_BUILD)/rdu_part
	set -o pipefail; $(PYTHON) scripts/scan_shift/run.py $(SCAN_PART_ARGS) --jobs $(SCAN_JOBS) 2>&1 | tee $(SCAN_BUILD)/rdu_part/clean.log
	set -o pipefail; $(PYTHON) scripts/scan_shift/run.py $(SCAN_PART_ARGS) --faults --jobs $(SCAN_JOBS) 2>&1 | tee $(SCAN_BUILD)/rdu_part/faults.log

scan-shift-top:
	@mkdir -p $(SCAN_BUILD)/tulcea_rdu
	set -o pipefail; $(PYTHON) scripts/scan_shift/run.py $(SCAN_TOP_ARGS) --jobs $(SCAN_JOBS) 2>&1 | tee $(SCAN_BUILD)/tulcea_rdu/clean.log
	set -o pipefail; $(PYTHON) scripts/scan_shift/run.py $(SCAN_TOP_ARGS) --faults --jobs $(SCAN_JOBS) 2>&1 | tee $(SCAN_BUILD)/tulcea_rdu/faults.log

# ------------------------------------------------------------------------------
# Reset X-check
# ------------------------------------------------------------------------------

# The synthesized gate netlists are simulated, because Icarus does not parse
# all of the RTL.
XCHECK_FLOW         ?= build/flow
XCHECK_BUILD        ?= build/xcheck
XCHECK_PART_NETLIST ?= $(XCHECK_FLOW)/rdu_part/1_synth.v
XCHECK_TOP_NETLIST  ?= $(XCHECK_FLOW)/tulcea_rdu/1_synth.v
XCHECK_JOBS         ?= 2

XCHECK_PART_ARGS = --level rdu_part --netlist $(XCHECK_PART_NETLIST) --build $(XCHECK_BUILD)/rdu_part
XCHECK_TOP_ARGS  = --level tulcea_rdu --netlist $(XCHECK_TOP_NETLIST) --part-netlist $(XCHECK_PART_NETLIST) \
                   --build $(XCHECK_BUILD)/tulcea_rdu

.PHONY: xcheck xcheck-part xcheck-top

xcheck: xcheck-part xcheck-top

xcheck-part:
	@mkdir -p $(XCHECK_BUILD)/rdu_part
	set -o pipefail; $(PYTHON) scripts/xcheck/run.py $(XCHECK_PART_ARGS) 2>&1 | tee $(XCHECK_BUILD)/rdu_part/clean.log
	set -o pipefail; $(PYTHON) scripts/xcheck/run.py $(XCHECK_PART_ARGS) --faults --jobs $(XCHECK_JOBS) 2>&1 | tee $(XCHECK_BUILD)/rdu_part/faults.log

xcheck-top:
	@mkdir -p $(XCHECK_BUILD)/tulcea_rdu
	set -o pipefail; $(PYTHON) scripts/xcheck/run.py $(XCHECK_TOP_ARGS) 2>&1 | tee $(XCHECK_BUILD)/tulcea_rdu/clean.log
	set -o pipefail; $(PYTHON) scripts/xcheck/run.py $(XCHECK_TOP_ARGS) --faults --jobs $(XCHECK_JOBS) 2>&1 | tee $(XCHECK_BUILD)/tulcea_rdu/faults.log
