# ==============================================================================
# flow.mk   Synthesis and placement of the partition and the top
# ==============================================================================

FLOW_DIR     := flow
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
# Detailed routing alone takes most of the machine; its results repeat at
# this thread count.
DETAIL_ROUTE_THREADS ?= 12

# Empty lets the detailed router run to its own end. A number N is the last
# pass, counted from 0 (with 2 the router began a third pass). The value is
# part of the stage's stamp, so a database routed that way is routed again
# once the number is taken off.
DETAIL_ROUTE_END_ITERATION ?=

PART_BUILD   := $(FLOW_BUILD)/rdu_part
TOP_BUILD    := $(FLOW_BUILD)/tulcea_rdu

design_files  = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/$(1).json'))['files']))")

PART_VERILOG ?= $(call design_files,rdu_part)
TOP_VERILOG  ?= $(call design_files,tulcea_rdu)

LIBRARIES    := $(FLOW_DIR)/common/libraries.tcl $(FLOW_DIR)/common/dont_use.tcl $(FLOW_DIR)/common/parasitics.tcl

.PHONY: part-synth part-floorplan part-pdn part-scan part-global-place part-place part-views
.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place
.PHONY: part-global-route part-route part-eco part-final top-route top-eco top-final
.PHONY: ci-flow flow-always size-by-unit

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

# run_stage BUILD, DESIGN, SCRIPT, LOG, ENVIRONMENT[, THREADS]
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	set -o pipefail; BUILD_DIR=$(1) DESIGN=$(2) PART_BUILD=$(PART_BUILD) $(5) \
	  openroad -no_init -no_splash -exit -threads $(or $(6),$(FLOW_THREADS)) $(3) 2>&1 | tee $(1)/logs/$(4).log
endef

# stage BUILD, DESIGN, STAGE, SCRIPT, INPUTS[, ENVIRONMENT]
define stage
$(call stamp,$(1)/stamps/$(3).sha,$(4) $(5))

$(1)/$(3).odb: $(1)/stamps/$(3).sha
	$$(call run_stage,$(1),$(2),$(4),$(3),$(6)) || { rm -f $$@; false; }
endef

# A level's floorplan is designed by its own script. With
# PART_BASE_FLOORPLAN_DB or TOP_BASE_FLOORPLAN_DB set to another build's
# database of that level (its 3_pdn.odb or final.odb), it is read from there
# instead: outline, core, rows, macros, keep-outs, taps and pins. The power
# grid is then rebuilt by the level's own grid script.
PART_BASE_FLOORPLAN_DB ?=
TOP_BASE_FLOORPLAN_DB  ?=

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and RVT serves only the RTL's clock gate.
# AO221, OA222, AO222 and AO32 are barred for their pin access (see
# flow/common/dont_use.tcl).
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx4_* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R \
                  AO221x*_ASAP7* OA222x*_ASAP7* AO32x*_ASAP7* AO222x*_ASAP7*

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
$(eval $(call stamp,$(TOP_BUILD)/stamps/1_synth.sha,$(TOP_VERILOG) $(FLOW_DIR)/tulcea_rdu/config.mk))

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/stamps/1_synth.sha
	$(call synthesize,rdu_part,$(PART_BUILD),$(PART_VERILOG))

# The black box keeps the partition's local parameters on each instance,
# which the partition's views have no use for, so they are taken off.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth.sha
	$(call synthesize,tulcea_rdu,$(TOP_BUILD),$(TOP_VERILOG))
	perl -0pi -e 's/rdu_part #\(.*?\)\s+(u_part\d) \(/rdu_part $$1 (/gs' $@

part-synth: $(PART_BUILD)/1_synth.v
top-synth: $(TOP_BUILD)/1_synth.v

# Cells and flip-flops of each partition unit, from the statistics of the
# latest part-synth. A copy cut off before the top's chip area must be
# refused.
size-by-unit: $(PART_BUILD)/reports/1_synth_stat.txt
	set -o pipefail; python3 scripts/size_by_unit.py $< | tee $(PART_BUILD)/reports/size_by_unit.rst
	sed '/Chip area for top module/,$$d' $< > $(PART_BUILD)/reports/1_synth_stat_cut.txt
	! python3 scripts/size_by_unit.py $(PART_BUILD)/reports/1_synth_stat_cut.txt

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

PART_SDC := $(FLOW_DIR)/rdu_part/func.sdc $(FLOW_DIR)/rdu_part/placement.tcl

