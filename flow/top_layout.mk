# top, clock tree to layout
.PHONY: cts-top route-top eco-top slew-top eco-slew-case final-top bumps
TOP_SDC = SDC=flow/rcc_top.func.sdc
TOP_MACRO_LIBS = MACRO_LIBS_SLOW="$(TILE_VIEWS)/rcc_tile_ss.lib views/hdr_rx_phy_ss.lib" \
	MACRO_LIBS_FAST="$(TILE_VIEWS)/rcc_tile_ff.lib views/hdr_rx_phy_ff.lib"
TOP_RESULTS = $(TOP)/results/asap7/rcc_top/base
TILE_GDS ?= $(TILE)/final.gds
PHY_GDS ?= build/views/hdr_rx_phy.gds
top_stage = BUILD_DIR=$(TOP) STAGE_IN=$(TOP)/$(1).odb STAGE_OUT=$(TOP)/$(2).odb $(TOP_SDC) $(TOP_BUDGET_LIBS) \
	$(if $(4),$(4),$(OPENROAD)) flow/scripts/top_$(3).tcl

top_cts = $(call top_stage,place,cts,cts)
$(TOP)/keys/cts: export STAGE_COMMANDS = $(top_cts)
$(TOP)/keys/cts: FORCE
	$(stage_key)
$(TOP)/cts.odb: $(TOP)/place.odb $(TOP)/keys/cts
	$(top_cts)
cts-top: $(TOP)/cts.odb

top_global_route = $(call top_stage,cts,global_route,global_route)
$(TOP)/keys/global_route: export STAGE_COMMANDS = $(top_global_route)
$(TOP)/keys/global_route: FORCE
	$(stage_key)
$(TOP)/global_route.odb: $(TOP)/cts.odb $(TOP)/keys/global_route
	$(top_global_route)

top_detail_route = $(call top_stage,global_route,route,detail_route,$(OPENROAD_ROUTE))
$(TOP)/keys/route: export STAGE_COMMANDS = $(top_detail_route)
$(TOP)/keys/route: FORCE
	$(stage_key)
$(TOP)/route.odb: $(TOP)/global_route.odb $(TOP)/keys/route
	$(top_detail_route)

# no top signal may cross the phy below M8, read from the routed wires
route-top: $(TOP)/route.odb
	$(MAKE) check-phy-keepout TARGETS_TOP_ODB=$(TOP)/route.odb

# last violations on the extracted wires, threshold swaps first as in the tile; TOP_ECO=no finishes the top
# from its detailed route
# the host_evt_ready paths to the merger's clock gates share their trunk with hold paths, so hold repair keeps
# 100 ps of setup; 150 did not keep a 150 ps delay cell off such a path and left a hold miss (sixth build)
# the ECO's route runs on the route's thread count, and hold misses that its route leaves are mended by slower
# flavours of cells on their paths, which keep every wire
TOP_ECO = yes
top_extract = STAGE_IN=$(TOP)/route.odb SPEF_OUT=$(TOP)/route.spef $(OPENROAD) flow/scripts/extract.tcl
$(TOP)/keys/extract: export STAGE_COMMANDS = $(top_extract)
$(TOP)/keys/extract: FORCE
	$(stage_key)
$(TOP)/route.spef: $(TOP)/route.odb $(TOP)/keys/extract
	$(top_extract)

ifeq ($(TOP_ECO),yes)
define top_eco
SPEF_IN=$(TOP)/route.spef SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 BUILD_DIR=$(TOP) STAGE_IN=$(TOP)/route.odb SWAPS_OUT=$(TOP)/eco_swaps.txt \
	$(TOP_SDC) $(TOP_BUDGET_LIBS) $(OPENROAD) flow/scripts/eco_swaps.tcl
SPEF_IN=$(TOP)/route.spef SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 BUILD_DIR=$(TOP) STAGE_IN=$(TOP)/route.odb SWAPS_IN=$(TOP)/eco_swaps.txt \
	HOLD_SETUP_MARGIN=100 BLOCK_CLOCKS=flow/scripts/eco_tile_clocks.tcl STAGE_OUT=$(TOP)/eco_route.odb \
	$(TOP_SDC) $(TOP_BUDGET_LIBS) $(OPENROAD_ROUTE) flow/scripts/eco.tcl
