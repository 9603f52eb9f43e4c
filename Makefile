FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := all
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NUM_CORES = 4
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
# detailed routing is most of a run and the only stage that uses many cores; its result depends on the count
ROUTE_CORES = 12
OPENROAD_ROUTE = openroad -exit -no_init -threads $(ROUTE_CORES)
TILE = build/rcc_tile
TOP = build/rcc_top
LIBS = $(PLATFORM_DIR)/lib/NLDM

export PROJECT_DIR = $(CURDIR)
export PLATFORM_DIR
export DONT_USE_CELLS
export ASAP7_USE_VT = LVT RVT SLVT

-include flow/phy.mk

# own checks and later stages, each in its own fragment
-include flow/top_layout.mk flow/gatesim.mk flow/targets.mk flow/flat.mk

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
orfs = $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) WORK_HOME=$(CURDIR)/build/$(1) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth-tile floorplan-tile place-tile synth-top floorplan-top check-floorplan check-floorplan-case model ci pictures

# stages
# a stage runs when a database that it reads is newer than its own, or when its key changes; the key is the
# content of its commands and of the checkout files that they name (flow/scripts/stage_key.py), so a new
# checkout of the same files starts no stage, and a stopped run goes on from the stage that it stopped in
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:
stage_key = @python3 flow/scripts/stage_key.py $@ $(STAGE_INPUTS)

# tile
define tile_synth
rm -rf $(TILE)/results/asap7/rcc_tile/base/1_* $(TILE)/logs/asap7/rcc_tile/base/1_*
$(call orfs,rcc_tile) synth
cp $(TILE)/results/asap7/rcc_tile/base/1_2_yosys.v $(TILE)/synth.v
endef
$(TILE)/keys/synth: export STAGE_COMMANDS = $(tile_synth)
# the tile's sources are those of its design description, which the settings read too
TILE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rcc_tile.json'))['files']))")
$(TILE)/keys/synth: STAGE_INPUTS = designs/rcc_tile.json $(TILE_RTL) flow/scripts/synth.tcl flow/rcc_tile.func.sdc
$(TILE)/keys/synth: FORCE
	$(stage_key)
$(TILE)/synth.v: $(TILE)/keys/synth
	$(tile_synth)
synth-tile: $(TILE)/synth.v

TILE_MACRO_LIBS = MACRO_LIBS_SLOW=$(LIBS)/fakeregfile_128x64.lib MACRO_LIBS_FAST=$(LIBS)/fakeregfile_128x64.lib
TILE_SDC = SDC=flow/rcc_tile.func.sdc

# the shift mode is judged by signoff alone, since OpenSTA stops the clock at a gate whose SE is held at 1
define tile_floorplan
SYNTH_ODB=$(TILE)/results/asap7/rcc_tile/base/1_synth.odb STAGE_OUT=$(TILE)/floorplan.odb \
	$(OPENROAD) flow/scripts/tile_floorplan.tcl
STAGE_IN=$(TILE)/floorplan.odb $(OPENROAD) flow/scripts/check_macros.tcl
STAGE_IN=$(TILE)/floorplan.odb STAGE_OUT=$(TILE)/pins.odb $(OPENROAD) flow/scripts/tile_pins.tcl
STAGE_IN=$(TILE)/pins.odb STAGE_OUT=$(TILE)/pdn.odb $(OPENROAD) flow/scripts/tile_pdn.tcl
STAGE_IN=$(TILE)/pdn.odb $(OPENROAD) flow/scripts/check_supplies.tcl
STAGE_IN=$(TILE)/pdn.odb STAGE_OUT=$(TILE)/scan.odb $(OPENROAD) flow/scripts/scan_swap.tcl
STAGE_IN=$(TILE)/scan.odb $(TILE_SDC) $(TILE_MACRO_LIBS) $(OPENROAD) flow/scripts/check_constraints.tcl
endef
$(TILE)/keys/floorplan: export STAGE_COMMANDS = $(tile_floorplan)
$(TILE)/keys/floorplan: FORCE
	$(stage_key)
$(TILE)/scan.odb: $(TILE)/synth.v $(TILE)/keys/floorplan
	$(tile_floorplan)
floorplan-tile: $(TILE)/scan.odb

define tile_place
BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/scan.odb STAGE_OUT=$(TILE)/place.odb $(TILE_SDC) $(TILE_MACRO_LIBS) \
	$(OPENROAD) flow/scripts/tile_place.tcl
