# ==============================================================================
# handoff.mk   Hand-off views of both levels for chip integration
# ==============================================================================

# One folder a revision. The final revision's levels are built in the patched
# copy, so its hand-off takes HANDOFF_REVISION=final with that copy's flow
# folder and checkout (HANDOFF_FLOW, HANDOFF_SOURCE).
HANDOFF_REVISION       ?= base
HANDOFF_DIR            ?= $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_FLOW           ?= $(FLOW_BUILD)
HANDOFF_SOURCE         ?= .
HANDOFF_PART_BUILD     ?= $(HANDOFF_FLOW)/rdu_part
HANDOFF_TOP_BUILD      ?= $(HANDOFF_FLOW)/tulcea_rdu
HANDOFF_TOP_PART_VIEWS ?= $(HANDOFF_PART_BUILD)
HANDOFF_THREADS        ?= 2

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

.PHONY: handoff handoff-part handoff-top

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The flow's databases are never prerequisites here: each has a stage rule in
# flow.mk, and make would run the flow to refresh it. A stamp holds their
# hashes instead, and is rewritten only when one of them changed.
define handoff_stamp
$(1): flow-always
	@mkdir -p $$(@D)
	@for file in $(2); do \
	  test -f $$$$file || { echo "handoff: $$$$file is missing; build that level through its final stage and views first"; exit 1; }; \
	done
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# handoff_copy TARGET, SOURCE
define handoff_copy
$(1): flow-always
	@test -f $(2) || { echo "handoff: $(2) is missing; build that level through its final stage first"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || cp $(2) $$@
endef

# handoff_session BUILD, DESIGN, SCRIPT, LOG, ENVIRONMENT
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	set -o pipefail; BUILD_DIR=$(1) DESIGN=$(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SOURCE=$(HANDOFF_SOURCE) $(5) \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(3) 2>&1 | tee $(HANDOFF_DIR)/logs/$(4).log
endef

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

HANDOFF_PART_VIEWS := $(HANDOFF_DIR)/rdu_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rdu_part_$(corner).lib)
HANDOFF_PART_FILES := $(HANDOFF_DIR)/rdu_part.gds $(HANDOFF_DIR)/rdu_part.v $(HANDOFF_PART_VIEWS) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rdu_part_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rdu_part_$(mode).sdc)

$(eval $(call handoff_copy,$(HANDOFF_DIR)/rdu_part.gds,$(HANDOFF_PART_BUILD)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/rdu_part.v,$(HANDOFF_PART_BUILD)/final.v))

$(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/rdu_part.sha,\
  $(HANDOFF_PART_BUILD)/final.odb $(FLOW_DIR)/common/libraries.tcl $(FLOW_DIR)/common/handoff_corner.tcl $(FLOW_DIR)/common/extraction.tcl))
$(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/rdu_part_views.sha,\
  $(HANDOFF_PART_BUILD)/stamps/views.sha $(HANDOFF_PART_BUILD)/rdu_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_BUILD)/rdu_part_$(corner).lib)))
$(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/rdu_part_sdc.sha,\
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SOURCE)/flow/rdu_part/$(mode).sdc) $(FLOW_DIR)/common/handoff_sdc.tcl))

# The views are those of make part-views, taken only when their stamp names
# the final database as it is now: views of the tree stage
# (PART_VIEW_DB=8_clock_tree.odb) or of an older route are refused.
$(HANDOFF_PART_VIEWS) &: $(HANDOFF_DIR)/stamps/rdu_part_views.sha $(HANDOFF_DIR)/stamps/rdu_part.sha
	@database=$$(awk '$$2 ~ /\/final\.odb$$/ {print $$1}' $(HANDOFF_DIR)/stamps/rdu_part.sha); \
	grep -q "^$$database .*/final\.odb$$" $(HANDOFF_PART_BUILD)/stamps/views.sha || \
	  { echo "handoff: the views in $(HANDOFF_PART_BUILD) were not written from its final.odb as it is now; make part-views writes them again"; exit 1; }
	cp $(HANDOFF_PART_BUILD)/rdu_part.lef $(HANDOFF_DIR)/rdu_part.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PART_BUILD)/rdu_part_$$corner.lib $(HANDOFF_DIR)/rdu_part_$$corner.lib; \
	done

