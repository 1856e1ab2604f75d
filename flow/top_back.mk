# Top back end: clock trees, routing, final database and GDS

# Threads of each stage, which the whole run shares out beside the tile's
# sign-off. The detailed route takes most of them.
TOP_CTS_THREADS := 3
TOP_GRT_THREADS := 3
TOP_RETIME_THREADS := 4
TOP_ROUTE_THREADS := 12
TOP_EXTRACT_THREADS := 12
TOP_ECO_THREADS := 4
TOP_HOLD_ECO_THREADS := 12
TOP_FINAL_THREADS := 4

# Last detailed-route iteration, so that a route that stalls ends within
# about two hours at 8 threads
TOP_DROUTE_END_ITER := 12
TOP_TILE_FAST_LIB ?= $(TOP_TILE_DIR)/grs_tile_fast.lib
TOP_SLOW_LIBS := $(TOP_PLACE_LIBS) $(TOP_TILE_LIB)
TOP_FAST_LIBS := $(call asap7_copies,FF,L) $(call asap7_copies,FF,R) $(call asap7_copies,FF,SL) $(TOP_TILE_FAST_LIB)
TOP_TILE_GDS ?= $(TOP_TILE_DIR)/6_final.gds

# Global-route capacity kept back on each layer, as a fraction
TOP_LAYER_ADJUSTMENT := M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2

export TOP_DROUTE_END_ITER TOP_SLOW_LIBS TOP_FAST_LIBS TOP_LAYER_ADJUSTMENT

# OpenROAD with the thread count of a stage: $(call top_back_openroad,THREADS)
top_back_openroad = env TOP_BACK_THREADS=$(1) openroad -no_init -no_splash -exit -threads $(1)
TOP_BACK_COMMON := flow/common/asap7.tcl flow/tile/corners.tcl flow/top/corners.tcl scripts/vt_share.tcl

.PHONY: top-cts top-grt top-retime top-route top-route-fix top-eco top-hold-eco top-final

# Clock trees, repair at SS and FF, detailed placement
top-cts: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/3_place.stamp FORCE
	@$(STAMP) $@ $< flow/top/cts.tcl $(TOP_BACK_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) \
		"LIBS=$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)"

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.stamp $(TOP_DIR)/3_place.odb
	$(call top_run,$(call top_back_openroad,$(TOP_CTS_THREADS)) flow/top/cts.tcl,4_cts)
	@grep -E "^cts " $(TOP_DIR)/logs/4_cts.log

# Global route and repair on the tile's global-route views
top-grt: $(TOP_DIR)/5_1_grt.odb

$(TOP_DIR)/5_1_grt.stamp: $(TOP_DIR)/4_cts.stamp FORCE
	@$(STAMP) $@ $< flow/top/grt.tcl "LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)"

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.stamp $(TOP_DIR)/4_cts.odb
	$(call top_run,$(call top_back_openroad,$(TOP_GRT_THREADS)) flow/top/grt.tcl,5_1_grt)
	@grep -E "^(global_route|repaired) " $(TOP_DIR)/logs/5_1_grt.log

# Re-timing and repair on the tile's final views, with global-route
# parasitics, and an incremental global route. TOP_ECO_TILE_DIR names the
# final views, where the top was placed on the tile's global-route views.
# The stage stops while those views are missing, so that the top is routed
# in detail once, on the tile's final timing.
top-retime: $(TOP_DIR)/5_2_retime.odb

TOP_ECO_TILE_DIR ?= $(TOP_TILE_DIR)
TOP_ECO_SLOW_LIBS := $(TOP_PLACE_LIBS) $(TOP_ECO_TILE_DIR)/grs_tile_slow.lib
TOP_ECO_FAST_LIBS := $(call asap7_copies,FF,L) $(call asap7_copies,FF,R) $(call asap7_copies,FF,SL) \
	$(TOP_ECO_TILE_DIR)/grs_tile_fast.lib
TOP_ECO_VIEWS := env TOP_SLOW_LIBS="$(TOP_ECO_SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_ECO_FAST_LIBS)"

$(TOP_DIR)/5_2_retime.stamp: $(TOP_DIR)/5_1_grt.stamp FORCE
	@for view in $(TOP_ECO_TILE_DIR)/grs_tile_slow.lib $(TOP_ECO_TILE_DIR)/grs_tile_fast.lib; do \
		test -s $$view || { echo "top-retime: no final tile view $$view"; exit 1; }; done
	@$(STAMP) $@ $< flow/top/retime.tcl $(TOP_BACK_COMMON) $(TOP_SDC) $(TOP_ECO_TILE_DIR)/grs_tile_slow.lib \
		$(TOP_ECO_TILE_DIR)/grs_tile_fast.lib "LIBS=$(TOP_ECO_SLOW_LIBS) $(TOP_ECO_FAST_LIBS)" \
		"LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)"