STAGE_IN=$(TILE)/place.odb $(OPENROAD) flow/scripts/check_macros.tcl
STAGE_IN=$(TILE)/place.odb $(OPENROAD) flow/scripts/check_supplies.tcl
endef
$(TILE)/keys/place: export STAGE_COMMANDS = $(tile_place)
$(TILE)/keys/place: FORCE
	$(stage_key)
$(TILE)/place.odb: $(TILE)/scan.odb $(TILE)/keys/place
	$(tile_place)
place-tile: $(TILE)/place.odb

check-floorplan:
	$(OPENROAD) -python flow/scripts/check_floorplan.py --settings flow/rcc_tile/config.mk \
		--floorplan $(TILE)/floorplan.odb --placed $(TILE)/place.odb

# tile, clock tree to layout
.PHONY: cts-tile route-tile eco-tile final-tile
TILE_RESULTS = $(TILE)/results/asap7/rcc_tile/base

define tile_cts
BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/place.odb STAGE_OUT=$(TILE)/cts.odb $(TILE_SDC) $(TILE_MACRO_LIBS) \
	$(OPENROAD) flow/scripts/tile_cts.tcl
endef
$(TILE)/keys/cts: export STAGE_COMMANDS = $(tile_cts)
$(TILE)/keys/cts: FORCE
	$(stage_key)
$(TILE)/cts.odb: $(TILE)/place.odb $(TILE)/keys/cts
	$(tile_cts)
cts-tile: $(TILE)/cts.odb

define tile_global_route
BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/cts.odb STAGE_OUT=$(TILE)/global_route_first.odb $(TILE_SDC) $(TILE_MACRO_LIBS) \
	$(OPENROAD) flow/scripts/tile_global_route.tcl
BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/global_route_first.odb STAGE_OUT=$(TILE)/global_route.odb $(TILE_SDC) $(TILE_MACRO_LIBS) \
	$(OPENROAD) flow/scripts/tile_global_repair.tcl
endef
$(TILE)/keys/global_route: export STAGE_COMMANDS = $(tile_global_route)
$(TILE)/keys/global_route: FORCE
	$(stage_key)
$(TILE)/global_route.odb: $(TILE)/cts.odb $(TILE)/keys/global_route
	$(tile_global_route)

define tile_detail_route
BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/global_route.odb STAGE_OUT=$(TILE)/route.odb $(TILE_SDC) $(TILE_MACRO_LIBS) \
	$(OPENROAD_ROUTE) flow/scripts/tile_detail_route.tcl
endef
$(TILE)/keys/route: export STAGE_COMMANDS = $(tile_detail_route)
$(TILE)/keys/route: FORCE
	$(stage_key)
$(TILE)/route.odb: $(TILE)/global_route.odb $(TILE)/keys/route
	$(tile_detail_route)
route-tile: $(TILE)/route.odb

# last violations on the routed wires
define tile_extract
STAGE_IN=$(TILE)/route.odb SPEF_OUT=$(TILE)/route.spef $(OPENROAD) flow/scripts/extract.tcl
endef
$(TILE)/keys/extract: export STAGE_COMMANDS = $(tile_extract)
$(TILE)/keys/extract: FORCE
	$(stage_key)
$(TILE)/route.spef: $(TILE)/route.odb $(TILE)/keys/extract
	$(tile_extract)

# the ECO swaps threshold voltages first and keeps every wire when that closes; only what swaps leave open is
# placed and routed again (runs/tile_route.rst); TILE_ECO=no finishes the tile from its detailed route
# its route works over the whole tile however few nets changed, so it runs on the route's thread count
TILE_ECO = yes
ifeq ($(TILE_ECO),yes)
define tile_eco
SPEF_IN=$(TILE)/route.spef SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/route.odb SWAPS_OUT=$(TILE)/eco_swaps.txt \
	$(TILE_SDC) $(TILE_MACRO_LIBS) $(OPENROAD) flow/scripts/eco_swaps.tcl
SPEF_IN=$(TILE)/route.spef SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/route.odb SWAPS_IN=$(TILE)/eco_swaps.txt \
	HOLD_SETUP_MARGIN=0 STAGE_OUT=$(TILE)/eco.odb $(TILE_SDC) $(TILE_MACRO_LIBS) $(OPENROAD_ROUTE) flow/scripts/eco.tcl
