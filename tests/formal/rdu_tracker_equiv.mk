# ==============================================================================
# rdu_tracker_equiv.mk   Tracker equivalence against its previous revision
# ==============================================================================

# The previous revision is the tracker before its port selects were moved to
# the end of the fill and notice paths. The broken copy writes the fill port
# without allowing for the pop, and its task must fail. The limit covers show
# that the bounded check is deep enough to fill both skid buffers and reach
# the line and writeback entry limits.
TRACKER_EQUIV_BASE  := 0c6659c
TRACKER_EQUIV_BUILD := build/formal/rdu_tracker
TRACKER_EQUIV_JOBS  ?= 4

.PHONY: formal-tracker

formal-tracker:
	@mkdir -p $(TRACKER_EQUIV_BUILD)
	git show $(TRACKER_EQUIV_BASE):rtl/rdu_tracker.sv \
	  | sed 's/^module rdu_tracker$$/module rdu_tracker_before/' > $(TRACKER_EQUIV_BUILD)/rdu_tracker_before.sv
	sed "s/fill_skid\[1'(fill_count_idle)\] <= fill_in;/fill_skid[1'(fill_count)] <= fill_in;/" \
	  rtl/rdu_tracker.sv > $(TRACKER_EQUIV_BUILD)/rdu_tracker_broken.sv
	! cmp -s rtl/rdu_tracker.sv $(TRACKER_EQUIV_BUILD)/rdu_tracker_broken.sv
	cd tests/formal && sby -f -j $(TRACKER_EQUIV_JOBS) --prefix $(CURDIR)/$(TRACKER_EQUIV_BUILD)/equiv rdu_tracker_equiv.sby
	cd tests/formal && sby -f -d $(CURDIR)/$(TRACKER_EQUIV_BUILD)/limits rdu_tracker_limits.sby
