FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
GATESIM_BUILD ?= build/gatesim
GATESIM_TILE_NETLIST ?= build/rcc_tile/final.v
GATESIM_TOP_NETLIST ?= build/rcc_top/final.v
GATESIM_TOP_TILE_NETLIST ?= build/rcc_tile/final.v
GATESIM_THREADS ?= 2
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# the dataflow pass and gcc optimization take minutes on a flat netlist, so both are turned off
VERILATOR_FLUSH = verilator --binary --timing -j $(GATESIM_THREADS) -fno-dfg --output-split-cfuncs 1000 \
	-Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_flush_tb
ICARUS_RESET = iverilog -g2012 -s reset_x_tb

.PHONY: scan-flush-tile scan-flush-top reset-x-tile reset-x-top gatesim-place-netlists gatesim-cases

# netlists of the placed levels, until the final ones exist
gatesim-place-netlists:
	mkdir -p $(GATESIM_BUILD)
	STAGE_IN=build/rcc_tile/place.odb NETLIST_OUT=$(GATESIM_BUILD)/rcc_tile_place.v \
		openroad -exit -no_init -threads 1 flow/scripts/write_netlist.tcl
	STAGE_IN=build/rcc_top/place.odb NETLIST_OUT=$(GATESIM_BUILD)/rcc_top_place.v \
		openroad -exit -no_init -threads 1 flow/scripts/write_netlist.tcl

# scan flush
scan-flush-tile: WORK = $(GATESIM_BUILD)/scan_flush_tile
scan-flush-tile:
	test -f $(GATESIM_TILE_NETLIST)
	mkdir -p $(WORK)
	$(PYTHON_EXE) tests/sim_cells.py --models $(CELL_MODELS) --out $(WORK)/cells.v $(GATESIM_TILE_NETLIST)
	$(PYTHON_EXE) tests/scan_trace.py --netlist $(GATESIM_TILE_NETLIST) --module rcc_tile --out $(WORK)/chains.txt
	$(VERILATOR_FLUSH) -GCHAINS=4 -Mdir $(WORK)/obj $(WORK)/cells.v $(GATESIM_TILE_NETLIST) \
		tb/models/fakeregfile_128x64.sv tb/gate/rcc_tile_gate_dut.sv tb/gate/scan_flush_tb.sv \
		> $(WORK)/build.log 2>&1 || { tail -n 20 $(WORK)/build.log; exit 1; }
	$(WORK)/obj/Vscan_flush_tb +chains=$(WORK)/chains.txt > $(WORK)/run.log 2>&1 || { tail -n 12 $(WORK)/run.log; exit 1; }
	sed -n 's/^scan flush PASS/rcc_tile scan flush PASS/p' $(WORK)/run.log | grep .

scan-flush-top: WORK = $(GATESIM_BUILD)/scan_flush_top
scan-flush-top:
	test -f $(GATESIM_TOP_NETLIST)
	test -f $(GATESIM_TOP_TILE_NETLIST)
	mkdir -p $(WORK)
	$(PYTHON_EXE) tests/sim_cells.py --models $(CELL_MODELS) --out $(WORK)/cells.v \
		$(GATESIM_TOP_NETLIST) $(GATESIM_TOP_TILE_NETLIST)
	$(PYTHON_EXE) tests/scan_trace.py --netlist $(GATESIM_TOP_NETLIST) --module rcc_top \
		--block rcc_tile=$(GATESIM_TOP_TILE_NETLIST) --out $(WORK)/chains.txt
	$(VERILATOR_FLUSH) -GCHAINS=16 -Mdir $(WORK)/obj tb/gate/gate.vlt $(WORK)/cells.v $(GATESIM_TOP_TILE_NETLIST) \
		$(GATESIM_TOP_NETLIST) tb/models/fakeregfile_128x64.sv views/hdr_rx_phy.v tb/gate/rcc_top_gate_dut.sv \
		tb/gate/scan_flush_tb.sv > $(WORK)/build.log 2>&1 || { tail -n 20 $(WORK)/build.log; exit 1; }
	$(WORK)/obj/Vscan_flush_tb +chains=$(WORK)/chains.txt > $(WORK)/run.log 2>&1 || { tail -n 12 $(WORK)/run.log; exit 1; }
	sed -n 's/^scan flush PASS/rcc_top scan flush PASS/p' $(WORK)/run.log | grep .

# four-state reset
reset-x-tile: WORK = $(GATESIM_BUILD)/reset_x_tile
reset-x-tile:
	test -f $(GATESIM_TILE_NETLIST)
	mkdir -p $(WORK)
	$(PYTHON_EXE) tests/sim_cells.py --models $(CELL_MODELS) --out $(WORK)/cells.v $(GATESIM_TILE_NETLIST)
	$(ICARUS_RESET) -P reset_x_tb.WATCHED=3 -o $(WORK)/reset.vvp $(WORK)/cells.v $(GATESIM_TILE_NETLIST) \
		tb/models/fakeregfile_128x64.sv tb/gate/rcc_tile_gate_dut.sv tb/gate/reset_x_tb.sv
	vvp -n $(WORK)/reset.vvp +watch0=cfg_ready +watch1=evt_valid +watch2=cfg_clearing \
		> $(WORK)/run.log 2>&1 || { tail -n 12 $(WORK)/run.log; exit 1; }
	sed -n 's/^reset x PASS/rcc_tile reset x PASS/p' $(WORK)/run.log | grep .

reset-x-top: WORK = $(GATESIM_BUILD)/reset_x_top
reset-x-top:
	test -f $(GATESIM_TOP_NETLIST)
	test -f $(GATESIM_TOP_TILE_NETLIST)
	mkdir -p $(WORK)
	$(PYTHON_EXE) tests/sim_cells.py --models $(CELL_MODELS) --out $(WORK)/cells.v \
		$(GATESIM_TOP_NETLIST) $(GATESIM_TOP_TILE_NETLIST)
	$(ICARUS_RESET) -P reset_x_tb.WATCHED=2 -o $(WORK)/reset.vvp $(WORK)/cells.v $(GATESIM_TOP_TILE_NETLIST) \
		$(GATESIM_TOP_NETLIST) tb/models/fakeregfile_128x64.sv tb/models/hdr_rx_phy_idle.sv \
		tb/gate/rcc_top_gate_dut.sv tb/gate/reset_x_tb.sv
	vvp -n $(WORK)/reset.vvp +watch0=host_cfg_ready +watch1=host_evt_valid \
		> $(WORK)/run.log 2>&1 || { tail -n 12 $(WORK)/run.log; exit 1; }
	sed -n 's/^reset x PASS/rcc_top reset x PASS/p' $(WORK)/run.log | grep .

# each check must refuse its damaged netlist
gatesim-cases:
	MAKE="$(MAKE)" PYTHON_EXE=$(PYTHON_EXE) GATESIM_BUILD=$(GATESIM_BUILD) \
		GATESIM_TILE_NETLIST=$(GATESIM_TILE_NETLIST) GATESIM_TOP_NETLIST=$(GATESIM_TOP_NETLIST) \
		GATESIM_TOP_TILE_NETLIST=$(GATESIM_TOP_TILE_NETLIST) sh tests/cases/gatesim_damaged.sh