$(TOP_DIR)/5_2_retime.odb: $(TOP_DIR)/5_2_retime.stamp $(TOP_DIR)/5_1_grt.odb
	$(call top_run,$(TOP_ECO_VIEWS) $(call top_back_openroad,$(TOP_RETIME_THREADS)) flow/top/retime.tcl,5_2_retime)
	@grep -E "^retime" $(TOP_DIR)/logs/5_2_retime.log

# Detailed route, once
top-route: $(TOP_DIR)/5_3_droute.odb

$(TOP_DIR)/5_3_droute.stamp: $(TOP_DIR)/5_2_retime.stamp FORCE
	@$(STAMP) $@ $< flow/top/droute.tcl "END_ITER=$(TOP_DROUTE_END_ITER)"

$(TOP_DIR)/5_3_droute.odb: $(TOP_DIR)/5_3_droute.stamp $(TOP_DIR)/5_2_retime.odb
	$(call top_run,$(call top_back_openroad,$(TOP_ROUTE_THREADS)) flow/top/droute.tcl,5_3_droute)
	@grep -E "^route" $(TOP_DIR)/logs/5_3_droute.log

# Route again the nets of any marker that the detailed route left, with an
# obstruction on the marker. With no marker, the database passes unchanged.
top-route-fix: $(TOP_DIR)/5_3_route_fix.odb

$(TOP_DIR)/5_3_route_fix.stamp: $(TOP_DIR)/5_3_droute.stamp FORCE
	@$(STAMP) $@ $< flow/top/route_fix.tcl "END_ITER=$(TOP_DROUTE_END_ITER)"

$(TOP_DIR)/5_3_route_fix.odb: $(TOP_DIR)/5_3_route_fix.stamp $(TOP_DIR)/5_3_droute.odb
	$(call top_run,$(call top_back_openroad,$(TOP_ROUTE_THREADS)) flow/top/route_fix.tcl,5_3_route_fix)
	@grep -E "^route_fix" $(TOP_DIR)/logs/5_3_route_fix.log | tail -4

# Extraction in a session of its own, then a threshold-voltage ECO on the
# routed top with the tile's final views, and fill. The ECO swaps cells
# within their footprint only, so nothing is routed again.
top-eco: $(TOP_DIR)/5_4_eco.odb

$(TOP_DIR)/5_4_extract.stamp: $(TOP_DIR)/5_3_route_fix.stamp FORCE
	@$(STAMP) $@ $< flow/common/extract.tcl flow/common/net_names.tcl $(ASAP7)/rcx_patterns.rules

$(TOP_DIR)/5_4_extract.spef: $(TOP_DIR)/5_4_extract.stamp $(TOP_DIR)/5_3_route_fix.odb
	$(call top_run,env EXTRACT_THREADS=$(TOP_EXTRACT_THREADS) EXTRACT_ODB=$(TOP_DIR)/5_3_route_fix.odb \
		EXTRACT_SPEF=$@ $(call top_back_openroad,$(TOP_EXTRACT_THREADS)) flow/common/extract.tcl,5_4_extract)

$(TOP_DIR)/5_4_eco.stamp: $(TOP_DIR)/5_4_extract.stamp FORCE
	@$(STAMP) $@ $< flow/top/eco.tcl flow/common/net_names.tcl $(TOP_BACK_COMMON) $(TOP_SDC) $(TOP_ECO_TILE_DIR)/grs_tile_slow.lib \
		$(TOP_ECO_TILE_DIR)/grs_tile_fast.lib "LIBS=$(TOP_ECO_SLOW_LIBS) $(TOP_ECO_FAST_LIBS)"

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_4_eco.stamp $(TOP_DIR)/5_4_extract.spef
	$(call top_run,$(TOP_ECO_VIEWS) $(call top_back_openroad,$(TOP_ECO_THREADS)) flow/top/eco.tcl,5_4_eco)
	@grep -E "^eco" $(TOP_DIR)/logs/5_4_eco.log | tail -8

# Hold ECO on the extraction: delay cells where hold at FF is short,
# legalized around the locked placement, an incremental route, and fill.
# The margin is sign-off's 3 ps plus the 5 to 7 ps by which the tile's fast
# view reads the hold of its inputs later than flat timing does; the tile's
# outputs are derated as flow/top/hold_eco.tcl says.
TOP_HOLD_ECO_MARGIN := 10
TOP_HOLD_ECO_TILE_DERATE := 0.85
export TOP_HOLD_ECO_MARGIN TOP_HOLD_ECO_TILE_DERATE

top-hold-eco: $(TOP_DIR)/5_6_hold.odb

# First pass on the routed, Vt-swapped database and its extraction
$(TOP_DIR)/5_5_hold.stamp: $(TOP_DIR)/5_4_eco.stamp FORCE
	@$(STAMP) $@ $< flow/top/hold_eco.tcl "MARGIN=$(TOP_HOLD_ECO_MARGIN) $(TOP_HOLD_ECO_TILE_DERATE)" \
		"END_ITER=$(TOP_DROUTE_END_ITER)" "LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)"