endef
$(TILE)/eco.odb: $(TILE)/route.spef
else
define tile_eco
cp $(TILE)/route.odb $(TILE)/eco.odb
endef
endif
$(TILE)/keys/eco: export STAGE_COMMANDS = $(tile_eco)
$(TILE)/keys/eco: FORCE
	$(stage_key)
$(TILE)/eco.odb: $(TILE)/route.odb $(TILE)/keys/eco
	$(tile_eco)
eco-tile: $(TILE)/eco.odb

# the flow's merge finds the LEFs from the DEF's folder, so the DEF goes to its results
define tile_final
mkdir -p $(TILE_RESULTS) $(TILE)/logs/asap7/rcc_tile/base
BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/eco.odb STAGE_OUT=$(TILE)/final.odb DEF_OUT=$(TILE_RESULTS)/6_final.def \
	NETLIST_OUT=$(TILE)/final.v $(TILE_SDC) $(TILE_MACRO_LIBS) $(OPENROAD) flow/scripts/tile_finish.tcl
STAGE_IN=$(TILE)/final.odb $(OPENROAD) flow/scripts/check_macros.tcl
STAGE_IN=$(TILE)/final.odb $(OPENROAD) flow/scripts/check_supplies.tcl
$(call orfs,rcc_tile) do-gds
cp $(TILE_RESULTS)/6_final.gds $(TILE)/final.gds
endef
$(TILE)/keys/final: export STAGE_COMMANDS = $(tile_final)
$(TILE)/keys/final: FORCE
	$(stage_key)
$(TILE)/final.gds: $(TILE)/eco.odb $(TILE)/keys/final
	$(tile_final)
final-tile: $(TILE)/final.gds

# the SRAM's view for sign-off's power, without the kit's power groups
SRAM_LIB = build/views/fakeregfile_128x64.lib
.PHONY: sram-liberty
sram-liberty: $(SRAM_LIB)
$(SRAM_LIB): $(LIBS)/fakeregfile_128x64.lib flow/scripts/sram_liberty.py
	mkdir -p $(dir $@)
	python3 flow/scripts/sram_liberty.py $< $@

# top
.PHONY: tile-views place-top check-top-floorplan check-top-floorplan-case
TILE_VIEWS = $(TILE)/views

# the top reads the tile through these views, written one corner a session
# CI places the top on the placed tile's views; a release run writes them from the routed tile and its parasitics
TILE_VIEW_STAGE = final
tile_view = STAGE_IN=$(TILE)/$(TILE_VIEW_STAGE).odb VIEW_SPEF=$(if $(filter final,$(TILE_VIEW_STAGE)),$(TILE)/final.spef) \
	VIEW_CELL=rcc_tile VIEWS_DIR=$(TILE_VIEWS) VIEW_MACRO_LIBS=$(LIBS)/fakeregfile_128x64.lib VIEW_CORNER=$(1) \
	VIEW_BUDGETS=flow/scripts/tile_budgets.tcl $(OPENROAD) flow/scripts/block_views.tcl

define tile_views
$(call tile_view,ss)
$(call tile_view,tt)
$(call tile_view,ff)
endef
$(TILE)/keys/views: export STAGE_COMMANDS = $(tile_views)
$(TILE)/keys/views: FORCE
	$(stage_key)
$(TILE_VIEWS)/rcc_tile_ff.lib: $(TILE)/$(if $(filter final,$(TILE_VIEW_STAGE)),final.gds,$(TILE_VIEW_STAGE).odb) $(TILE)/keys/views
	$(tile_views)
tile-views: $(TILE_VIEWS)/rcc_tile_ff.lib

TOP_VIEWS = $(TILE_VIEWS)/rcc_tile_ff.lib

# the top is placed, routed and repaired on the tiles' budget views, so that it keeps every tile port budget;
# its final report, sign-off and flat timing read the tiles' own views
TOP_BUDGET_LIBS = MACRO_LIBS_SLOW="$(TILE_VIEWS)/rcc_tile_budget_ss.lib views/hdr_rx_phy_ss.lib" \
	MACRO_LIBS_FAST="$(TILE_VIEWS)/rcc_tile_budget_ff.lib views/hdr_rx_phy_ff.lib"

