export PLATFORM = asap7
export DESIGN_NAME = rcc_top
export DESIGN_NICKNAME = rcc_top
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_RESULTS ?= $(PROJECT_DIR)/build/rcc_tile/views

# sources
# the tile and the PHY are read as macros by their Liberty, so the tile RTL stays out
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out $(PROJECT_DIR)/rtl/rcc_tile.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/rcc_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# hardened tile and PHY
export ADDITIONAL_LEFS = $(TILE_RESULTS)/rcc_tile.lef \
                         $(PROJECT_DIR)/views/hdr_rx_phy.lef
export ADDITIONAL_LIBS = $(TILE_RESULTS)/rcc_tile_ss.lib \
                         $(PROJECT_DIR)/views/hdr_rx_phy_ss.lib
export FAST_MACRO_LIBS = $(TILE_RESULTS)/rcc_tile_ff.lib \
                         $(PROJECT_DIR)/views/hdr_rx_phy_ff.lib
export GDS_ALLOW_EMPTY = fake.*|hdr_rx_phy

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
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 15
