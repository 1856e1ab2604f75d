# Flat timing across the tile and the top

FLOW_HOME ?= /opt/orfs/flow
ifndef ASAP7
include flow/common/asap7.mk
endif

FLAT_OUT ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/grs_top/6_final.v
FLAT_TILE_NETLIST ?= build/grs_tile/6_final.v
FLAT_TOP_SPEF ?= build/grs_top/6_final.spef
FLAT_TILE_SPEF ?= build/grs_tile/6_final.spef
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_CORES := 4
FLAT_SLOW_LIBS := $(call asap7_copies,SS,L) $(call asap7_copies,SS,R) $(call asap7_copies,SS,SL)
FLAT_FAST_LIBS := $(call asap7_copies,FF,L) $(call asap7_copies,FF,R) $(call asap7_copies,FF,SL)

export ASAP7 FLAT_OUT FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF
export FLAT_PARASITICS FLAT_CLOCKS FLAT_CORES FLAT_SLOW_LIBS FLAT_FAST_LIBS

.PHONY: flat-timing flat-timing-placed flat-timing-bad

# Both modes at SS and FF on the final netlists and parasitics. The design
# files are not prerequisites, so that a missing one fails the run and make
# never starts the flow for it.
flat-timing: $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)
	scripts/flat_timing.sh run

# The same on the placed databases, before routing: netlists and placement
# estimates of parasitics from copies, and ideal clocks, since the top has
# no tree yet
FLAT_PLACED := build/flat_timing/placed

flat-timing-placed: $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)
	@mkdir -p $(FLAT_PLACED)
	cp build/grs_tile/3_2_place.odb $(FLAT_PLACED)/grs_tile.odb
	cp build/grs_top/3_place.odb $(FLAT_PLACED)/grs_top.odb
	scripts/flat_timing.sh netlist $(FLAT_PLACED)/grs_tile.odb $(FLAT_PLACED)
	scripts/flat_timing.sh netlist $(FLAT_PLACED)/grs_top.odb $(FLAT_PLACED)
	env FLAT_OUT=$(FLAT_PLACED) FLAT_CLOCKS=ideal \
		FLAT_TOP_NETLIST=$(FLAT_PLACED)/grs_top.v FLAT_TILE_NETLIST=$(FLAT_PLACED)/grs_tile.v \
		FLAT_TOP_SPEF=$(FLAT_PLACED)/grs_top.spef FLAT_TILE_SPEF=$(FLAT_PLACED)/grs_tile.spef \
		scripts/flat_timing.sh run

# Damaged inputs must fail, each for its own reason: a tile SPEF that
# annotates nothing (the top's, read on every tile) together with
# constraints that lack the core clock's output delays, then a missing
# tile netlist, then a SPEF that can't be parsed. One mode and corner is
# enough for each.
FLAT_BAD := build/flat_timing/bad
FLAT_BAD_TOP_NETLIST ?= $(FLAT_PLACED)/grs_top.v
FLAT_BAD_TILE_NETLIST ?= $(FLAT_PLACED)/grs_tile.v
FLAT_BAD_TOP_SPEF ?= $(FLAT_PLACED)/grs_top.spef
FLAT_BAD_RUN = env FLAT_MODES=func FLAT_CORNERS=slow FLAT_CLOCKS=ideal FLAT_PARASITICS=spef \
	FLAT_TOP_NETLIST=$(FLAT_BAD_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_BAD_TOP_SPEF)

flat-timing-bad: $(FLAT_SLOW_LIBS)
	@for file in $(FLAT_BAD_TOP_NETLIST) $(FLAT_BAD_TILE_NETLIST) $(FLAT_BAD_TOP_SPEF); do \
		test -r $$file || { echo "flat-timing-bad: no $$file, run make flat-timing-placed first"; exit 1; }; done
	@mkdir -p $(FLAT_BAD)
	grep -v -F 'set_output_delay {*}$$core' sdc/grs_top_func.sdc > $(FLAT_BAD)/grs_top_func.sdc
	@if $(FLAT_BAD_RUN) FLAT_OUT=$(FLAT_BAD)/spef FLAT_SDC=$(FLAT_BAD)/grs_top_func.sdc \
		FLAT_TILE_NETLIST=$(FLAT_BAD_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_BAD_TOP_SPEF) \
		scripts/flat_timing.sh run; then \
		echo "flat-timing-bad: damaged parasitics and constraints passed"; exit 1; fi
	grep -E "^flat: miss: u_tile0 has [0-9]+ drivers without full parasitics" $(FLAT_BAD)/spef/logs/func_slow.log
	grep -E "^flat: miss: [0-9]+ unconstrained endpoints" $(FLAT_BAD)/spef/logs/func_slow.log
	@if $(FLAT_BAD_RUN) FLAT_OUT=$(FLAT_BAD)/netlist FLAT_TILE_NETLIST=$(FLAT_BAD)/missing/grs_tile.v \
		FLAT_TILE_SPEF=$(FLAT_BAD_TOP_SPEF) scripts/flat_timing.sh run; then \
		echo "flat-timing-bad: a missing tile netlist passed"; exit 1; fi
	grep -F "flat: missing input $(FLAT_BAD)/missing/grs_tile.v" $(FLAT_BAD)/netlist/logs/func_slow.log
	printf '*SPEF "ieee 1481-1999"\n*DESIGN "grs_tile"\n*D_NET broken\n' > $(FLAT_BAD)/broken.spef
	@if $(FLAT_BAD_RUN) FLAT_OUT=$(FLAT_BAD)/crash FLAT_TILE_NETLIST=$(FLAT_BAD_TILE_NETLIST) \
		FLAT_TILE_SPEF=$(FLAT_BAD)/broken.spef scripts/flat_timing.sh run; then \
		echo "flat-timing-bad: a broken SPEF passed"; exit 1; fi
	grep -E "^func +slow +CRASH" $(FLAT_BAD)/crash/summary.txt
	@echo "flat-timing-bad: every damaged input failed"
