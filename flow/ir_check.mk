# Static drop per tile instance

IR_DIR := build/ir_check
IR_FIGURES := $(IR_DIR)/figures
HANDOFF_DIR ?= build/handoff
IR_REPORT = $(HANDOFF_DIR)/ir_tiles.rpt
IR_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
IR_CORES := 4
IR_TOP_JOBS := 2
IR_TOP_THREADS := 2

# Databases under check: the final layouts (the placed ones, 3_place.odb
# and 3_2_place.odb, serve for an early estimate)
IR_TOP_DB ?= $(TOP_DIR)/6_final.odb
IR_TILE_DB ?= $(TILE_DIR)/6_final.odb

# The kit's typical corner runs at 0.70 V. The limit is 3% of the supply at
# 1.25 times the workload's power.
IR_LIBS := $(call asap7_copies,TT,L) $(call asap7_copies,TT,R) $(call asap7_copies,TT,SL)
IR_SUPPLY := 0.70
IR_SCALE := 1.25
IR_LIMIT_PCT := 3.0

IR_OPENROAD = openroad -no_init -no_splash -exit
IR_ENV = env ASAP7=$(ASAP7) IR_LIBS="$(IR_LIBS)" IR_SUPPLY=$(IR_SUPPLY) IR_ACTIVITY_DIR=$(IR_DIR)/activity

.PHONY: ir-tiles ir-tiles-bad

