# Top back end: clock trees, routing, final database and GDS

TOP_BACK_THREADS := 8
# Last detailed-route iteration, so that a route that stalls ends within
# about two hours at 8 threads
TOP_DROUTE_END_ITER := 12
TOP_TILE_FAST_LIB ?= $(TOP_TILE_DIR)/grs_tile_fast.lib
TOP_SLOW_LIBS := $(TOP_PLACE_LIBS) $(TOP_TILE_LIB)
TOP_FAST_LIBS := $(call asap7_copies,FF,L) $(call asap7_copies,FF,R) $(call asap7_copies,FF,SL) $(TOP_TILE_FAST_LIB)
TOP_TILE_GDS ?= $(TOP_TILE_DIR)/6_final.gds

# Global-route capacity kept back on each layer, as a fraction
TOP_LAYER_ADJUSTMENT := M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2

export TOP_BACK_THREADS TOP_DROUTE_END_ITER TOP_SLOW_LIBS TOP_FAST_LIBS TOP_LAYER_ADJUSTMENT

TOP_BACK_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_BACK_THREADS)
TOP_BACK_COMMON := flow/common/asap7.tcl flow/tile/corners.tcl flow/top/corners.tcl scripts/vt_share.tcl

.PHONY: top-cts top-grt top-route top-eco top-route-fix top-final

# Clock trees, repair at SS and FF, detailed placement
top-cts: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/3_place.stamp FORCE
	@$(STAMP) $@ $< flow/top/cts.tcl $(TOP_BACK_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) \
		"LIBS=$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)"

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.stamp $(TOP_DIR)/3_place.odb
	$(call top_run,$(TOP_BACK_OPENROAD) flow/top/cts.tcl,4_cts)
	@grep -E "^cts " $(TOP_DIR)/logs/4_cts.log

# Global route and repair
top-grt: $(TOP_DIR)/5_1_grt.odb

$(TOP_DIR)/5_1_grt.stamp: $(TOP_DIR)/4_cts.stamp FORCE
	@$(STAMP) $@ $< flow/top/grt.tcl "LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)"

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.stamp $(TOP_DIR)/4_cts.odb
	$(call top_run,$(TOP_BACK_OPENROAD) flow/top/grt.tcl,5_1_grt)
	@grep -E "^(global_route|repaired) " $(TOP_DIR)/logs/5_1_grt.log

# Detailed route and fill
top-route: $(TOP_DIR)/5_route.odb

$(TOP_DIR)/5_route.stamp: $(TOP_DIR)/5_1_grt.stamp FORCE
	@$(STAMP) $@ $< flow/top/droute.tcl "END_ITER=$(TOP_DROUTE_END_ITER)"

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.stamp $(TOP_DIR)/5_1_grt.odb
	$(call top_run,$(TOP_BACK_OPENROAD) flow/top/droute.tcl,5_route)
	@grep -E "^\[INFO DRT-0199\]" $(TOP_DIR)/logs/5_route.log | tail -1

# Timing and slew ECO on the routed top, with its parasitics extracted in a
# session of their own and the tile's final views. TOP_ECO_TILE_DIR names
# the views, where the top was routed on the tile's global-route views.
top-eco: $(TOP_DIR)/5_3_eco.odb

TOP_ECO_TILE_DIR ?= $(TOP_TILE_DIR)
TOP_ECO_SLOW_LIBS := $(TOP_PLACE_LIBS) $(TOP_ECO_TILE_DIR)/grs_tile_slow.lib
TOP_ECO_FAST_LIBS := $(call asap7_copies,FF,L) $(call asap7_copies,FF,R) $(call asap7_copies,FF,SL) \
	$(TOP_ECO_TILE_DIR)/grs_tile_fast.lib

$(TOP_DIR)/5_3_extract.stamp: $(TOP_DIR)/5_route.stamp FORCE
	@$(STAMP) $@ $< flow/common/extract.tcl flow/common/net_names.tcl $(ASAP7)/rcx_patterns.rules

$(TOP_DIR)/5_3_extract.spef: $(TOP_DIR)/5_3_extract.stamp $(TOP_DIR)/5_route.odb
	$(call top_run,env EXTRACT_THREADS=$(TOP_BACK_THREADS) EXTRACT_ODB=$(TOP_DIR)/5_2_droute.odb \
		EXTRACT_SPEF=$@ $(TOP_BACK_OPENROAD) flow/common/extract.tcl,5_3_extract)

$(TOP_DIR)/5_3_eco.stamp: $(TOP_DIR)/5_3_extract.stamp FORCE
	@$(STAMP) $@ $< flow/top/eco.tcl flow/common/net_names.tcl $(TOP_BACK_COMMON) $(TOP_SDC) $(TOP_ECO_TILE_DIR)/grs_tile_slow.lib \
		$(TOP_ECO_TILE_DIR)/grs_tile_fast.lib "LIBS=$(TOP_ECO_SLOW_LIBS) $(TOP_ECO_FAST_LIBS)" \
		"LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)" "END_ITER=$(TOP_DROUTE_END_ITER)"

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_3_eco.stamp $(TOP_DIR)/5_3_extract.spef
	$(call top_run,env TOP_SLOW_LIBS="$(TOP_ECO_SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_ECO_FAST_LIBS)" \
		$(TOP_BACK_OPENROAD) flow/top/eco.tcl,5_3_eco)
	@grep -E "^eco|^\[INFO DRT-0199\]" $(TOP_DIR)/logs/5_3_eco.log | tail -6

# Route again the nets of any marker that the ECO's detailed route left,
# with an obstruction on the marker
top-route-fix: $(TOP_DIR)/5_4_route_fix.odb

$(TOP_DIR)/5_4_route_fix.stamp: $(TOP_DIR)/5_3_eco.stamp FORCE
	@$(STAMP) $@ $< flow/top/route_fix.tcl "END_ITER=$(TOP_DROUTE_END_ITER)"

$(TOP_DIR)/5_4_route_fix.odb: $(TOP_DIR)/5_4_route_fix.stamp $(TOP_DIR)/5_3_eco.odb
	$(call top_run,$(TOP_BACK_OPENROAD) flow/top/route_fix.tcl,5_4_route_fix)
	@grep -E "^route_fix" $(TOP_DIR)/logs/5_4_route_fix.log | tail -4

# Final database, netlist, parasitics and GDS, with the tile's GDS merged
# into each tile instance
top-final: $(TOP_DIR)/6_final.gds

TOP_GDS_FILES := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_4_route_fix.stamp FORCE
	@$(STAMP) $@ $< flow/top/final.tcl

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp $(TOP_DIR)/5_4_route_fix.odb
	$(call top_run,$(TOP_BACK_OPENROAD) flow/top/final.tcl,6_final)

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
