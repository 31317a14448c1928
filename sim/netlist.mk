# Netlist simulations

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SIM_TILE_NETLIST ?= build/tile/results/asap7/lbist_tile/base/6_final.v
SIM_TOP_NETLIST ?= build/top/results/asap7/lbist_top/base/6_final.v
SIM_TILE_CHAINS ?= build/tile/scan/lbist_tile_chains.txt
SIM_TOP_CHAINS ?= build/top/scan/lbist_top_chains.txt
SIM_OUT ?= build/sim
SIM_HANDOFF_RUNS ?= march_tap short_group one_group unknown
SIM_TIMEOUT ?= 3600

SIM_CELLS ?= $(SIM_OUT)/asap7_cells.v
SIM_TILE_SCAN ?= $(SIM_OUT)/scan-tile
SIM_TOP_SCAN ?= $(SIM_OUT)/scan-top
SIM_HANDOFF ?= $(SIM_OUT)/handoff
SIM_TILE_SCAN_BIN = $(SIM_TILE_SCAN)/obj/Vlbist_tile_scan_tb
SIM_TOP_SCAN_BIN = $(SIM_TOP_SCAN)/obj/Vlbist_top_scan_tb
SIM_HANDOFF_BIN = $(SIM_HANDOFF)/obj/Vlbist_top_tb

.PHONY: netlist-sim scan-sim-tile scan-sim-top handoff-sim
.PHONY: netlist-sim-fault scan-sim-tile-fault scan-sim-top-fault handoff-sim-fault

netlist-sim: scan-sim-tile scan-sim-top handoff-sim

netlist-sim-fault: scan-sim-tile-fault scan-sim-top-fault handoff-sim-fault

# Cell models
# Liberty gives the combinational cells and flops. read_liberty skips the clock
# gates, whose function is a statetable, so they come from sim/asap7_latch_cells.sv
# together with the latches and the physical-only cells.
SIM_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

$(SIM_CELLS): $(SIM_LIBERTY)
	@mkdir -p $(@D)
	if [ $(words $(SIM_LIBERTY)) -ne 15 ]; then
	  echo "FAIL: 15 ASAP7 TT Liberty files expected, $(words $(SIM_LIBERTY)) found"
	  exit 1
	fi
	echo "cells: reading $(words $(SIM_LIBERTY)) Liberty files"
	yosys -q -l $@.log -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  delete =DLL* =DHL*; write_verilog -noattr $@.tmp"
	mv $@.tmp $@
	echo "cells: $$(grep -c '^module' $@) models in $@"

# Verilator builds
# Flops and latches start at random values, so that no check relies on a zero start.
# The C++ is compiled without optimization because at the top the build takes far
# longer than the runs (scan-sim-top: 204 s and 70 s at -O0, 413 s and 17 s at -Os).
SIM_OPT ?= -O0
SIM_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	-MAKEFLAGS "OPT_FAST=$(SIM_OPT) OPT_SLOW=$(SIM_OPT) OPT_GLOBAL=$(SIM_OPT)"
SIM_MODELS = $(SIM_CELLS) sim/asap7_latch_cells.sv
SIM_MACROS = rtl/models/lbist_sram_fault_pkg.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
SIM_BENCH = rtl/pkg/lbist_pkg.sv tb/lbist_top_bench_pkg.sv tb/lbist_top_ahb.sv tb/lbist_top_tap.sv tb/lbist_top_tb.sv

define sim_build
	@mkdir -p $(@D)
	echo "$(1): building $(notdir $@) from $(filter %.v,$(filter-out $(SIM_CELLS),$^))"
	start=$$SECONDS
	if ! $(SIM_VERILATOR) --Mdir $(@D) --top-module $(2) -o $(@F) $^ > $(@D)/../build.log 2>&1; then
	  tail -n 30 $(@D)/../build.log
	  echo "FAIL: $(1): the Verilator build failed, see $(@D)/../build.log"
	  exit 1
	fi
	echo "$(1): built in $$((SECONDS - start)) s"
endef

$(SIM_TILE_SCAN_BIN): $(SIM_MODELS) $(SIM_TILE_NETLIST) sim/lbist_tile_scan_tb.sv
	$(call sim_build,scan-sim-tile,lbist_tile_scan_tb)

$(SIM_TOP_SCAN_BIN): $(SIM_MODELS) $(SIM_MACROS) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) sim/lbist_top_scan_tb.sv
	$(call sim_build,scan-sim-top,lbist_top_scan_tb)

$(SIM_HANDOFF_BIN): $(SIM_MODELS) $(SIM_MACROS) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_BENCH)
	$(call sim_build,handoff-sim,lbist_top_tb)

# Scan shift through every chain
# Arguments: level, binary, result folder, chain file options
define scan_run
	@mkdir -p $(3)
	echo "scan-sim-$(1): chains $(filter-out --%,$(4))"
	if ! cycles=$$($(PYTHON) sim/scan_chains.py stimulus --level $(1) $(4) --stimulus $(3)/stimulus.hex); then
	  echo "$$cycles"
	  echo "SCAN FAIL: $(1): no stimulus"
	  exit 1
	fi
	start=$$SECONDS
	rm -f $(3)/trace.txt
	if ! timeout $(SIM_TIMEOUT) $(2) +stimulus=$(3)/stimulus.hex +trace=$(3)/trace.txt +cycles=$$cycles \
	    +verilator+seed+7 +verilator+rand+reset+2 | tee $(3)/sim.log; then
	  echo "SCAN FAIL: $(1): the simulation stopped or timed out"
	  exit 1
	fi
	echo "scan-sim-$(1): simulated in $$((SECONDS - start)) s"
	$(PYTHON) sim/scan_chains.py check --level $(1) $(4) --trace $(3)/trace.txt | tee $(3)/result.txt
