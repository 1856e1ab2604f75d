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
FLAT_VIEW_SLOW_LIB ?= build/grs_tile/grs_tile_slow.lib
FLAT_VIEW_FAST_LIB ?= build/grs_tile/grs_tile_fast.lib
FLAT_TABLE_MODES ?= func
FLAT_CORES := 4
FLAT_SLOW_LIBS := $(call asap7_copies,SS,L) $(call asap7_copies,SS,R) $(call asap7_copies,SS,SL)
FLAT_FAST_LIBS := $(call asap7_copies,FF,L) $(call asap7_copies,FF,R) $(call asap7_copies,FF,SL)

export ASAP7 FLAT_OUT FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF
export FLAT_PARASITICS FLAT_CLOCKS FLAT_CORES FLAT_SLOW_LIBS FLAT_FAST_LIBS
export FLAT_VIEW_SLOW_LIB FLAT_VIEW_FAST_LIB FLAT_TABLE_MODES

.PHONY: flat-timing flat-timing-table flat-timing-placed flat-timing-bad flat-timing-table-bad

# Both modes at SS and FF on the final netlists and parasitics. The design
# files are not prerequisites, so that a missing one fails the run and make
# never starts the flow for it.
flat-timing: $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)
	scripts/flat_timing.sh run

# The table against the tile's views alone, from the logs of a finished
# flat-timing run in FLAT_OUT
flat-timing-table: $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)
	scripts/flat_timing.sh table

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
	env FLAT_OUT=$(FLAT_PLACED) FLAT_CLOCKS=ideal FLAT_TABLE_MODES= \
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
FLAT_BAD_RUN = env FLAT_MODES=func FLAT_CORNERS=slow FLAT_CLOCKS=ideal FLAT_PARASITICS=spef FLAT_TABLE_MODES= \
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

# A tile view whose scan inputs carry no checks must fail the table: the
# view side then has no path for the scan group. The flat side is taken
# from the logs of a finished flat-timing run in FLAT_OUT.
FLAT_TABLE_BAD := $(FLAT_OUT)/table_bad

flat-timing-table-bad: $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)
	@for mode in $(FLAT_TABLE_MODES); do for corner in slow fast; do \
		test -r $(FLAT_OUT)/logs/$${mode}_$$corner.log || \
		{ echo "flat-timing-table-bad: no $(FLAT_OUT)/logs/$${mode}_$$corner.log, run make flat-timing first"; exit 1; }; done; done
	@mkdir -p $(FLAT_TABLE_BAD)/logs
	cp $(foreach mode,$(FLAT_TABLE_MODES),$(FLAT_OUT)/logs/$(mode)_slow.log $(FLAT_OUT)/logs/$(mode)_fast.log) $(FLAT_TABLE_BAD)/logs/
	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		open(sys.argv[2], "w").write(re.sub(r"(pin\(\"scan_in\[\d+\]\"\) \{\s*direction : input;\s*capacitance : [0-9.]+;).*?\n    \}", r"\1\n    }", text, flags=re.S))' \
		$(FLAT_VIEW_SLOW_LIB) $(FLAT_TABLE_BAD)/grs_tile_slow.lib
	@if grep -A4 'pin("scan_in\[' $(FLAT_TABLE_BAD)/grs_tile_slow.lib | grep -q setup_rising; then \
		echo "flat-timing-table-bad: the damaged view still has checks on scan_in"; exit 1; fi
	@if env FLAT_OUT=$(FLAT_TABLE_BAD) FLAT_VIEW_SLOW_LIB=$(FLAT_TABLE_BAD)/grs_tile_slow.lib \
		scripts/flat_timing.sh table; then \
		echo "flat-timing-table-bad: a view without scan checks passed the table"; exit 1; fi
	grep -E "^table: view func slow scan in (setup|hold): no path" $(FLAT_TABLE_BAD)/table_func.txt
	@echo "flat-timing-table-bad: the damaged view failed the table"
