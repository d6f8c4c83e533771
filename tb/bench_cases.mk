# ==============================================================================
# bench_cases.mk   Planted RTL faults that the testbench must catch
# ==============================================================================

CASES_BUILD := $(BUILD)/bench-cases
BENCH_CASES := $(sort $(wildcard tests/cases/bench_*.sed))
BENCH_FILES := $(shell python3 -c "import json;d=json.load(open('designs/tulcea_rdu.json'));print(' '.join(d['bench']['files']))")

.PHONY: bench-cases

# The kit's clock gate, latched while the clock is low.
$(CASES_BUILD)/icg_model.v:
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  logic enable;' '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' 'endmodule' > $@

# Each case edits the unit on its 'unit' line, runs the run on its 'run'
# line, and passes when that run ends in BENCH FAIL with the text of its
# 'expect' line in an error.
bench-cases: $(CASES_BUILD)/icg_model.v
	@status=0; \
	for file in $(BENCH_CASES); do \
	  name=$$(basename $${file%.*}); \
	  unit=$$(sed -n 's/^# unit: //p' $$file); \
	  run=$$(sed -n 's/^# run: //p' $$file); \
	  expect=$$(sed -n 's/^# expect: //p' $$file); \
	  folder=$(CASES_BUILD)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; \
	  sed -f $$file rtl/rdu_$$unit.sv > $$folder/rtl/rdu_$$unit.sv; \
	  if cmp -s rtl/rdu_$$unit.sv $$folder/rtl/rdu_$$unit.sv; then echo "$$name: the edit changed nothing"; status=1; continue; fi; \
	  files=$$(echo "$(RTL_TOP)" | sed "s#rtl/rdu_$$unit.sv#$$folder/rtl/rdu_$$unit.sv#"); \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	         -j 2 --Mdir $$folder/obj --top-module tulcea_rdu_tb -o bench -Itb -Imodel -Irtl \
	         rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv $(CASES_BUILD)/icg_model.v \
	         $$files $(BENCH_FILES) > $$folder/build.log 2>&1; then \
	    echo "$$name: build failed, see $$folder/build.log"; status=1; continue; fi; \
	  $$folder/obj/bench +test=$$run +period_ns=1 > $$folder/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$folder/run.log && grep '^BENCH ERROR' $$folder/run.log | grep -q -F "$$expect"; then \
	    echo "$$name: $$run failed as expected (" $$(grep '^BENCH ERROR' $$folder/run.log | grep -m1 -F "$$expect") ")"; \
	  else \
	    echo "$$name: NOT CAUGHT, see $$folder/run.log"; status=1; \
	  fi; \
	done; \
	exit $$status