# Testbench with a trace of the design, built and run apart from the bench
IR_TRACE := $(IR_DIR)/trace
IR_TRACE_SOURCES := $(wildcard tb/cells/*.sv) $(shell grep -v -E '^[[:space:]]*$$' rtl/files.f) \
	tb/grs_model_pkg.sv tb/grs_tb.sv scripts/ir_trace.sv
IR_PERIOD_NS := 0.94118

$(IR_TRACE)/obj/ir_trace: $(IR_TRACE_SOURCES) rtl/files.f
	@mkdir -p $(IR_TRACE)
	@echo "ir-trace: building the traced testbench in $(IR_TRACE)"
	@verilator --binary --timing --trace --trace-max-width 4096 --trace-max-array 4096 -j $(IR_CORES) \
		--top-module ir_trace --Mdir $(IR_TRACE)/obj -o ir_trace \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		$(IR_TRACE_SOURCES) > $(IR_TRACE)/build.log 2>&1 || \
		{ tail -n 20 $(IR_TRACE)/build.log; echo "ir-trace: FAIL, build log $(IR_TRACE)/build.log"; exit 1; }

$(IR_TRACE)/ir_workload.vcd: $(IR_TRACE)/obj/ir_trace
	@echo "ir-trace: running the workload test"
	@cd $(IR_TRACE) && ./obj/ir_trace +test=workload +period_ns=$(IR_PERIOD_NS) > workload.log 2>&1 || \
		{ tail -n 5 workload.log; echo "ir-trace: FAIL, log $(IR_TRACE)/workload.log"; exit 1; }
	@grep -E '^FIGURE workload_|^BENCH' $(IR_TRACE)/workload.log

# Activity per bit in the workload window, one file per tile and one for the top
$(IR_DIR)/activity/top.act: $(IR_TRACE)/ir_workload.vcd scripts/ir_activity.py
	@$(PYTHON_EXE) scripts/ir_activity.py $< $(IR_TRACE)/workload.log $(@D)

# Shell command that runs a step per word, at most JOBS at a time, each with
# its own log: ir_each(words,jobs,command with {},log folder,step)
ir_each = mkdir -p $(4); printf '%s\n' $(1) | xargs -P $(2) -I{} sh -c \
	'$(3) > $(4)/$(5)_{}.log 2>&1; status=$$?; grep -E "^ir-" $(4)/$(5)_{}.log; \
	if [ $$status -ne 0 ]; then tail -n 3 $(4)/$(5)_{}.log; \
	echo "ir-$(5) {}: FAIL, stopped with exit code $$status"; exit 1; fi'

# Tile's own drop, each instance with its own activity
IR_TILE_RUNS = mkdir -p $(IR_FIGURES); cp $(IR_TILE_DB) $(IR_DIR)/grs_tile.odb; rm -f $(IR_FIGURES)/tile_*; \
	$(call ir_each,$(IR_TILES),$(IR_CORES),$(IR_ENV) IR_INSTANCE={} IR_TILE_DB=$(IR_DIR)/grs_tile.odb \
		IR_TILE_SDC=$(TILE_SDC) IR_ACTIVITY=$(IR_DIR)/activity/{}.act IR_FIGURES=$(IR_FIGURES) \
		$(IR_OPENROAD) -threads 1 scripts/ir_tile_drop.tcl,$(IR_DIR)/logs,tile)

# Top's drop at the tile pins, both rails at once: ir_top_runs(database,figures,logs)
ir_top_runs = rm -f $(2)/top_* $(2)/bumps_*; \
	$(call ir_each,VDD VSS,$(IR_TOP_JOBS),$(IR_ENV) IR_NET={} IR_TOP_DB=$(1) IR_TOP_SDC=$(TOP_SDC) IR_FIGURES=$(2) \
		$(IR_OPENROAD) -threads $(IR_TOP_THREADS) scripts/ir_top_drop.tcl,$(3),top)

# Table of both drops: ir_table(top database,figures,report)
ir_table = mkdir -p $(dir $(3)); $(IR_ENV) IR_TOP_DB=$(1) IR_TILE_DB=$(IR_TILE_DB) IR_SCALE=$(IR_SCALE) \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_FIGURES=$(2) IR_REPORT=$(3) IR_BENCH_LOG=$(IR_TRACE)/workload.log \
	tclsh scripts/ir_tiles.tcl

# Copy the databases, solve every tile instance and then the top with their
# power, and add the drops
ir-tiles: $(IR_DIR)/activity/top.act $(IR_LIBS)
	@$(IR_TILE_RUNS)
	@cp $(IR_TOP_DB) $(IR_DIR)/grs_top.odb; $(call ir_top_runs,$(IR_DIR)/grs_top.odb,$(IR_FIGURES),$(IR_DIR)/logs)
	@$(call ir_table,$(IR_TOP_DB),$(IR_FIGURES),$(IR_REPORT))

# The check on a top whose M8 straps are removed must fail and name every
# expected fault. It takes the tile figures that ir-tiles left.
IR_BAD := $(IR_DIR)/bad
IR_TILE_FIGURES := $(IR_TILES:%=$(IR_FIGURES)/tile_%.txt)

ir-tiles-bad:
	@for figures in $(IR_TILE_FIGURES); do test -s $$figures || \
		{ echo "ir-tiles-bad: no $$figures, run make ir-tiles first"; exit 1; }; done
	@mkdir -p $(IR_BAD)/figures
	@cp $(IR_TOP_DB) $(IR_BAD)/grs_top_source.odb
	@env BAD_SOURCE=$(IR_BAD)/grs_top_source.odb BAD_OUTPUT=$(IR_BAD)/grs_top.odb \
		$(IR_OPENROAD) -threads 1 tests/cases/ir_tiles_bad.tcl > $(IR_BAD)/damage.log 2>&1 || \
		{ tail -n 5 $(IR_BAD)/damage.log; echo "ir-tiles-bad: FAIL, the damage did not run"; exit 1; }
	@grep '^bad: ' $(IR_BAD)/damage.log
	@cp $(IR_TILE_FIGURES) $(IR_BAD)/figures/
	@if { $(call ir_top_runs,$(IR_BAD)/grs_top.odb,$(IR_BAD)/figures,$(IR_BAD)/logs); \
		$(call ir_table,$(IR_BAD)/grs_top.odb,$(IR_BAD)/figures,$(IR_BAD)/ir_tiles.rpt); } > $(IR_BAD)/check.log 2>&1; then \
		echo "ir-tiles-bad: the check passed a damaged top, see $(IR_BAD)/check.log"; exit 1; fi
	@grep -v '^#' tests/cases/ir_tiles_bad.expected | while read -r fault; do \
		grep -q -F -- "$$fault" $(IR_BAD)/check.log || { \
			echo "ir-tiles-bad: no failure names '$$fault', see $(IR_BAD)/check.log"; exit 1; }; \
		echo "ir-tiles-bad: failed as expected on '$$fault'"; done
	@echo "ir-tiles-bad: the check failed the damaged top"
