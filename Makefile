# Rila-GRS build

SHELL := /bin/bash
.DEFAULT_GOAL := test

# Installed tools, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

include flow/tile.mk
include flow/top.mk
-include flow/tile_back.mk
-include flow/top_back.mk
include flow/own_checks.mk
include flow/scan_sim.mk
include flow/flat_timing.mk
include flow/ir_check.mk
include flow/handoff.mk

SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: test bench units function-top function-tile early own-ci signoff tile-layout signoff-tile top-layout signoff-top

# Testbench alone, in Verilator
bench:
	tb/run_bench.sh

# Unit benches of the tile and top units
units:
	tb/unit/run_sorter.sh
	tb/unit/run_tile_units.sh
	tb/unit/run_top_units.sh

# Function checks of signoff: the testbench at both levels, mutants and
# coverage at the top
function-top:
	signoff run signoff/grs_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_top

function-tile:
	signoff run signoff/grs_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_tile

# Early constraint checks of both levels; CI stops the tile at global
# placement, whose legalized copy tile-ci writes
early:
	$(MAKE) --no-print-directory tile-early TILE_EARLY_DB=$(TILE_DIR)/ci_legal.odb
	$(MAKE) --no-print-directory top-early

# Project checks that CI can run: the four-state simulation, and the scan
# shift through the chains that CI's tile stitches at global placement,
# each with its damaged input
CI_SCAN_NETLIST := $(TILE_DIR)/ci_legal.v

$(CI_SCAN_NETLIST): $(TILE_DIR)/3_1_global_place.odb
	$(call tile_run,env CI_NETLIST_DB=$< CI_NETLIST=$@ $(TILE_OPENROAD) flow/tile/ci_netlist.tcl,ci_netlist)

own-ci: $(CI_SCAN_NETLIST)
	$(MAKE) --no-print-directory xcheck xcheck-bad
	$(MAKE) --no-print-directory scan-sim-tile scan-sim-bad SCAN_SIM_TILE_NETLIST=$(CI_SCAN_NETLIST)

# CI: function checks, the tile through global placement with its checks,
# the early checks of both levels, and the project checks that need no
# routed layout. The function checks run beside the tile's flow, each with
# its own output, and every step must pass for the summary line.
CI_FUNCTION_JOBS := 6
TEST_STEPS := function-top function-tile tile-ci early own-ci

test:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target function-top function-tile tile-ci top-synth \
		SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)
	@$(MAKE) --no-print-directory -j 2 --output-sync=target early own-ci
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

# Sign-off: both levels from the RTL to GDS, the signoff command on each,
# then the project's own checks on the final layouts, with independent
# steps side by side (scripts/signoff_run.sh). The tile's run must be in
# build/signoff/grs_tile, where the top's levels check finds it.
SIGNOFF_TILE_JOBS := 4
SIGNOFF_TOP_JOBS := 12
# make signoff is the run whose figures the records and the README take, so
# it writes them to runs/signoff.csv, to be committed with its record.
# SIGNOFF_RECORD= holds a run to the committed figures instead (2%).
SIGNOFF_RECORD := --record

signoff:
	scripts/signoff_run.sh

tile-layout:
	$(MAKE) --no-print-directory tile-final tile-views

signoff-tile:
	signoff run signoff/grs_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RECORD)

top-layout:
	$(MAKE) --no-print-directory top-final

signoff-top:
	signoff run signoff/grs_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD)
