OPENROAD ?= openroad -exit -no_init
PYTHON_EXE ?= python3

TARGETS_TILE_FLOORPLAN ?= build/rcc_tile/floorplan.odb
TARGETS_TILE_ODB ?= build/rcc_tile/final.odb
TARGETS_TOP_ODB ?= build/rcc_top/final.odb
TARGETS_TILE_SIGNOFF ?= build/signoff/rcc_tile
TARGETS_TOP_SIGNOFF ?= build/signoff/rcc_top
TARGETS_CASES ?= build/targets_cases

# --placed judges the cells alone, on a top that is not yet routed
TARGETS_KEEPOUT_FLAGS ?=

# supply of the SS corner at which both levels take their power
TARGETS_SUPPLY ?= 0.63

.PHONY: check-utilization check-channel check-slvt check-ir check-phy-keepout check-latency check-targets targets-cases

check-utilization:
	$(OPENROAD) -python flow/scripts/check_utilization.py --floorplan $(TARGETS_TILE_FLOORPLAN) --final $(TARGETS_TILE_ODB)

check-channel:
	$(OPENROAD) -python flow/scripts/check_channel.py --odb $(TARGETS_TOP_ODB)

check-slvt:
	$(OPENROAD) -python flow/scripts/check_slvt.py --odb $(TARGETS_TILE_ODB) --odb $(TARGETS_TOP_ODB)

check-ir:
	$(PYTHON_EXE) flow/scripts/check_ir.py --tile $(TARGETS_TILE_SIGNOFF) --top $(TARGETS_TOP_SIGNOFF) --supply $(TARGETS_SUPPLY)

check-phy-keepout:
	$(OPENROAD) -python flow/scripts/check_phy_keepout.py --odb $(TARGETS_TOP_ODB) $(TARGETS_KEEPOUT_FLAGS)

check-latency:
	$(PYTHON_EXE) flow/scripts/check_latency.py --run $(TARGETS_TILE_SIGNOFF)

check-targets: check-utilization check-channel check-slvt check-ir check-phy-keepout check-latency

# every check on intact inputs, then on damaged copies of the placed databases and of made-up reports
targets-cases:
	OPENROAD="$(OPENROAD)" PYTHON_EXE=$(PYTHON_EXE) WORK=$(TARGETS_CASES) sh tests/cases/targets_damaged.sh