SPEF_IN=$(TOP)/eco_after.spef SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 BUILD_DIR=$(TOP) STAGE_IN=$(TOP)/eco_route.odb \
	STAGE_OUT=$(TOP)/eco.odb $(TOP_SDC) $(TOP_BUDGET_LIBS) $(OPENROAD) flow/scripts/eco_hold_swaps.tcl
endef
$(TOP)/eco.odb: $(TOP)/route.spef
TOP_ECO_SPEF = $(TOP)/eco_after.spef
else
define top_eco
cp $(TOP)/route.odb $(TOP)/eco.odb
endef
TOP_ECO_SPEF = $(TOP)/route.spef
$(TOP)/slew.odb: $(TOP)/route.spef
endif
$(TOP)/keys/eco: export STAGE_COMMANDS = $(top_eco)
$(TOP)/keys/eco: FORCE
	$(stage_key)
$(TOP)/eco.odb: $(TOP)/route.odb $(TOP)/keys/eco
	$(top_eco)
eco-top: $(TOP)/eco.odb

# pins that the ECO route leaves over the slew limit, mended by faster flavours of their drivers, which keep
# every wire; the release run's third attempt left 5 such pins at the top and none in the tile
top_slew = SPEF_IN=$(TOP_ECO_SPEF) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 STAGE_IN=$(TOP)/eco.odb STAGE_OUT=$(TOP)/slew.odb \
	$(TOP_SDC) $(TOP_BUDGET_LIBS) $(OPENROAD) flow/scripts/eco_slew_swaps.tcl
$(TOP)/keys/slew: export STAGE_COMMANDS = $(top_slew)
$(TOP)/keys/slew: FORCE
	$(stage_key)
$(TOP)/slew.odb: $(TOP)/eco.odb $(TOP)/keys/slew
	$(top_slew)
slew-top: $(TOP)/slew.odb

# the slew swaps must refuse a limit that they cannot meet
eco-slew-case:
	OPENROAD="$(OPENROAD)" TOP=$(TOP) $(TOP_MACRO_LIBS) sh tests/cases/eco_slew_tight.sh

# pins and outline of the phy, for the merge
phy_gds = $(PYTHON_EXE) views/gen_phy_views.py $(dir $(PHY_GDS))
$(PHY_GDS).key: export STAGE_COMMANDS = $(phy_gds)
$(PHY_GDS).key: FORCE
	$(stage_key)
$(PHY_GDS): $(PHY_GDS).key
	$(phy_gds)

# the merge finds the LEFs from the DEF's folder, so the DEF goes to the flow's results
define top_final
mkdir -p $(TOP_RESULTS) $(TOP)/logs/asap7/rcc_top/base
BUILD_DIR=$(TOP) STAGE_IN=$(TOP)/slew.odb STAGE_OUT=$(TOP)/final.odb DEF_OUT=$(TOP_RESULTS)/6_final.def \
	NETLIST_OUT=$(TOP)/final.v $(TOP_SDC) $(TOP_MACRO_LIBS) $(OPENROAD) flow/scripts/top_finish.tcl
STAGE_IN=$(TOP)/final.odb $(OPENROAD) flow/scripts/check_supplies.tcl
$(MAKE) -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) WORK_HOME=$(abspath $(TOP)) \
	DESIGN_CONFIG=$(CURDIR)/flow/rcc_top/config.mk DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	TILE_RESULTS=$(abspath $(TILE_VIEWS)) ADDITIONAL_GDS="$(abspath $(TILE_GDS)) $(abspath $(PHY_GDS))" do-gds
cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
endef
$(TOP)/keys/final: export STAGE_COMMANDS = $(top_final)
$(TOP)/keys/final: FORCE
	$(stage_key)
$(TOP)/final.gds: $(TOP)/slew.odb $(TILE_GDS) $(PHY_GDS) $(TOP)/keys/final
	$(top_final)
final-top: $(TOP)/final.gds

# bump centres as sign-off feed points, from the grid of the placed top
bumps: $(TOP)/pdn.odb
	STAGE_IN=$(TOP)/pdn.odb BUMPS_OUT=signoff/rcc_top.bumps.toml $(OPENROAD) -python flow/scripts/bump_map.py
