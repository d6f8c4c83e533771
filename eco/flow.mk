# ==============================================================================
# flow.mk   Final revision built in the base revision's floorplans
# ==============================================================================

# The patched copy carries the same flow, and its build folder is this
# revision's own (build/eco, linked in by eco-copy), so each level builds in
# build/eco/flow/LEVEL. Its floorplan is read from the base revision's
# database of that level, and its power grid is rebuilt from it by the
# level's grid script and compared with the base's.
ECO_FLOW         := $(ECO_DIR)/flow
ECO_PART_BASE_DB ?= $(PART_BUILD)/3_pdn.odb
ECO_TOP_BASE_DB  ?= $(TOP_BUILD)/3_pdn.odb

ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) \
             PART_BASE_FLOORPLAN_DB=$(abspath $(ECO_PART_BASE_DB)) \
             TOP_BASE_FLOORPLAN_DB=$(abspath $(ECO_TOP_BASE_DB))

.PHONY: eco-part-synth eco-part-floorplan eco-part-pdn eco-part-global-route eco-part-route eco-part-final eco-part-views
.PHONY: eco-top-pdn eco-top-final eco-flow eco-part-compare eco-top-compare eco-final-compare eco-compare-faults

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

eco-part-synth: eco-copy
	$(ECO_MAKE) part-synth

eco-part-floorplan: eco-copy $(ECO_PART_BASE_DB)
	$(ECO_MAKE) part-floorplan

eco-part-pdn: eco-copy $(ECO_PART_BASE_DB)
	$(ECO_MAKE) part-pdn

eco-part-global-route: eco-copy $(ECO_PART_BASE_DB)
	$(ECO_MAKE) part-global-route

eco-part-route: eco-copy $(ECO_PART_BASE_DB)
	$(ECO_MAKE) part-route

eco-part-final: eco-copy $(ECO_PART_BASE_DB)
	$(ECO_MAKE) part-final

# Each entry point builds what it needs in one make of the copy; those that
# share stages follow one another, so that no two makes build one stage.
eco-part-views: eco-part-final
	$(ECO_MAKE) part-views

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top is built on the final revision's partition views.
eco-top-pdn: eco-part-views $(ECO_TOP_BASE_DB)
	$(ECO_MAKE) top-pdn

eco-top-final: eco-part-views $(ECO_TOP_BASE_DB)
	$(ECO_MAKE) top-final

eco-flow: eco-top-final
	$(MAKE) --no-print-directory eco-part-compare eco-top-compare eco-final-compare

# ------------------------------------------------------------------------------
# Comparison with the base
# ------------------------------------------------------------------------------

# compare_floorplan BASE_DB, CHECK_DB, LOG
define compare_floorplan
	@mkdir -p $(ECO_DIR)/compare
	set -o pipefail; BASE_DB=$(1) CHECK_DB=$(2) openroad -no_init -no_splash -exit scripts/compare_floorplan.tcl 2>&1 \
	  | tee $(ECO_DIR)/compare/$(3).log
endef

# Floorplan and power grid of each level against the database its floorplan
# was read from
eco-part-compare: eco-part-pdn
	$(call compare_floorplan,$(ECO_PART_BASE_DB),$(ECO_FLOW)/rdu_part/3_pdn.odb,rdu_part_pdn)

eco-top-compare: eco-top-pdn
	$(call compare_floorplan,$(ECO_TOP_BASE_DB),$(ECO_FLOW)/tulcea_rdu/3_pdn.odb,tulcea_rdu_pdn)

# The hand-off comparison: both levels' final databases against the base's
eco-final-compare: $(PART_BUILD)/final.odb $(TOP_BUILD)/final.odb
	$(call compare_floorplan,$(PART_BUILD)/final.odb,$(ECO_FLOW)/rdu_part/final.odb,rdu_part_final)
	$(call compare_floorplan,$(TOP_BUILD)/final.odb,$(ECO_FLOW)/tulcea_rdu/final.odb,tulcea_rdu_final)

# The comparison on a copy of the final revision's partition grid with
# planted faults: it must fail, and on each of them.
ECO_COMPARE_FAULTS := $(ECO_DIR)/compare/faults

eco-compare-faults: eco-part-pdn
	@mkdir -p $(ECO_COMPARE_FAULTS)
	FAULT_SOURCE=$(ECO_FLOW)/rdu_part/3_pdn.odb FAULT_DB=$(ECO_COMPARE_FAULTS)/3_pdn.odb \
	  openroad -no_init -no_splash -exit tests/cases/compare_floorplan_faults.tcl > $(ECO_COMPARE_FAULTS)/plant.log 2>&1
	! BASE_DB=$(ECO_PART_BASE_DB) CHECK_DB=$(ECO_COMPARE_FAULTS)/3_pdn.odb \
	  openroad -no_init -no_splash -exit scripts/compare_floorplan.tcl > $(ECO_COMPARE_FAULTS)/compare.log 2>&1
	for fault in 'DIFF pin core_valid ' 'DIFF macro u_tracker/g_bank' 'DIFF grid VDD M5 '; do \
	  grep -qF "$$fault" $(ECO_COMPARE_FAULTS)/compare.log || { echo "comparison missed: $$fault"; exit 1; }; \
	done
	@echo "eco-compare-faults: every planted fault found"