ifeq ($(PART_BASE_FLOORPLAN_DB),)
$(eval $(call stage,$(PART_BUILD),rdu_part,2_floorplan,$(FLOW_DIR)/rdu_part/floorplan.tcl,\
  $(PART_BUILD)/1_synth.v $(LIBRARIES) $(FLOW_DIR)/common/frozen.tcl $(FLOW_DIR)/rdu_part/pins.tcl))
else
$(eval $(call stage,$(PART_BUILD),rdu_part,2_floorplan,$(FLOW_DIR)/common/base_floorplan.tcl,\
  $(PART_BUILD)/1_synth.v $(LIBRARIES) $(PART_BASE_FLOORPLAN_DB),BASE_FLOORPLAN_DB=$(PART_BASE_FLOORPLAN_DB)))
endif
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

# Scan stitching, clock tree, routing, timing repair on the routed database
# and the final database. Each stage from the tree on repairs setup at the
# slow corner and hold at the fast one. The tree stage reorders the scan
# chains along the tree and rewrites the stitch's scan_chains.txt, so that
# listing is not an input of its stamp.
BACK_END := $(FLOW_DIR)/common/corners.tcl $(FLOW_DIR)/common/dont_use.tcl $(FLOW_DIR)/common/parasitics.tcl

# The final database of each level comes from the repair stage on its routed
# database. On the partition that stage's route passes over the whole die:
# with 166 nets changed it began at 1,562 markers and ended at none after
# seven passes, in 82.5 minutes at 8 threads and 33 GB (2026-12-23).
# The threshold swaps that follow it (flow/common/vt_swap.tcl) keep every
# wire.
PART_ROUTED_STAGE ?= 11_1_vt_swap
TOP_ROUTED_STAGE  ?= 11_1_vt_swap

# back_end BUILD, DESIGN, SDC, EXTRA, ROUTED_STAGE
define back_end
$(call stage,$(1),$(2),7_stitch,$(FLOW_DIR)/common/scan_stitch.tcl,\
  $(1)/6_detail_place.odb)
$(call stage,$(1),$(2),8_clock_tree,$(FLOW_DIR)/common/clock_tree.tcl,\
  $(1)/7_stitch.odb $(FLOW_DIR)/common/scan_reorder.tcl $(BACK_END) $(3) $(4))
$(call stamp,$(1)/stamps/9_global_route.sha,$(FLOW_DIR)/common/global_route.tcl \
  $(1)/8_clock_tree.odb $(FLOW_DIR)/$(2)/routing.tcl $(BACK_END) $(3) $(4) \
  $(wildcard $(FLOW_DIR)/$(2)/global_route.tcl) $(FLOW_DIR)/common/hold_touchup.tcl)

# Four sessions, each routing its input in full (flow/common/global_route.tcl).
$(1)/9_global_route.odb: $(1)/stamps/9_global_route.sha
	rm -f $(1)/9_1_repaired.odb $(1)/9_2_repaired.odb $(1)/9_3_repaired.odb
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/global_route.tcl,9_1_global_route,GLOBAL_ROUTE_STEP=1) || { rm -f $$@; false; }
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/global_route.tcl,9_2_global_route,GLOBAL_ROUTE_STEP=2) || { rm -f $$@; false; }
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/global_route.tcl,9_3_global_route,GLOBAL_ROUTE_STEP=3) || { rm -f $$@; false; }
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/global_route.tcl,9_global_route,GLOBAL_ROUTE_STEP=4) || { rm -f $$@; false; }

$(call stamp,$(1)/stamps/10_detail_route.sha,$(FLOW_DIR)/common/detail_route.tcl \
  $(1)/9_global_route.odb $(FLOW_DIR)/$(2)/routing.tcl $(wildcard $(FLOW_DIR)/$(2)/detail_route.tcl) \
  $(1)/stamps/10_detail_route.end)