define top_synth
rm -rf $(TOP)/results/asap7/rcc_top/base/1_* $(TOP)/logs/asap7/rcc_top/base/1_*
$(call orfs,rcc_top) synth
cp $(TOP)/results/asap7/rcc_top/base/1_2_yosys.v $(TOP)/synth.v
endef
$(TOP)/keys/synth: export STAGE_COMMANDS = $(top_synth)
$(TOP)/keys/synth: STAGE_INPUTS = rtl flow/scripts/synth.tcl flow/rcc_top.func.sdc views
$(TOP)/keys/synth: FORCE
	$(stage_key)
$(TOP)/synth.v: $(TOP_VIEWS) $(TOP)/keys/synth
	$(top_synth)
synth-top: $(TOP)/synth.v

define top_floorplan
SYNTH_ODB=$(TOP)/results/asap7/rcc_top/base/1_synth.odb STAGE_OUT=$(TOP)/floorplan.odb \
	$(OPENROAD) flow/scripts/top_floorplan.tcl
STAGE_IN=$(TOP)/floorplan.odb STAGE_OUT=$(TOP)/pins.odb $(OPENROAD) flow/scripts/top_pins.tcl
STAGE_IN=$(TOP)/pins.odb STAGE_OUT=$(TOP)/pdn.odb $(OPENROAD) flow/scripts/top_pdn.tcl
STAGE_IN=$(TOP)/pdn.odb STAGE_OUT=$(TOP)/scan.odb $(OPENROAD) flow/scripts/scan_swap.tcl
endef
$(TOP)/keys/floorplan: export STAGE_COMMANDS = $(top_floorplan)
$(TOP)/keys/floorplan: FORCE
	$(stage_key)
$(TOP)/scan.odb: $(TOP)/synth.v $(TOP)/keys/floorplan
	$(top_floorplan)
floorplan-top: $(TOP)/scan.odb

define top_place
BUILD_DIR=$(TOP) STAGE_IN=$(TOP)/scan.odb STAGE_OUT=$(TOP)/place.odb $(TOP_BUDGET_LIBS) \
	$(OPENROAD) flow/scripts/top_place.tcl
endef
$(TOP)/keys/place: export STAGE_COMMANDS = $(top_place)
$(TOP)/keys/place: FORCE
	$(stage_key)
$(TOP)/place.odb: $(TOP)/scan.odb $(TOP)/keys/place
	$(top_place)
place-top: $(TOP)/place.odb

check-top-floorplan:
	$(OPENROAD) -python flow/scripts/check_top_floorplan.py --odb $(TOP)/place.odb

# the check must refuse each damaged copy of the placed top
check-top-floorplan-case:
	OPENROAD="$(OPENROAD)" TOP=$(TOP) sh tests/cases/top_floorplan_damaged.sh


# models
model:
	$(MAKE) -C model

# continuous integration
# the function checks run beside the flow, which keeps the whole within about 15 minutes
CI_OUT = build/signoff
# each signoff run beside the flow gets a fixed share of the cores
CI_SIGNOFF_CORES = 3
ci: sram-liberty
	mkdir -p $(CI_OUT)
	status=0; \
	signoff run signoff/rcc_tile.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci_tile \
		> $(CI_OUT)/ci_tile.log 2>&1 & tile=$$!; \
	signoff run signoff/rcc_top.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci_top \
		> $(CI_OUT)/ci_top.log 2>&1 & top=$$!; \
	$(MAKE) TILE_VIEW_STAGE=place place-tile check-floorplan check-floorplan-case \
		place-top check-top-floorplan check-top-floorplan-case || status=1; \
	wait $$tile || status=1; \
	cat $(CI_OUT)/ci_tile.log; \
	wait $$top || status=1; \
	cat $(CI_OUT)/ci_top.log; \
	test $$status = 0
	signoff run signoff/rcc_tile.toml --early $(TILE)/place.odb
	signoff run signoff/rcc_top.toml --early $(TOP)/place.odb

# layout picture
PICTURE_STAGE = final
pictures:
	mkdir -p runs
	STAGE_IN=$(TILE)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(TILE)/picture.txt $(OPENROAD) -python flow/scripts/picture_dump.py
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(TILE)/picture.txt -rd width=300 -rd height=1000 -rd out=runs/rcc_tile_$(PICTURE_STAGE).png
	STAGE_IN=$(TOP)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(TOP)/picture.txt $(OPENROAD) -python flow/scripts/picture_dump.py
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(TOP)/picture.txt -rd width=400 -rd height=1000 -rd out=runs/rcc_top_$(PICTURE_STAGE).png

