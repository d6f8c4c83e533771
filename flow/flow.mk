# ==============================================================================
# flow.mk   Synthesis and placement of the partition and the top
# ==============================================================================

FLOW_DIR     := flow
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8

PART_BUILD   := $(FLOW_BUILD)/rdu_part
TOP_BUILD    := $(FLOW_BUILD)/tulcea_rdu

design_files  = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/$(1).json'))['files']))")

PART_VERILOG ?= $(call design_files,rdu_part)
TOP_VERILOG  ?= $(filter-out rtl/rdu_part.sv,$(call design_files,tulcea_rdu))

LIBRARIES    := $(FLOW_DIR)/common/libraries.tcl $(FLOW_DIR)/common/dont_use.tcl $(FLOW_DIR)/common/parasitics.tcl

.PHONY: part-synth part-floorplan part-pdn part-scan part-global-place part-place part-views
.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place
.PHONY: ci-flow flow-always

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changed: its
# stamp holds their hashes and is rewritten only when these differ.
define stamp
$(1): $(2) flow-always
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run_stage BUILD, DESIGN, SCRIPT, LOG, ENVIRONMENT
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	set -o pipefail; BUILD_DIR=$(1) DESIGN=$(2) PART_BUILD=$(PART_BUILD) $(5) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(3) 2>&1 | tee $(1)/logs/$(4).log
endef

# stage BUILD, DESIGN, STAGE, SCRIPT, INPUTS
define stage
$(call stamp,$(1)/stamps/$(3).sha,$(4) $(5))

$(1)/$(3).odb: $(1)/stamps/$(3).sha
	$$(call run_stage,$(1),$(2),$(4),$(3))
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and RVT serves only the RTL's clock gate.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx4_* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) \
         DONT_USE_CELLS='$(SYNTH_DONT_USE)'

ORFS_LEVEL = $(ORFS) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) WORK_HOME=$(abspath $(2)/orfs) \
               PART_VIEWS_DIR=$(abspath $(PART_BUILD))

# synthesize LEVEL, BUILD, VERILOG
define synthesize
	@mkdir -p $(2)/reports
	$(call ORFS_LEVEL,$(1),$(2)) clean_synth
	$(call ORFS_LEVEL,$(1),$(2)) VERILOG_FILES='$(abspath $(3))' $(abspath $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v)
	cp $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/1_synth.v
	cp $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/reports/1_synth_stat.txt
endef

$(eval $(call stamp,$(PART_BUILD)/stamps/1_synth.sha,$(PART_VERILOG) $(FLOW_DIR)/rdu_part/config.mk))
$(eval $(call stamp,$(TOP_BUILD)/stamps/1_synth.sha,$(TOP_VERILOG) rtl/rdu_part.sv $(FLOW_DIR)/tulcea_rdu/config.mk))

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/stamps/1_synth.sha
	$(call synthesize,rdu_part,$(PART_BUILD),$(PART_VERILOG))

# The top reads the partition as a Liberty cell; a new view alone needs no
# new synthesis, but a change of the partition's ports does.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth.sha | $(PART_BUILD)/rdu_part_SS.lib
	$(call synthesize,tulcea_rdu,$(TOP_BUILD),$(TOP_VERILOG))