$(1)/stamps/10_detail_route.end: flow-always
	@mkdir -p $$(@D)
	@echo "end iteration: $(DETAIL_ROUTE_END_ITERATION)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/10_detail_route.odb: $(1)/stamps/10_detail_route.sha
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/detail_route.tcl,10_detail_route,DETAIL_ROUTE_END_ITERATION=$(DETAIL_ROUTE_END_ITERATION),$(DETAIL_ROUTE_THREADS)) || { rm -f $$@; false; }
$(call stamp,$(1)/stamps/11_eco.sha,$(FLOW_DIR)/common/eco.tcl \
  $(1)/10_detail_route.odb $(FLOW_DIR)/$(2)/routing.tcl $(BACK_END) $(3) $(4) \
  $(wildcard $(FLOW_DIR)/$(2)/eco_constraints.tcl $(FLOW_DIR)/$(2)/eco_clock.tcl $(FLOW_DIR)/$(2)/eco_route.tcl $(FLOW_DIR)/$(2)/global_route.tcl $(FLOW_DIR)/$(2)/clock_tree.tcl) \
  $(FLOW_DIR)/common/hold_touchup.tcl $(FLOW_DIR)/common/hold_path_touchup.tcl $(FLOW_DIR)/common/extraction.tcl)

# The repair stage ends in a detailed route, at the router's thread count.
$(1)/11_eco.odb: $(1)/stamps/11_eco.sha
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/eco.tcl,11_eco,,$(DETAIL_ROUTE_THREADS)) || { rm -f $$@; false; }
$(call stamp,$(1)/stamps/11_1_vt_swap.sha,$(FLOW_DIR)/common/vt_swap.tcl \
  $(1)/11_eco.odb $(BACK_END) $(3) $(4))

# Threshold swaps on the repair stage's extraction, with no new route
$(1)/11_1_vt_swap.odb: $(1)/stamps/11_1_vt_swap.sha
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/vt_swap.tcl,11_1_vt_swap) || { rm -f $$@; false; }
$(call stamp,$(1)/stamps/final.sha,$(FLOW_DIR)/common/final.tcl $(1)/$(5).odb)

$(1)/final.odb: $(1)/stamps/final.sha
	$$(call run_stage,$(1),$(2),$(FLOW_DIR)/common/final.tcl,12_final,ROUTED_DB=$(5).odb) || { rm -f $$@; false; }
endef

$(eval $(call back_end,$(PART_BUILD),rdu_part,$(PART_SDC),,$(PART_ROUTED_STAGE)))

part-global-route: $(PART_BUILD)/9_global_route.odb
part-route:        $(PART_BUILD)/10_detail_route.odb
part-eco:          $(PART_BUILD)/11_eco.odb
part-final:        $(PART_BUILD)/final.gds

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The platform's KLayout technology with this level's LEF files, and the
# flow's own DEF-to-GDS merge. The register files ship no GDS and stay black
# boxes.
ASAP7     := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7)/lef/fakeregfile_64x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
CELL_GDS  := $(foreach vt,L SL R,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# stream BUILD, DESIGN, LEFS, GDS
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(abspath $(1))
	set -o pipefail; GDS_ALLOW_EMPTY='fakeregfile_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(2) -rd in_def=$(abspath $(1))/final.def -rd in_files="$(4)" -rd seal_file= \
	  -rd out_file=$(abspath $(1))/final.gds -rd tech_file=$(abspath $(1))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/13_stream.log
endef

$(PART_BUILD)/final.gds: $(PART_BUILD)/final.odb
	$(call stream,$(PART_BUILD),rdu_part,$(CELL_LEFS),$(CELL_GDS))

# Views for the top: the LEF abstract and a Liberty view of each corner, every
# one written in a session of its own. They come from the final database;
# PART_VIEW_DB=8_clock_tree.odb writes them from the tree stage, so that the
# top can be built before the partition is routed (its figures then are
# estimates).
PART_CORNERS := SS TT FF
PART_VIEWS   := $(PART_BUILD)/rdu_part.lef $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/rdu_part_$(corner).lib)
PART_VIEW_DB ?= final.odb

$(eval $(call stamp,$(PART_BUILD)/stamps/views.sha,$(PART_BUILD)/$(PART_VIEW_DB) \
  $(FLOW_DIR)/rdu_part/abstract.tcl $(FLOW_DIR)/rdu_part/timing_model.tcl $(FLOW_DIR)/common/extraction.tcl $(PART_SDC) $(LIBRARIES)))

$(PART_VIEWS) &: $(PART_BUILD)/stamps/views.sha
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/abstract.tcl,7_abstract,VIEW_DB=$(PART_VIEW_DB))
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/timing_model.tcl,7_timing_model_SS,VIEW_DB=$(PART_VIEW_DB) VIEW_CORNER=SS)
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/timing_model.tcl,7_timing_model_TT,VIEW_DB=$(PART_VIEW_DB) VIEW_CORNER=TT)
	$(call run_stage,$(PART_BUILD),rdu_part,$(FLOW_DIR)/rdu_part/timing_model.tcl,7_timing_model_FF,VIEW_DB=$(PART_VIEW_DB) VIEW_CORNER=FF)

