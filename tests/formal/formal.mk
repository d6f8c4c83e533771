# ==============================================================================
# formal.mk   Formal checks of the RTL
# ==============================================================================

FORMAL_BUILD  ?= build/formal
FORMAL_BEFORE ?= 8f1e5cd

FORMAL_PART_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/rdu_part.json'))['files']))")
FORMAL_MACROS     := rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv

.PHONY: formal formal-gates

formal: formal-gates

# ------------------------------------------------------------------------------
# Partition inputs into clock-gate enables
# ------------------------------------------------------------------------------

# A gate's clock pin is clocked about 190 ps before the registers, so no
# partition input may reach an enable without a flip-flop in between. The
# input cone of every gate enable is followed through combinational cells
# only. The revision before the change must fail, on core_ready and fwd_in.
FORMAL_GATES = \
	yosys -q -l $$folder/yosys.log -p "read_slang $$files tests/formal/icg_blackbox.v --top rdu_part --ignore-assertions; \
	  hierarchy -top rdu_part; proc; flatten; memory; opt_clean; \
	  tee -q -o $$folder/inputs.txt select -list t:ICGx1_ASAP7_75t_R %x:+[ENA] %cie* i:* %i"

formal-gates:
	@status=0; \
	folder=$(FORMAL_BUILD)/gates/after; rm -rf $$folder; mkdir -p $$folder; \
	files="$(FORMAL_PART_FILES) $(FORMAL_MACROS)"; \
	if ! $(FORMAL_GATES); then echo "gate enables: yosys failed, see $$folder/yosys.log"; status=1; \
	elif [ -s $$folder/inputs.txt ]; then echo "gate enables: inputs reach an enable:"; cat $$folder/inputs.txt; status=1; \
	else echo "gate enables: no input of rdu_part reaches a clock-gate enable"; fi; \
	folder=$(FORMAL_BUILD)/gates/before; rm -rf $$folder; mkdir -p $$folder/tree; \
	git archive $(FORMAL_BEFORE) rtl | tar -x -C $$folder/tree; \
	files=$$(for file in $(FORMAL_PART_FILES) $(FORMAL_MACROS); do printf '%s ' $$folder/tree/$$file; done); \
	if $(FORMAL_GATES) && grep -q 'rdu_part/core_ready' $$folder/inputs.txt && grep -q 'rdu_part/fwd_in' $$folder/inputs.txt; then \
	  echo "gate enables, revision $(FORMAL_BEFORE): failed as expected on" $$(sed 's|rdu_part/||' $$folder/inputs.txt); \
	else echo "gate enables, revision $(FORMAL_BEFORE): NOT CAUGHT, see $$folder"; status=1; fi; \
	exit $$status
