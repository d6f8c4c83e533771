# ==============================================================================
# config.mk   Top-level synthesis settings for OpenROAD-flow-scripts
# ==============================================================================

LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = tulcea_rdu
export DESIGN_NICKNAME    = tulcea_rdu
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json;print(' '.join(json.load(open('$(PROJECT_DIR)/designs/tulcea_rdu.json'))['files']))"))
export SDC_FILE           = $(LEVEL_DIR)/func.sdc
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The partition is hardened once and placed here as a macro. Synthesis keeps
# it a black box, so that the top's netlist needs none of its views and a new
# view alone needs no new synthesis.
export SYNTH_BLACKBOXES = rdu_part

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The slow corner sets the mapping. LVT comes first and gives the flip-flops;
# RVT is listed only for the clock gate that the RTL instantiates, and the
# flow bars every other RVT cell through DONT_USE_CELLS.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT RVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock full and half adder map and Yosys's own ABC pass left wide
# compares and counters slow at this size, so both are off.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