part-views: $(PART_VIEWS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_SDC := $(FLOW_DIR)/tulcea_rdu/func.sdc

ifeq ($(TOP_BASE_FLOORPLAN_DB),)
$(eval $(call stage,$(TOP_BUILD),tulcea_rdu,2_floorplan,$(FLOW_DIR)/tulcea_rdu/floorplan.tcl,\
  $(TOP_BUILD)/1_synth.v $(PART_VIEWS) $(LIBRARIES) $(FLOW_DIR)/common/frozen.tcl $(wildcard $(FLOW_DIR)/tulcea_rdu/pins.tcl)))
else
$(eval $(call stage,$(TOP_BUILD),tulcea_rdu,2_floorplan,$(FLOW_DIR)/common/base_floorplan.tcl,\
  $(TOP_BUILD)/1_synth.v $(PART_VIEWS) $(LIBRARIES) $(TOP_BASE_FLOORPLAN_DB),BASE_FLOORPLAN_DB=$(TOP_BASE_FLOORPLAN_DB)))
endif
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

$(eval $(call back_end,$(TOP_BUILD),tulcea_rdu,$(TOP_SDC),$(PART_VIEWS) $(FLOW_DIR)/tulcea_rdu/clock_tree.tcl,$(TOP_ROUTED_STAGE)))

top-route: $(TOP_BUILD)/10_detail_route.odb
top-eco:   $(TOP_BUILD)/11_eco.odb
top-final: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(PART_BUILD)/final.gds
	$(call stream,$(TOP_BUILD),tulcea_rdu,$(CELL_LEFS) $(abspath $(PART_BUILD))/rdu_part.lef,$(CELL_GDS) $(abspath $(PART_BUILD))/final.gds)

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

%/reports/6_detail_place.png: %/6_detail_place.odb $(FLOW_DIR)/common/layout_image.tcl
	BUILD_DIR=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/common/layout_image.tcl

%/reports/final.png: %/final.odb $(FLOW_DIR)/common/layout_image.tcl
	BUILD_DIR=$* IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/common/layout_image.tcl

# The routed level's picture, drawn by KLayout from its GDS with the wiring
PYTHON_EXE ?= python3
%/reports/final_gds.png: %/final.gds scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $< $@ 2400

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The partition through global placement. The stages stop on a constraint
# that matches nothing, an open endpoint, a misplaced macro or an open supply;
# the floorplan check then holds the placed partition to its targets.
ci-flow: $(PART_BUILD)/5_global_place.odb
	CHECK_DB=$(PART_BUILD)/5_global_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check on a copy of the placed partition with planted faults:
# it must fail, and on each of them.
FLOORPLAN_FAULTS := $(PART_BUILD)/faults
.PHONY: check-floorplan-faults
check-floorplan-faults: $(PART_BUILD)/5_global_place.odb
	@mkdir -p $(FLOORPLAN_FAULTS)
	FAULT_SOURCE=$< FAULT_DB=$(FLOORPLAN_FAULTS)/floorplan.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > $(FLOORPLAN_FAULTS)/plant.log 2>&1
	! CHECK_DB=$(FLOORPLAN_FAULTS)/floorplan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_FAULTS)/check.log 2>&1
	for fault in 'FAIL die box' 'FAIL pin core_valid at' 'FAIL outline' 'is placed R180' \
	             'FAIL port core_valid is on the west edge' 'FAIL ports fwd_in\[7\] and fwd_out\[7\]'; do \
	  grep -q "$$fault" $(FLOORPLAN_FAULTS)/check.log || { echo "floorplan check missed: $$fault"; exit 1; }; \
	done
	@echo "check-floorplan-faults: every planted fault found"

flow-always:

# ------------------------------------------------------------------------------
# Bump sites
# ------------------------------------------------------------------------------

# The top's feed points in its sign-off configuration come from the bump plan
# and its M9 straps; this fails when the configuration no longer matches.
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/3_pdn.odb
	BUMP_DB=$(TOP_BUILD)/3_pdn.odb BUMP_TOML=$(TOP_BUILD)/bumps.toml \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/tulcea_rdu/bumps.tcl
	sed -n '/^# begin bumps/,/^# end bumps/p' signoff/tulcea_rdu.toml | sed '1d;$$d' | diff - $(TOP_BUILD)/bumps.toml
