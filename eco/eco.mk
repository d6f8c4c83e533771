# ==============================================================================
# eco.mk   Final revision: patched copy, bench, lint and cell count
# ==============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))

.PHONY: eco-copy eco-bench eco-mutants eco-faults eco-ci eco-lint eco-cells

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is taken from the committed tree, so the base revision's files in
# the checkout are never touched. Its build folder is build/eco, so that its
# flow and its sign-off configurations find this revision's databases in
# build/eco/flow, and the base's two folders above the copy.
eco-copy:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git archive HEAD | tar -x -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --reject-file=- < $$patch || exit 1; \
	done
	ln -s .. $(ECO_SRC)/build

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

eco-bench: eco-copy
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/rdu_part.toml --only lock,design,bench -j $(BENCH_JOBS) --out $(abspath $(ECO_DIR))/rdu_part.bench
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/tulcea_rdu.toml --only lock,design,bench -j $(BENCH_JOBS) --out $(abspath $(ECO_DIR))/tulcea_rdu.bench

# Coverage and mutants of the patched RTL, with the same bars as the base
ECO_JOBS ?= 8

eco-mutants: eco-copy
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/tulcea_rdu.toml --only coverage,mutants -j $(ECO_JOBS) --out $(abspath $(ECO_DIR))/tulcea_rdu.mutants

# Planted faults of the partial responses, each of which the bench must
# catch (outside CI)
eco-faults: eco-copy
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/tulcea_rdu.toml --only faults -j $(ECO_JOBS) --out $(abspath $(ECO_DIR))/tulcea_rdu.faults

# The final revision's share of CI. Each step runs, and the target fails at
# the end if one of them failed.
eco-ci:
	@status=0; \
	for target in eco-bench eco-mutants; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

eco-lint: eco-copy $(BUILD)/lint/icg_stub.v
	cd $(ECO_SRC) && verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module tulcea_rdu $$(python3 -c "import json;print(' '.join(json.load(open('designs/tulcea_rdu.json'))['files']))") \
	  rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
	  $(abspath $(BUILD))/lint/icg_stub.v 2>&1 | tee $(abspath $(ECO_DIR))/lint.log
	! grep -q '%Error' $(ECO_DIR)/lint.log

# ------------------------------------------------------------------------------
# Generic cell count of the partition, base against final
# ------------------------------------------------------------------------------

# A technology-free count from Yosys alone, to size the change. The register
# files and the kit's clock gate are black boxes.
ECO_PART_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/rdu_part.json'))['files']))")

$(ECO_DIR)/blackboxes.v:
	@mkdir -p $(@D)
	{ echo '(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule'; \
	  for depth in 64 128; do \
	    echo "(* blackbox *) module fakeregfile_$${depth}x64 (input rclk, input wclk, input wen_in, input [$$(( depth == 64 ? 5 : 6 )):0] waddr_in,"; \
	    echo "  input [63:0] wdata_in, input [63:0] wmask_in, input ren_in, input [$$(( depth == 64 ? 5 : 6 )):0] raddr_in, output [63:0] rdata_out); endmodule"; \
	  done; } > $@

eco-cells: eco-copy $(ECO_DIR)/blackboxes.v
	for revision in base final; do \
	  root=$$( [ $$revision = base ] && echo $(CURDIR) || echo $(abspath $(ECO_SRC)) ); \
	  files=$$(for file in $(ECO_PART_FILES); do echo -n "$$root/$$file "; done); \
	  yosys -q -l $(ECO_DIR)/cells_$$revision.log \
	    -p "read_verilog -sv $(abspath $(ECO_DIR))/blackboxes.v; read_slang $$files; synth -top rdu_part -flatten; tee -o $(abspath $(ECO_DIR))/cells_$$revision.txt stat" || exit 1; \
	done
	grep -H 'cells$$\|Number of cells' $(ECO_DIR)/cells_base.txt $(ECO_DIR)/cells_final.txt

# ------------------------------------------------------------------------------
# Physical flow in the base revision's floorplans
# ------------------------------------------------------------------------------

include eco/flow.mk