$(HANDOFF_DIR)/rdu_part_%.spef: $(HANDOFF_DIR)/stamps/rdu_part.sha
	$(call handoff_session,$(HANDOFF_PART_BUILD),rdu_part,$(FLOW_DIR)/common/handoff_corner.tcl,rdu_part_$*,\
	  HANDOFF_CORNER=$*) || { rm -f $@; false; }

$(HANDOFF_DIR)/rdu_part_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rdu_part_$(corner).spef) \
                               $(HANDOFF_DIR)/stamps/rdu_part_sdc.sha
	$(call handoff_session,$(HANDOFF_PART_BUILD),rdu_part,$(FLOW_DIR)/common/handoff_sdc.tcl,rdu_part_$*,\
	  HANDOFF_MODE=$*) || { rm -f $@; false; }

handoff-part: $(HANDOFF_PART_FILES)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top is read with the partition views that it was built on
# (HANDOFF_TOP_PART_VIEWS), which are the partition's hand-off views when
# both levels come from one revision's flow.
HANDOFF_TOP_FILES := $(HANDOFF_DIR)/tulcea_rdu.gds $(HANDOFF_DIR)/tulcea_rdu.v $(HANDOFF_DIR)/tulcea_rdu.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tulcea_rdu_$(corner).lib $(HANDOFF_DIR)/tulcea_rdu_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tulcea_rdu_$(mode).sdc)

$(eval $(call handoff_copy,$(HANDOFF_DIR)/tulcea_rdu.gds,$(HANDOFF_TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/tulcea_rdu.v,$(HANDOFF_TOP_BUILD)/final.v))

$(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/tulcea_rdu.sha,\
  $(HANDOFF_TOP_BUILD)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_PART_VIEWS)/rdu_part_$(corner).lib) \
  $(HANDOFF_SOURCE)/flow/tulcea_rdu/func.sdc $(FLOW_DIR)/common/libraries.tcl $(FLOW_DIR)/common/handoff_corner.tcl $(FLOW_DIR)/common/extraction.tcl))
$(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/tulcea_rdu_abstract.sha,\
  $(HANDOFF_TOP_BUILD)/final.odb $(FLOW_DIR)/common/handoff_abstract.tcl))
$(eval $(call handoff_stamp,$(HANDOFF_DIR)/stamps/tulcea_rdu_sdc.sha,\
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SOURCE)/flow/tulcea_rdu/$(mode).sdc) $(FLOW_DIR)/common/handoff_sdc.tcl))

$(HANDOFF_DIR)/tulcea_rdu.lef: $(HANDOFF_DIR)/stamps/tulcea_rdu_abstract.sha
	$(call handoff_session,$(HANDOFF_TOP_BUILD),tulcea_rdu,$(FLOW_DIR)/common/handoff_abstract.tcl,tulcea_rdu_abstract) \
	  || { rm -f $@; false; }

$(HANDOFF_DIR)/tulcea_rdu_%.spef $(HANDOFF_DIR)/tulcea_rdu_%.lib: $(HANDOFF_DIR)/stamps/tulcea_rdu.sha
	$(call handoff_session,$(HANDOFF_TOP_BUILD),tulcea_rdu,$(FLOW_DIR)/common/handoff_corner.tcl,tulcea_rdu_$*,\
	  HANDOFF_CORNER=$* PART_BUILD=$(HANDOFF_TOP_PART_VIEWS)) || { rm -f $(HANDOFF_DIR)/tulcea_rdu_$*.spef $(HANDOFF_DIR)/tulcea_rdu_$*.lib; false; }

$(HANDOFF_DIR)/tulcea_rdu_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tulcea_rdu_$(corner).spef) \
                                 $(HANDOFF_DIR)/stamps/tulcea_rdu_sdc.sha
	$(call handoff_session,$(HANDOFF_TOP_BUILD),tulcea_rdu,$(FLOW_DIR)/common/handoff_sdc.tcl,tulcea_rdu_$*,\
	  HANDOFF_MODE=$* PART_BUILD=$(HANDOFF_TOP_PART_VIEWS)) || { rm -f $@; false; }

handoff-top: $(HANDOFF_TOP_FILES)

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------

handoff: handoff-part handoff-top
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES))