$(TOP_DIR)/5_5_hold.odb: $(TOP_DIR)/5_5_hold.stamp $(TOP_DIR)/5_4_eco.odb
	$(call top_run,$(TOP_ECO_VIEWS) env HOLD_ECO_STAGE=hold_eco HOLD_ECO_ODB=$(TOP_DIR)/5_4_eco.odb \
		HOLD_ECO_SPEF=$(TOP_DIR)/5_4_extract.spef HOLD_ECO_OUT=$@ \
		$(call top_back_openroad,$(TOP_HOLD_ECO_THREADS)) flow/top/hold_eco.tcl,5_5_hold)
	@grep -E "^hold_eco" $(TOP_DIR)/logs/5_5_hold.log | tail -16

# The first pass's wires, extracted in a session of their own
$(TOP_DIR)/5_5_extract.stamp: $(TOP_DIR)/5_5_hold.stamp FORCE
	@$(STAMP) $@ $< flow/common/extract.tcl flow/common/net_names.tcl $(ASAP7)/rcx_patterns.rules

$(TOP_DIR)/5_5_extract.spef: $(TOP_DIR)/5_5_extract.stamp $(TOP_DIR)/5_5_hold.odb
	$(call top_run,env EXTRACT_THREADS=$(TOP_EXTRACT_THREADS) EXTRACT_ODB=$(TOP_DIR)/5_5_hold.odb \
		EXTRACT_SPEF=$@ $(call top_back_openroad,$(TOP_EXTRACT_THREADS)) flow/common/extract.tcl,5_5_extract)

# Second pass on the first pass's database and its own extraction
$(TOP_DIR)/5_6_hold.stamp: $(TOP_DIR)/5_5_extract.stamp FORCE
	@$(STAMP) $@ $< flow/top/hold_eco.tcl "MARGIN=$(TOP_HOLD_ECO_MARGIN) $(TOP_HOLD_ECO_TILE_DERATE)" \
		"END_ITER=$(TOP_DROUTE_END_ITER)" "LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)"

$(TOP_DIR)/5_6_hold.odb: $(TOP_DIR)/5_6_hold.stamp $(TOP_DIR)/5_5_extract.spef
	$(call top_run,$(TOP_ECO_VIEWS) env HOLD_ECO_STAGE=hold_eco2 HOLD_ECO_ODB=$(TOP_DIR)/5_5_hold.odb \
		HOLD_ECO_SPEF=$(TOP_DIR)/5_5_extract.spef HOLD_ECO_OUT=$@ \
		$(call top_back_openroad,$(TOP_HOLD_ECO_THREADS)) flow/top/hold_eco.tcl,5_6_hold)
	@grep -E "^hold_eco2" $(TOP_DIR)/logs/5_6_hold.log | tail -16

# Register clock pins far from their leaf moved to the nearest leaf of
# their segment, on the second pass's database
$(TOP_DIR)/5_7_clock.stamp: $(TOP_DIR)/5_6_hold.stamp FORCE
	@$(STAMP) $@ $< flow/top/clock_fix.tcl $(TOP_ECO_TILE_DIR)/grs_tile_slow.lib "END_ITER=$(TOP_DROUTE_END_ITER)" "LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)"

$(TOP_DIR)/5_7_clock.odb: $(TOP_DIR)/5_7_clock.stamp $(TOP_DIR)/5_6_hold.odb
	$(call top_run,$(TOP_ECO_VIEWS) $(call top_back_openroad,$(TOP_HOLD_ECO_THREADS)) flow/top/clock_fix.tcl,5_7_clock)
	@grep -E "^clock_fix" $(TOP_DIR)/logs/5_7_clock.log

# Final database, netlist, parasitics and GDS, with the tile's GDS merged
# into each tile instance
top-final: $(TOP_DIR)/6_final.gds

TOP_GDS_FILES := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_7_clock.stamp FORCE
	@$(STAMP) $@ $< flow/top/final.tcl

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp $(TOP_DIR)/5_7_clock.odb
	$(call top_run,$(call top_back_openroad,$(TOP_FINAL_THREADS)) flow/top/final.tcl,6_final)

$(TOP_DIR)/6_final_gds.stamp: $(TOP_DIR)/6_final.stamp FORCE
	@$(STAMP) $@ $< $(TOP_TILE_GDS) $(TOP_TILE_LEF)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final_gds.stamp $(TOP_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TOP_DIR)/klayout.lyt --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_TILE_LEF) \
		--reference-dir $(TOP_DIR)
	sed -i -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' \
		-e 's|<produce-regions>true|<produce-regions>false|' $(TOP_DIR)/klayout.lyt
	$(call top_run,klayout -zz -rd design_name=grs_top -rd in_def=$(TOP_DIR)/6_final.def \
		-rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(TOP_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py,6_final_gds)
	@grep -E "ERROR|All LEF cells" $(TOP_DIR)/logs/6_final_gds.log