endef

SIM_TILE_SCAN_RUN ?= $(SIM_TILE_SCAN)
SIM_TOP_SCAN_RUN ?= $(SIM_TOP_SCAN)

scan-sim-tile: $(SIM_TILE_SCAN_BIN)
	$(call scan_run,tile,$<,$(SIM_TILE_SCAN_RUN),--tile-chains $(SIM_TILE_CHAINS))

scan-sim-top: $(SIM_TOP_SCAN_BIN)
	$(call scan_run,top,$<,$(SIM_TOP_SCAN_RUN),--tile-chains $(SIM_TILE_CHAINS) --top-chains $(SIM_TOP_CHAINS))

# Hand-off runs of the top testbench
# one_group is the session of exactly one pattern group (96 cycles on phase 3),
# loaded and started over AHB-Lite and compared with the model's golden entry.
# short_group adds two sessions of five groups of 64 to 72 cycles each. unknown
# runs a session of four groups with masked unknown bits twice, the second time
# with one open observation bit of tile 3 flipped in group 1, which must fail
# the compare in tile 3 alone (failing-tile mask 0x08).
handoff-sim: $(SIM_HANDOFF_BIN)
	@failed=""
	for run in $(SIM_HANDOFF_RUNS); do
	  echo "handoff-sim: run $$run on $(SIM_TOP_NETLIST) with tiles from $(SIM_TILE_NETLIST)"
	  start=$$SECONDS
	  timeout $(SIM_TIMEOUT) $< +test=$$run +verilator+seed+7 +verilator+rand+reset+2 > $(SIM_HANDOFF)/$$run.log 2>&1 || true
	  grep -E "^\[|^BENCH" $(SIM_HANDOFF)/$$run.log | tail -n 12
	  if grep -q "^BENCH PASS" $(SIM_HANDOFF)/$$run.log; then
	    echo "handoff-sim: $$run PASS in $$((SECONDS - start)) s"
	  else
	    echo "FAIL: handoff-sim: $$run, see $(SIM_HANDOFF)/$$run.log"
	    failed="$$failed $$run"
	  fi
	done
	if [ -n "$$failed" ]; then
	  echo "HANDOFF FAIL:$$failed"
	  exit 1
	fi
	echo "HANDOFF PASS: $(SIM_HANDOFF_RUNS)"

# Fault runs
# Each check must fail on a damaged copy made by tests/cases/netlist_fault.py.
SIM_FAULT = $(SIM_OUT)/fault

define expect_failure
	if $(MAKE) --no-print-directory $(1) SIM_CELLS=$(SIM_CELLS) $(2) > $(3) 2>&1; then
	  cat $(3)
	  echo "FAIL: $(1) passed a damaged input"
	  exit 1
	fi
	grep -E "FAIL" $(3)
	if ! grep -q -E "$(4)" $(3); then
	  echo "FAIL: $(1) failed, but not with: $(4)"
	  exit 1
	fi
	echo "$(1): failed on the damaged input, as it must"
endef

scan-sim-tile-fault: $(SIM_CELLS) $(SIM_TILE_SCAN_BIN)
	@mkdir -p $(SIM_FAULT)
	$(PYTHON) tests/cases/netlist_fault.py bypass $(SIM_TILE_NETLIST) $(SIM_TILE_CHAINS) 5 100 $(SIM_FAULT)/tile_bypass.v
	$(call expect_failure,scan-sim-tile,SIM_TILE_NETLIST=$(SIM_FAULT)/tile_bypass.v SIM_TILE_SCAN=$(SIM_FAULT)/scan-tile-bypass,$(SIM_FAULT)/scan-tile-bypass.log,FAIL: tile chain 5: expected [0-9]+ cycles)
	$(PYTHON) tests/cases/netlist_fault.py shorten $(SIM_TILE_CHAINS) 3 $(SIM_FAULT)/tile_short_chains.txt
	$(call expect_failure,scan-sim-tile,SIM_TILE_CHAINS=$(SIM_FAULT)/tile_short_chains.txt SIM_TILE_SCAN_RUN=$(SIM_FAULT)/scan-tile-chains,$(SIM_FAULT)/scan-tile-chains.log,FAIL: tile chain 3: expected [0-9]+ cycles)

scan-sim-top-fault: $(SIM_CELLS) $(SIM_TOP_SCAN_BIN)
	@mkdir -p $(SIM_FAULT)
	$(PYTHON) tests/cases/netlist_fault.py shorten $(SIM_TOP_CHAINS) 2 $(SIM_FAULT)/top_short_chains.txt
	$(call expect_failure,scan-sim-top,SIM_TOP_CHAINS=$(SIM_FAULT)/top_short_chains.txt SIM_TOP_SCAN_RUN=$(SIM_FAULT)/scan-top-chains,$(SIM_FAULT)/scan-top-chains.log,FAIL: top chain 2: expected [0-9]+ cycles)

# Bits 0 and 1 differ in the checkerboard, so March C- must see the swap
handoff-sim-fault: $(SIM_CELLS)
	@mkdir -p $(SIM_FAULT)
	$(PYTHON) tests/cases/netlist_fault.py swap $(SIM_TOP_NETLIST) u_map_ram2/u_macro wd_in 0 1 $(SIM_FAULT)/top_swap.v
	$(call expect_failure,handoff-sim,SIM_TOP_NETLIST=$(SIM_FAULT)/top_swap.v SIM_HANDOFF=$(SIM_FAULT)/handoff-swap SIM_HANDOFF_RUNS=march_tap,$(SIM_FAULT)/handoff-swap.log,MISMATCH clean March C-: MBIST_LOG2)
