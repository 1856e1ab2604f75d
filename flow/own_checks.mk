# Project checks of the targets that sign-off does not measure

OWN_DIR := build/own_checks
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads 2

# Databases under check, final by default
CHECK_TILE_DB ?= build/grs_tile/6_final.odb
CHECK_TILE_NETLIST_DB ?= build/grs_tile/2_1_scan.odb
CHECK_TOP_DB ?= build/grs_top/6_final.odb

# Tree whose rtl/files.f the four-state check builds
XCHECK_RTL_ROOT ?= .
XCHECK_BAD_DIR := build/xcheck/bad

.PHONY: own-checks xcheck check-vt-tile check-vt-top check-utilization check-channels
.PHONY: own-checks-bad xcheck-bad check-vt-tile-bad check-vt-top-bad check-utilization-bad check-channels-bad

own-checks: xcheck check-vt-tile check-vt-top check-utilization check-channels

# Run a check with its log in build/own_checks/logs and show its own lines:
# own_run(command,log,prefix)
own_run = @mkdir -p $(OWN_DIR)/logs; \
	$(1) > $(OWN_DIR)/logs/$(2).log 2>&1; status=$$?; \
	grep -E '^$(3): ' $(OWN_DIR)/logs/$(2).log; \
	if [ $$status -ne 0 ] && ! grep -q -E '^$(3): FAIL' $(OWN_DIR)/logs/$(2).log; then \
		tail -n 5 $(OWN_DIR)/logs/$(2).log; echo "$(3): FAIL, stopped with exit code $$status"; fi; \
	exit $$status

# Pass only when a check has failed on a damaged input and named every
# expected fault: own_expect(command,log,expected,target)
define own_expect
	@mkdir -p $(OWN_DIR)/logs
	@if $(1) > $(OWN_DIR)/logs/$(2).log 2>&1; then \
		echo "$(4): the check passed a damaged input, see $(OWN_DIR)/logs/$(2).log"; exit 1; fi
	@grep -v '^#' $(3) | while read -r fault; do \
		grep -q -F -- "$$fault" $(OWN_DIR)/logs/$(2).log || { \
			echo "$(4): no failure names '$$fault', see $(OWN_DIR)/logs/$(2).log"; exit 1; }; \
		echo "$(4): failed as expected on '$$fault'"; done
endef

# Four-state simulation after reset
xcheck:
	@XCHECK_RTL_ROOT=$(XCHECK_RTL_ROOT) scripts/xcheck.sh

# SLVT share of each level
check-vt-tile:
	$(call own_run,env CHECK_DB=$(CHECK_TILE_DB) $(OWN_OPENROAD) scripts/check_vt_share.tcl,vt_tile,vt)

check-vt-top:
	$(call own_run,env CHECK_DB=$(CHECK_TOP_DB) $(OWN_OPENROAD) scripts/check_vt_share.tcl,vt_top,vt)

# Frozen tile outline and its utilization
check-utilization:
	$(call own_run,env CHECK_DB=$(CHECK_TILE_DB) CHECK_NETLIST_DB=$(CHECK_TILE_NETLIST_DB) \
		$(OWN_OPENROAD) scripts/check_utilization.tcl,utilization,utilization)

# Channels between the tiles
check-channels:
	$(call own_run,env CHECK_DB=$(CHECK_TOP_DB) $(OWN_OPENROAD) scripts/check_channels.tcl,channels,channels)

# Every check on a damaged input
own-checks-bad: xcheck-bad check-vt-tile-bad check-vt-top-bad check-utilization-bad check-channels-bad

# The damaged slave keeps s_axi_bvalid unknown after reset. The copy must
# differ from its source in exactly one line, or the damage missed.
xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR)
	@mkdir -p $(XCHECK_BAD_DIR)
	@cp -r $(XCHECK_RTL_ROOT)/rtl $(XCHECK_BAD_DIR)/rtl
	@sed -f tests/cases/xcheck_bad.sed $(XCHECK_RTL_ROOT)/rtl/top/grs_axi_slave.sv > $(XCHECK_BAD_DIR)/rtl/top/grs_axi_slave.sv
	@changed=$$(diff $(XCHECK_RTL_ROOT)/rtl/top/grs_axi_slave.sv $(XCHECK_BAD_DIR)/rtl/top/grs_axi_slave.sv | grep -c '^[<>]'); \
		if [ "$$changed" -ne 1 ]; then echo "xcheck-bad: the damage changed $$changed lines, not 1"; exit 1; fi
	@echo "xcheck-bad: removed the reset of bvalid in $(XCHECK_BAD_DIR)/rtl/top/grs_axi_slave.sv"
	$(call own_expect,env XCHECK_RTL_ROOT=$(XCHECK_BAD_DIR) XCHECK_OUT=$(XCHECK_BAD_DIR)/run scripts/xcheck.sh minimum,xcheck_bad,tests/cases/xcheck_bad.expected,xcheck-bad)