part-synth: $(PART_BUILD)/1_synth.v
top-synth: $(TOP_BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

PART_SDC := $(FLOW_DIR)/rdu_part/func.sdc

$(eval $(call stage,$(PART_BUILD),rdu_part,2_floorplan,$(FLOW_DIR)/rdu_part/floorplan.tcl,\
  $(PART_BUILD)/1_synth.v $(LIBRARIES)))
$(eval $(call stage,$(PART_BUILD),rdu_part,3_pdn,$(FLOW_DIR)/rdu_part/pdn.tcl,\
  $(PART_BUILD)/2_floorplan.odb))
$(eval $(call stage,$(PART_BUILD),rdu_part,4_scan,$(FLOW_DIR)/common/scan_swap.tcl,\
  $(PART_BUILD)/3_pdn.odb))
$(eval $(call stage,$(PART_BUILD),rdu_part,5_global_place,$(FLOW_DIR)/common/global_place.tcl,\
  $(PART_BUILD)/4_scan.odb $(PART_SDC) $(LIBRARIES)))
$(eval $(call stage,$(PART_BUILD),rdu_part,6_detail_place,$(FLOW_DIR)/common/detail_place.tcl,\
  $(PART_BUILD)/5_global_place.odb $(FLOW_DIR)/common/report_placed.tcl $(PART_SDC) $(LIBRARIES)))

part-floorplan:    $(PART_BUILD)/2_floorplan.odb
part-pdn:          $(PART_BUILD)/3_pdn.odb
part-scan:         $(PART_BUILD)/4_scan.odb
part-global-place: $(PART_BUILD)/5_global_place.odb
part-place:        $(PART_BUILD)/6_detail_place.odb $(PART_BUILD)/reports/6_detail_place.png

# Views for the top: the LEF abstract and a Liberty view of each corner, every
# one written in a session of its own.
PART_CORNERS := SS TT FF
PART_VIEWS   := $(PART_BUILD)/rdu_part.lef $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/rdu_part_$(corner).lib)

$(eval $(call stamp,$(PART_BUILD)/stamps/views.sha,$(PART_BUILD)/6_detail_place.odb \
  $(FLOW_DIR)/rdu_part/abstract.tcl $(FLOW_DIR)/rdu_part/timing_model.tcl $(PART_SDC) $(LIBRARIES)))

$(PART_VIEWS) &: $(PART_BUILD)/stamps/views.sha
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/abstract.tcl,7_abstract)
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/timing_model.tcl,7_timing_model_SS,VIEW_CORNER=SS)
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/timing_model.tcl,7_timing_model_TT,VIEW_CORNER=TT)
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/timing_model.tcl,7_timing_model_FF,VIEW_CORNER=FF)

part-views: $(PART_VIEWS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_SDC := $(FLOW_DIR)/tulcea_rdu/func.sdc

$(eval $(call stage,$(TOP_BUILD),tulcea_rdu,2_floorplan,$(FLOW_DIR)/tulcea_rdu/floorplan.tcl,\
  $(TOP_BUILD)/1_synth.v $(PART_VIEWS) $(LIBRARIES)))
$(eval $(call stage,$(TOP_BUILD),tulcea_rdu,3_pdn,$(FLOW_DIR)/tulcea_rdu/pdn.tcl,\
  $(TOP_BUILD)/2_floorplan.odb))
$(eval $(call stage,$(TOP_BUILD),tulcea_rdu,4_scan,$(FLOW_DIR)/common/scan_swap.tcl,\
  $(TOP_BUILD)/3_pdn.odb))
$(eval $(call stage,$(TOP_BUILD),tulcea_rdu,5_global_place,$(FLOW_DIR)/common/global_place.tcl,\
  $(TOP_BUILD)/4_scan.odb $(PART_VIEWS) $(TOP_SDC) $(LIBRARIES)))
$(eval $(call stage,$(TOP_BUILD),tulcea_rdu,6_detail_place,$(FLOW_DIR)/common/detail_place.tcl,\
  $(TOP_BUILD)/5_global_place.odb $(PART_VIEWS) $(FLOW_DIR)/common/report_placed.tcl $(TOP_SDC) $(LIBRARIES)))

top-floorplan:    $(TOP_BUILD)/2_floorplan.odb
top-pdn:          $(TOP_BUILD)/3_pdn.odb
top-scan:         $(TOP_BUILD)/4_scan.odb
top-global-place: $(TOP_BUILD)/5_global_place.odb
top-place:        $(TOP_BUILD)/6_detail_place.odb $(TOP_BUILD)/reports/6_detail_place.png

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

%/reports/6_detail_place.png: %/6_detail_place.odb $(FLOW_DIR)/common/layout_image.tcl
	BUILD_DIR=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/common/layout_image.tcl

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The partition through global placement. The stages stop on a constraint
# that matches nothing, an open endpoint, a misplaced macro or an open supply;
# the floorplan check then holds the placed partition to its targets.
ci-flow: $(PART_BUILD)/5_global_place.odb
	CHECK_DB=$(PART_BUILD)/5_global_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

flow-always:
