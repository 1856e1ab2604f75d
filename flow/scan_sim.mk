# Scan shift simulation of the final netlists

SCAN_SIM_DIR := build/scan_sim
SCAN_SIM_TILE_NETLIST ?= build/grs_tile/6_final.v
SCAN_SIM_TOP_NETLIST ?= build/grs_top/6_final.v
SCAN_SIM_OPENROAD = openroad -no_init -no_splash -exit -threads 1

.PHONY: scan-sim-tile scan-sim-top scan-sim-bad scan-sim-top-bad

# Run the simulation with its log in build/scan_sim: scan_sim_run(level,netlists)
scan_sim_run = @mkdir -p $(SCAN_SIM_DIR); \
	SCAN_SIM_OUT=$(SCAN_SIM_DIR)/$(1) scripts/scan_shift.sh $(1) $(2) 2>&1 | tee $(SCAN_SIM_DIR)/$(1).log; \
	exit $${PIPESTATUS[0]}

scan-sim-tile:
	$(call scan_sim_run,tile,$(SCAN_SIM_TILE_NETLIST))

scan-sim-top:
	$(call scan_sim_run,top,$(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_TILE_NETLIST))

# Damage a copy of the tile netlist, and pass only when the simulation
# fails on it and names every expected fault
scan-sim-bad:
	@mkdir -p $(SCAN_SIM_DIR)/bad
	@test -s $(SCAN_SIM_TILE_NETLIST) || { echo "scan-sim-bad: no netlist $(SCAN_SIM_TILE_NETLIST)"; exit 1; }
	env BAD_SOURCE=$(SCAN_SIM_TILE_NETLIST) BAD_OUTPUT=$(SCAN_SIM_DIR)/bad/grs_tile_bad.v \
		$(SCAN_SIM_OPENROAD) tests/cases/scan_shift_bad.tcl > $(SCAN_SIM_DIR)/bad/damage.log 2>&1 || \
		{ tail -n 5 $(SCAN_SIM_DIR)/bad/damage.log; exit 1; }
	@grep '^bad: ' $(SCAN_SIM_DIR)/bad/damage.log
	@if SCAN_SIM_OUT=$(SCAN_SIM_DIR)/bad/run scripts/scan_shift.sh tile $(SCAN_SIM_DIR)/bad/grs_tile_bad.v \
		> $(SCAN_SIM_DIR)/bad.log 2>&1; then \
		echo "scan-sim-bad: the simulation passed a damaged netlist, see $(SCAN_SIM_DIR)/bad.log"; exit 1; fi
	@grep -v '^#' tests/cases/scan_shift_bad.expected | while read -r fault; do \
		grep -q -F -- "$$fault" $(SCAN_SIM_DIR)/bad.log || { \
			echo "scan-sim-bad: no failure names '$$fault', see $(SCAN_SIM_DIR)/bad.log"; exit 1; }; \
		echo "scan-sim-bad: failed as expected on '$$fault'"; done
	@echo "scan-sim-bad: the simulation failed the damaged netlist"

# Damage a copy of the top netlist, whose chain 0 then runs through tile 3
# before tile 2, and pass only when the order rule fails it
SCAN_SIM_TILE_LEF ?= build/grs_tile/grs_tile.lef
scan-sim-top-bad:
	@mkdir -p $(SCAN_SIM_DIR)/top_bad
	@test -s $(SCAN_SIM_TOP_NETLIST) || { echo "scan-sim-top-bad: no netlist $(SCAN_SIM_TOP_NETLIST)"; exit 1; }
	env BAD_SOURCE=$(SCAN_SIM_TOP_NETLIST) BAD_TILE_LEF=$(SCAN_SIM_TILE_LEF) \
		BAD_OUTPUT=$(SCAN_SIM_DIR)/top_bad/grs_top_bad.v \
		$(SCAN_SIM_OPENROAD) tests/cases/scan_shift_top_bad.tcl > $(SCAN_SIM_DIR)/top_bad/damage.log 2>&1 || \
		{ tail -n 5 $(SCAN_SIM_DIR)/top_bad/damage.log; exit 1; }
	@grep '^bad: ' $(SCAN_SIM_DIR)/top_bad/damage.log
	@if SCAN_SIM_OUT=$(SCAN_SIM_DIR)/top_bad/run scripts/scan_shift.sh top $(SCAN_SIM_DIR)/top_bad/grs_top_bad.v \
		$(SCAN_SIM_TILE_NETLIST) > $(SCAN_SIM_DIR)/top_bad.log 2>&1; then \
		echo "scan-sim-top-bad: the simulation passed a damaged netlist, see $(SCAN_SIM_DIR)/top_bad.log"; exit 1; fi
	@grep -v '^#' tests/cases/scan_shift_top_bad.expected | while read -r fault; do \
		grep -q -F -- "$$fault" $(SCAN_SIM_DIR)/top_bad.log || { \
			echo "scan-sim-top-bad: no failure names '$$fault', see $(SCAN_SIM_DIR)/top_bad.log"; exit 1; }; \
		echo "scan-sim-top-bad: failed as expected on '$$fault'"; done
	@echo "scan-sim-top-bad: the simulation failed the damaged netlist"