# the checks must refuse damaged copies of the tile's settings, constraints and layout
check-floorplan-case:
	sh tests/cases/floorplan_damaged.sh
	$(TILE_SDC) $(TILE_MACRO_LIBS) sh tests/cases/flow_guards.sh

# both levels to GDS
.PHONY: layout signoff all handoff
layout:
	$(MAKE) place-tile cts-tile route-tile eco-tile final-tile tile-views
	$(MAKE) place-top cts-top route-top eco-top slew-top final-top

# release: every level from a clean checkout to GDS, the sign-off command and the own checks
# each step runs even when one before it failed, and the target fails at the end if any did
# the bump map that the top's configuration reads is written again from this build's grid
SIGNOFF_OUT = build/signoff

signoff: sram-liberty
	status=0; \
	$(MAKE) place-tile cts-tile route-tile eco-tile final-tile tile-views || status=1; \
	signoff run signoff/rcc_tile.toml --out $(SIGNOFF_OUT)/rcc_tile || status=1; \
	$(MAKE) place-top cts-top route-top eco-top slew-top final-top bumps || status=1; \
	signoff run signoff/rcc_top.toml --out $(SIGNOFF_OUT)/rcc_top || status=1; \
	for check in scan-flush-tile scan-flush-top reset-x-tile reset-x-top flat-timing check-targets handoff; do \
		$(MAKE) $$check || status=1; \
	done; \
	exit $$status

# hand-off views of the top, each Liberty written in a session of its own corner
HANDOFF = build/handoff
top_view = STAGE_IN=$(TOP)/final.odb VIEW_SPEF=$(TOP)/final.spef VIEW_CELL=rcc_top VIEWS_DIR=$(HANDOFF) \
	VIEW_MACRO_LIBS="$(TILE_VIEWS)/rcc_tile_$(1).lib views/hdr_rx_phy_$(1).lib" VIEW_CORNER=$(1) \
	$(OPENROAD) flow/scripts/block_views.tcl
top_sdc = STAGE_IN=$(TOP)/final.odb SPEF_IN=$(TOP)/final.spef SDC=flow/rcc_top.$(1).sdc SDC_OUT=$(HANDOFF)/rcc_top.$(1).sdc \
	MACRO_LIBS_SLOW="$(TILE_VIEWS)/rcc_tile_ss.lib views/hdr_rx_phy_ss.lib" \
	MACRO_LIBS_FAST="$(TILE_VIEWS)/rcc_tile_ff.lib views/hdr_rx_phy_ff.lib" \
	$(OPENROAD) flow/scripts/write_sdc.tcl
# the tile's port budgets, resolved on the routed tile
tile_sdc = STAGE_IN=$(TILE)/final.odb SPEF_IN=$(TILE)/final.spef SDC=flow/rcc_tile.$(1).sdc SDC_OUT=$(HANDOFF)/rcc_tile.$(1).sdc \
	$(TILE_MACRO_LIBS) $(OPENROAD) flow/scripts/write_sdc.tcl

handoff:
	mkdir -p $(HANDOFF)
	$(call top_view,ss)
	$(call top_view,ff)
	$(call top_sdc,func)
	$(call top_sdc,shift)
	$(call tile_sdc,func)
	$(call tile_sdc,shift)
	cp $(TOP)/final.gds $(HANDOFF)/rcc_top.gds
	cp $(TOP)/final.v $(HANDOFF)/rcc_top.v
	cp $(TOP)/final.spef $(HANDOFF)/rcc_top.spef
	cp $(TILE)/final.gds $(HANDOFF)/rcc_tile.gds
	cp $(TILE)/final.v $(HANDOFF)/rcc_tile.v
	cp $(TILE)/final.spef $(HANDOFF)/rcc_tile.spef
	cp $(TILE_VIEWS)/rcc_tile.lef $(TILE_VIEWS)/rcc_tile_ss.lib $(TILE_VIEWS)/rcc_tile_ff.lib $(HANDOFF)/
	cp $(TILE_VIEWS)/rcc_tile_budget_ss.lib $(TILE_VIEWS)/rcc_tile_budget_ff.lib $(HANDOFF)/
	cp views/hdr_rx_phy.lef views/hdr_rx_phy_ss.lib views/hdr_rx_phy_ff.lib views/hdr_rx_phy.v views/hdr_rx_phy.cdl $(HANDOFF)/

all:
	$(MAKE) layout
	$(MAKE) handoff
