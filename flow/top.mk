# Top flow

ifndef ASAP7
include flow/common/asap7.mk
endif

TOP_DIR := build/grs_top
TOP_FILES ?= rtl/files.f
TOP_SDC := sdc/grs_top_func.sdc
TOP_THREADS := 3
TOP_PICTURE := build/grs_top_place.png

# Tile views: the top is placed and routed globally on the views from the
# tile's global route, and re-timed and routed in detail on its final views
TOP_TILE_DIR ?= $(TILE_DIR)/grt_views
TOP_ECO_TILE_DIR ?= $(TILE_DIR)
TOP_TILE_GDS ?= $(TILE_DIR)/6_final.gds
TOP_TILE_LEF ?= $(TOP_TILE_DIR)/grs_tile.lef
TOP_TILE_LIB ?= $(TOP_TILE_DIR)/grs_tile_slow.lib

export FLOW_HOME TOP_DIR TOP_FILES TOP_SDC TOP_THREADS TOP_PICTURE
export TOP_TILE_LEF TOP_TILE_LIB
export ASAP7 ASAP7_TECH_LEF ASAP7_CELL_LEFS

# Run a stage: log to build/grs_top/logs and time it
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
top_run = @mkdir -p $(TOP_DIR)/logs; start=$$(date +%s); \
	$(1) > $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log $(TOP_DIR)/logs/$(2).log"

.PHONY: top-synth top-floorplan top-pins top-pdn top-place top-picture top-bumps top-early top-ci top-clean

# Synthesis
TOP_SYNTH_LIBS := $(call asap7_copies,SS,L) $(call asap7_copies,SS,R)
TOP_DFF_LIB := $(ASAP7_COPY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*
export TOP_SYNTH_LIBS TOP_DFF_LIB TOP_DONT_USE

# Timing views for placement: SS in every Vt, and the tile
TOP_PLACE_LIBS := $(call asap7_copies,SS,L) $(call asap7_copies,SS,R) $(call asap7_copies,SS,SL)
export TOP_PLACE_LIBS

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pins: $(TOP_DIR)/2_2_pins.odb
top-pdn: $(TOP_DIR)/2_3_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_PICTURE)

$(TOP_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ @$(TOP_FILES) flow/top/synth.tcl $(TOP_SDC) \
		"LIBS=$(TOP_SYNTH_LIBS)" "DONT_USE=$(TOP_DONT_USE)"

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp $(TOP_SYNTH_LIBS)
	$(call top_run,env TMPDIR=/tmp yosys -c flow/top/synth.tcl,1_synth)
	@grep -E "cells$$|Chip area" $(TOP_DIR)/reports/synth_stat.txt | tail -2

# Floorplan: tiles in one row, then ports over the tile pins, then the grid
$(TOP_DIR)/2_1_floorplan.stamp: $(TOP_DIR)/1_synth.stamp FORCE
	@$(STAMP) $@ $< flow/top/floorplan.tcl $(TOP_TILE_LEF)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.stamp $(TOP_DIR)/1_synth.v
	$(call top_run,$(TOP_OPENROAD) flow/top/floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/2_2_pins.stamp: $(TOP_DIR)/2_1_floorplan.stamp FORCE
	@$(STAMP) $@ $< flow/top/pins.tcl

$(TOP_DIR)/2_2_pins.odb: $(TOP_DIR)/2_2_pins.stamp $(TOP_DIR)/2_1_floorplan.odb
	$(call top_run,$(TOP_OPENROAD) flow/top/pins.tcl,2_2_pins)

$(TOP_DIR)/2_3_pdn.stamp: $(TOP_DIR)/2_2_pins.stamp FORCE
	@$(STAMP) $@ $< flow/top/pdn.tcl

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_3_pdn.stamp $(TOP_DIR)/2_2_pins.odb
	$(call top_run,$(TOP_OPENROAD) flow/top/pdn.tcl,2_3_pdn)

# Placement of the top's own cells around the fixed tiles
$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_3_pdn.stamp FORCE
	@$(STAMP) $@ $< flow/top/place.tcl flow/top/channels.tcl $(TOP_SDC) $(TOP_TILE_LIB) "LIBS=$(TOP_PLACE_LIBS)"

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp $(TOP_DIR)/2_3_pdn.odb
	$(call top_run,$(TOP_OPENROAD) flow/top/place.tcl,3_place)
	@grep -E "^(placement|timing):" $(TOP_DIR)/logs/3_place.log

# Picture: boxes from the database, drawn by KLayout
$(TOP_PICTURE): $(TOP_DIR)/3_place.odb flow/top/picture.tcl flow/top/picture.py
	$(call top_run,$(TOP_OPENROAD) flow/top/picture.tcl,picture_boxes)
	$(call top_run,$(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/reports/place_boxes.txt $@,picture)

# Bump feed points in signoff/grs_top.toml, from the grid's M9 straps
top-bumps: $(TOP_DIR)/2_3_pdn.odb scripts/top_bump_sources.tcl
	$(call top_run,$(TOP_OPENROAD) scripts/top_bump_sources.tcl,bumps)
	@grep "^bumps:" $(TOP_DIR)/logs/bumps.log

# Early sign-off on the synthesized netlist: constraints against the limits
# in both modes. Its best verdict is SIGNOFF PARTIAL.
TOP_SIGNOFF ?= signoff/grs_top.toml
TOP_EARLY_OUT := build/signoff_early_top
top-early: $(TOP_DIR)/1_synth.v
	signoff run $(TOP_SIGNOFF) -j $(TOP_THREADS) --early $(TOP_DIR)/1_synth.v --out $(TOP_EARLY_OUT)

top-ci: top-early

top-clean:
	rm -rf $(TOP_DIR) $(TOP_PICTURE)
