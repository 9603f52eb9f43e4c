export PLATFORM = asap7
export DESIGN_NAME = rcc_tile
export DESIGN_NICKNAME = rcc_tile
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# sources
export SYNTH_HDL_FRONTEND = slang
# the file list is the design description's, so that synthesis and sign-off read the same RTL
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/designs/rcc_tile.json))
export SDC_FILE = $(PROJECT_DIR)/flow/rcc_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# context SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# the slow corner sets the mapping; the platform's default is the fast one
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
