FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NUM_CORES = 4
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
TILE = build/rcc_tile
TOP = build/rcc_top
LIBS = $(PLATFORM_DIR)/lib/NLDM

export PROJECT_DIR = $(CURDIR)
export PLATFORM_DIR
export DONT_USE_CELLS
export ASAP7_USE_VT = LVT RVT SLVT

-include flow/phy.mk

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
orfs = $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) WORK_HOME=$(CURDIR)/build/$(1) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth-tile floorplan-tile place-tile synth-top floorplan-top check-floorplan check-floorplan-case model ci pictures

# tile
synth-tile:
	$(call orfs,rcc_tile) synth

floorplan-tile: synth-tile
	SYNTH_ODB=$(TILE)/results/asap7/rcc_tile/base/1_synth.odb STAGE_OUT=$(TILE)/floorplan.odb \
		$(OPENROAD) flow/scripts/tile_floorplan.tcl
	STAGE_IN=$(TILE)/floorplan.odb STAGE_OUT=$(TILE)/pins.odb $(OPENROAD) flow/scripts/tile_pins.tcl
	STAGE_IN=$(TILE)/pins.odb STAGE_OUT=$(TILE)/pdn.odb $(OPENROAD) flow/scripts/tile_pdn.tcl
	STAGE_IN=$(TILE)/pdn.odb STAGE_OUT=$(TILE)/scan.odb $(OPENROAD) flow/scripts/scan_swap.tcl

place-tile: floorplan-tile
	BUILD_DIR=$(TILE) STAGE_IN=$(TILE)/scan.odb STAGE_OUT=$(TILE)/place.odb \
		MACRO_LIBS_SLOW=$(LIBS)/fakeregfile_128x64.lib MACRO_LIBS_FAST=$(LIBS)/fakeregfile_128x64.lib \
		$(OPENROAD) flow/scripts/tile_place.tcl

check-floorplan:
	$(OPENROAD) -python flow/scripts/check_floorplan.py --settings flow/rcc_tile/config.mk \
		--floorplan $(TILE)/floorplan.odb --placed $(TILE)/place.odb

# top
synth-top:
	$(call orfs,rcc_top) synth

floorplan-top: synth-top
	SYNTH_ODB=$(TOP)/results/asap7/rcc_top/base/1_synth.odb STAGE_OUT=$(TOP)/floorplan.odb \
		$(OPENROAD) flow/scripts/top_floorplan.tcl
	STAGE_IN=$(TOP)/floorplan.odb STAGE_OUT=$(TOP)/pins.odb $(OPENROAD) flow/scripts/top_pins.tcl


# models
model:
	if [ -f model/Makefile ]; then $(MAKE) -C model; fi

# continuous integration
ci: place-tile check-floorplan check-floorplan-case
	signoff run signoff/rcc_tile.toml --only lock,design,bench --out build/signoff/ci_tile
	signoff run signoff/rcc_top.toml --only lock,design,bench --out build/signoff/ci_top
	signoff run signoff/rcc_tile.toml --early $(TILE)/place.odb

# layout picture
pictures:
	mkdir -p runs
	echo 'read_db $(TILE)/place.odb; write_def $(TILE)/place.def' | $(OPENROAD)
	klayout -zz -r flow/scripts/picture.py -rd def=$(TILE)/place.def -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" -rd out=runs/rcc_tile_place.png

# the check must refuse a tile configured to route on M7
check-floorplan-case:
	! $(OPENROAD) -python flow/scripts/check_floorplan.py --settings tests/cases/rcc_tile_config_m7.mk
