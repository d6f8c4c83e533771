# ==============================================================================
# formal.mk   Formal checks of the RTL
# ==============================================================================

FORMAL_BUILD  ?= build/formal
FORMAL_BEFORE ?= 8f1e5cd
FORMAL_JOBS   ?= 4
FORMAL_UNITS  := core_out part_in

FORMAL_PART_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/rdu_part.json'))['files']))")
FORMAL_MACROS     := rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv

.PHONY: formal formal-gates formal-equiv formal-cases formal-unit

formal: formal-gates formal-equiv formal-cases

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

# ------------------------------------------------------------------------------
# Equivalence, before against after
# ------------------------------------------------------------------------------

# One unit against its revision FORMAL_BEFORE: UNIT names the unit, SOURCE the
# file under test, OUT the folder and OPTIONS any parameter of the miter. The
# clock gates become enables of the free clock, and sby runs every task of
# the unit's file, or TASKS.
# The units' own assertions are removed, because the staging check of the
# partition input holds only behind an upstream that keeps to the slot
# credits, and the inputs here are free.
formal-unit:
	@rm -rf $(OUT); mkdir -p $(OUT)
	@git show $(FORMAL_BEFORE):rtl/rdu_$(UNIT).sv | sed 's/^module rdu_$(UNIT)$$/module rdu_$(UNIT)_before/' > $(OUT)/rdu_$(UNIT)_before.sv
	@grep -q '^module rdu_$(UNIT)_before$$' $(OUT)/rdu_$(UNIT)_before.sv
	@yosys -q -l $(OUT)/yosys.log -p "read_slang rtl/rdu_pkg.sv rtl/rdu_clock_gate.sv tests/formal/icg_blackbox.v \
	  $(OUT)/rdu_$(UNIT)_before.sv $(SOURCE) tests/formal/$(UNIT)_miter.sv --top $(UNIT)_miter $(OPTIONS); \
	  hierarchy -top $(UNIT)_miter; proc; chformal -remove t:\$$check a:src=*rdu_$(UNIT)* %i; \
	  flatten; memory; opt_clean; write_json $(OUT)/$(UNIT).json"
	@python3 tests/formal/ungate.py $(OUT)/$(UNIT).json $(OUT)/$(UNIT)_ungated.json
	@cp tests/formal/$(UNIT).sby $(OUT)/
	@cd $(OUT) && sby -f -j $(FORMAL_JOBS) $(UNIT).sby $(TASKS) > sby.log 2>&1; \
	  result=$$?; grep -E '\] (DONE|summary: +(failed|reached|successful))' sby.log; exit $$result

formal-equiv:
	@status=0; \
	for unit in $(FORMAL_UNITS); do \
	  $(MAKE) --no-print-directory formal-unit UNIT=$$unit SOURCE=rtl/rdu_$$unit.sv OUT=$(FORMAL_BUILD)/$$unit || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Each case edits the unit named on its 'unit' line, runs the sby task on
# its 'task' line with the miter parameters on its 'options' line, and must
# end as its 'expect' line says.
FORMAL_CASES := $(sort $(wildcard tests/cases/formal_*.sed))

formal-cases:
	@status=0; \
	for file in $(FORMAL_CASES); do \
	  name=$$(basename $${file%.*}); \
	  unit=$$(sed -n 's/^# unit: //p' $$file); \
	  task=$$(sed -n 's/^# task: //p' $$file); \
	  options=$$(sed -n 's/^# options: *//p' $$file); \
	  expect=$$(sed -n 's/^# expect: //p' $$file); \
	  folder=$(FORMAL_BUILD)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; \
	  sed -f $$file rtl/rdu_$$unit.sv > $$folder/rtl/rdu_$$unit.sv; \
	  if cmp -s rtl/rdu_$$unit.sv $$folder/rtl/rdu_$$unit.sv; then echo "$$name: the edit changed nothing"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory formal-unit UNIT=$$unit SOURCE=$$folder/rtl/rdu_$$unit.sv OUT=$$folder/run TASKS=$$task OPTIONS="$$options" > $$folder/make.log 2>&1; \
	  if [ -n "$$expect" ] && grep -q "DONE ($$expect" $$folder/run/sby.log; then \
	    echo "$$name: failed as expected (" $$(grep -m1 'failed assertion' $$folder/run/sby.log | sed 's/.*failed assertion //') ")"; \
	  else \
	    echo "$$name: NOT CAUGHT, see $$folder/run/sby.log"; status=1; \
	  fi; \
	done; \
	exit $$status
