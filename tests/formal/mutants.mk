# ==============================================================================
# mutants.mk   Proofs that surviving mutants change no port
# ==============================================================================

MUTANT_CASES := $(sort $(wildcard tests/formal/mutant_*.sed) $(wildcard tests/cases/mutant_fault_*.sed))

.PHONY: formal-mutants formal-mutant-cases formal-hops

formal-mutants: formal-mutant-cases formal-hops

# Each file edits the unit on its 'unit' line into rdu_UNIT_mutant, builds
# tests/formal/UNIT_mutant_miter.sv with the parameters on its 'options'
# line, runs the sby task on its 'task' line and must end as its 'expect'
# line says. The mutant files are the survivors' proofs; the files under
# tests/cases are faults that the same miters must reject.
formal-mutant-cases:
	@status=0; \
	for file in $(MUTANT_CASES); do \
	  name=$$(basename $${file%.*}); \
	  unit=$$(sed -n 's/^# unit: //p' $$file); \
	  task=$$(sed -n 's/^# task: //p' $$file); \
	  options=$$(sed -n 's/^# options: *//p' $$file); \
	  expect=$$(sed -n 's/^# expect: //p' $$file); \
	  folder=$(FORMAL_BUILD)/mutants/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -f $$file rtl/rdu_$$unit.sv > $$folder/edited.sv; \
	  if cmp -s rtl/rdu_$$unit.sv $$folder/edited.sv; then echo "$$name: the edit changed nothing"; status=1; continue; fi; \
	  sed "s/^module rdu_$$unit\( (\)\{0,1\}$$/module rdu_$${unit}_mutant\1/" $$folder/edited.sv > $$folder/rdu_$${unit}_mutant.sv; \
	  if ! grep -q "^module rdu_$${unit}_mutant\( (\)\{0,1\}$$" $$folder/rdu_$${unit}_mutant.sv; then echo "$$name: module not renamed"; status=1; continue; fi; \
	  if ! yosys -q -l $$folder/yosys.log -p "read_slang rtl/rdu_pkg.sv rtl/rdu_clock_gate.sv tests/formal/icg_blackbox.v rtl/rdu_sync.sv \
	       rtl/rdu_$$unit.sv $$folder/rdu_$${unit}_mutant.sv tests/formal/$${unit}_mutant_miter.sv \
	       --top $${unit}_mutant_miter $$options; \
	       hierarchy -top $${unit}_mutant_miter; proc; chformal -remove t:\$$check a:src=*rdu_$$unit* %i; \
	       flatten; memory; opt_clean; write_json $$folder/$${unit}_gated.json" > /dev/null; then \
	    echo "$$name: yosys failed, see $$folder/yosys.log"; status=1; continue; fi; \
	  python3 tests/formal/ungate.py $$folder/$${unit}_gated.json $$folder/$${unit}_mutant.json || { status=1; continue; }; \
	  cp tests/formal/$${unit}_mutant.sby $$folder/; \
	  (cd $$folder && sby -f -j 1 $${unit}_mutant.sby $$task > sby.log 2>&1); \
	  result=$$(grep -o 'DONE ([A-Z]*' $$folder/sby.log | tail -1 | sed 's/DONE (//'); \
	  if [ "$$result" = "$$expect" ]; then \
	    echo "$$name: $$task $$result as expected, $$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' $$folder/sby.log | tail -1 | sed 's/.*(\(.*\))/\1 s/')"; \
	  else \
	    echo "$$name: $$task ended '$$result', expected $$expect, see $$folder/sby.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Hop compare of partition 3
# ------------------------------------------------------------------------------

# The mutant takes every lane that reaches partition 3 with its first valid
# bit set. Three chained partition input units show that such a lane always
# has a hop count of zero there, so the compare never decides. With two
# units (partition 2's input) the same check must fail.
formal-hops:
	@status=0; \
	for upstream in 3 2; do \
	  if [ $$upstream = 3 ]; then expect=PASS; else expect=FAIL; fi; \
	  folder=$(FORMAL_BUILD)/mutants/part_in_hops_$$upstream; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ! yosys -q -l $$folder/yosys.log -p "read_slang rtl/rdu_pkg.sv rtl/rdu_clock_gate.sv tests/formal/icg_blackbox.v \
	       rtl/rdu_part_in.sv tests/formal/part_in_hops.sv --top part_in_hops -G UPSTREAM=$$upstream; \
	       hierarchy -top part_in_hops; proc; chformal -remove t:\$$check a:src=*rdu_part_in* %i; \
	       flatten; memory; opt_clean; write_json $$folder/part_in_hops_gated.json" > /dev/null; then \
	    echo "part_in_hops, $$upstream partitions: yosys failed, see $$folder/yosys.log"; status=1; continue; fi; \
	  python3 tests/formal/ungate.py $$folder/part_in_hops_gated.json $$folder/part_in_hops.json || { status=1; continue; }; \
	  cp tests/formal/part_in_hops.sby $$folder/; \
	  (cd $$folder && sby -f -j 1 part_in_hops.sby prove > sby.log 2>&1); \
	  result=$$(grep -o 'DONE ([A-Z]*' $$folder/sby.log | tail -1 | sed 's/DONE (//'); \
	  if [ "$$result" = "$$expect" ]; then \
	    echo "part_in_hops, $$upstream partitions: prove $$result as expected"; \
	  else \
	    echo "part_in_hops, $$upstream partitions: prove ended '$$result', expected $$expect, see $$folder/sby.log"; status=1; \
	  fi; \
	done; \
	exit $$status
