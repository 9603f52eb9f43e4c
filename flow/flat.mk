FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT ?= LVT RVT SLVT
NUM_CORES ?= 4
STA ?= sta -no_init -no_splash -exit -threads $(NUM_CORES)

FLAT_DIR ?= build/flat
FLAT_TOP_NETLIST ?= build/rcc_top/final.v
FLAT_TILE_NETLIST ?= build/rcc_tile/final.v
# the kit has one extraction rule set, so each level's one SPEF serves both corners
FLAT_TOP_SPEF_slow ?= build/rcc_top/final.spef
FLAT_TOP_SPEF_fast ?= build/rcc_top/final.spef
FLAT_TILE_SPEF_slow ?= build/rcc_tile/final.spef
FLAT_TILE_SPEF_fast ?= build/rcc_tile/final.spef
FLAT_SDC_func ?= flow/rcc_top.func.sdc
FLAT_SDC_shift ?= flow/rcc_top.shift.sdc

# trial switches, both off for sign-off: unannotated nets allowed, clocks left ideal
FLAT_ALLOW_UNANNOTATED ?= 0
FLAT_IDEAL_CLOCKS ?= 0

# inputs at one corner
flat_inputs = TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) TILE_SPEF=$(FLAT_TILE_SPEF_$(1)) \
	ALLOW_UNANNOTATED=$(FLAT_ALLOW_UNANNOTATED) IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)'

# one session a mode and corner
flat_session = MODE=$(1) CORNER=$(2) SDC=$(FLAT_SDC_$(1)) SUMMARY=$(FLAT_DIR)/summary.txt REPORT_DIR=$(FLAT_DIR) \
	$(call flat_inputs,$(2)) $(STA) flow/scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1

.PHONY: flat-timing flat-timing-cases

# every session runs, and the target fails after them if any failed
flat-timing:
	rm -f $(FLAT_DIR)/summary.txt $(FLAT_DIR)/failed
	mkdir -p $(FLAT_DIR)
	$(call flat_session,func,slow) || touch $(FLAT_DIR)/failed
	$(call flat_session,func,fast) || touch $(FLAT_DIR)/failed
	$(call flat_session,shift,slow) || touch $(FLAT_DIR)/failed
	$(call flat_session,shift,fast) || touch $(FLAT_DIR)/failed
	cat $(FLAT_DIR)/summary.txt
	test ! -e $(FLAT_DIR)/failed

# the script must refuse each bad input, shown at the slow corner and in shift mode where a case names no mode
flat-timing-cases:
	rm -rf $(FLAT_DIR)/cases
	$(call flat_inputs,slow) STA='$(STA)' CASES_DIR=$(FLAT_DIR)/cases sh tests/cases/flat_timing_bad.sh