check-vt-tile-bad:
	$(call own_run,env BAD_SOURCE=$(CHECK_TILE_DB) BAD_OUTPUT=$(OWN_DIR)/vt_tile_bad.odb \
		$(OWN_OPENROAD) tests/cases/check_vt_share_bad.tcl,vt_tile_bad_build,bad)
	$(call own_expect,env CHECK_DB=$(OWN_DIR)/vt_tile_bad.odb $(OWN_OPENROAD) scripts/check_vt_share.tcl,vt_tile_bad,tests/cases/check_vt_share_bad.expected,check-vt-tile-bad)

check-vt-top-bad:
	$(call own_run,env BAD_SOURCE=$(CHECK_TOP_DB) BAD_OUTPUT=$(OWN_DIR)/vt_top_bad.odb \
		$(OWN_OPENROAD) tests/cases/check_vt_share_bad.tcl,vt_top_bad_build,bad)
	$(call own_expect,env CHECK_DB=$(OWN_DIR)/vt_top_bad.odb $(OWN_OPENROAD) scripts/check_vt_share.tcl,vt_top_bad,tests/cases/check_vt_share_bad.expected,check-vt-top-bad)

check-utilization-bad:
	$(call own_run,env BAD_SOURCE=$(CHECK_TILE_DB) BAD_OUTPUT=$(OWN_DIR)/utilization_bad.odb \
		$(OWN_OPENROAD) tests/cases/check_utilization_bad.tcl,utilization_bad_build,bad)
	$(call own_expect,env CHECK_DB=$(OWN_DIR)/utilization_bad.odb CHECK_NETLIST_DB=$(CHECK_TILE_NETLIST_DB) \
		$(OWN_OPENROAD) scripts/check_utilization.tcl,utilization_bad,tests/cases/check_utilization_bad.expected,check-utilization-bad)

check-channels-bad:
	$(call own_run,env BAD_SOURCE=$(CHECK_TOP_DB) BAD_OUTPUT=$(OWN_DIR)/channels_bad.odb \
		$(OWN_OPENROAD) tests/cases/check_channels_bad.tcl,channels_bad_build,bad)
	$(call own_expect,env CHECK_DB=$(OWN_DIR)/channels_bad.odb $(OWN_OPENROAD) scripts/check_channels.tcl,channels_bad,tests/cases/check_channels_bad.expected,check-channels-bad)

# Clock insertion from the clk port to the latest tile register at SS: the
# tile pins' arrival on the routed top plus the latest clock path of the
# tile's view, against the limit derived in the specification (Clock tree)
CLOCK_INSERTION_LIMIT_PS := 600
CHECK_TOP_SPEF ?= build/grs_top/6_final.spef
CHECK_TILE_SLOW_LIB ?= build/grs_tile/grs_tile_slow.lib
CLOCK_INSERTION_BAD_LIB := $(OWN_DIR)/grs_tile_slow_bad.lib

check-clock-insertion:
	$(call own_run,env CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_TILE_LIB=$(CHECK_TILE_SLOW_LIB) \
		CHECK_LIBS="$(TOP_PLACE_LIBS)" CHECK_SDC=$(TOP_SDC) CHECK_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
		$(OWN_OPENROAD) scripts/check_clock_insertion.tcl,clock_insertion,clock_insertion)

# The damaged view puts the tile's latest register 100 ps later
check-clock-insertion-bad:
	@mkdir -p $(OWN_DIR)
	python3 tests/cases/check_clock_insertion_bad.py $(CHECK_TILE_SLOW_LIB) $(CLOCK_INSERTION_BAD_LIB)
	$(call own_expect,env CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_TILE_LIB=$(CLOCK_INSERTION_BAD_LIB) \
		CHECK_LIBS="$(TOP_PLACE_LIBS)" CHECK_SDC=$(TOP_SDC) CHECK_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
		$(OWN_OPENROAD) scripts/check_clock_insertion.tcl,clock_insertion_bad,tests/cases/check_clock_insertion_bad.expected,check-clock-insertion-bad)
