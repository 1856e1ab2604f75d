# Tile back end: clock tree, routing, final views

# Threads of every back-end stage. The router's and the repairs' results
# depend on the thread count, so the recorded figures hold at this count only.
TILE_BACK_THREADS := 12
# Last detailed-route iteration (the router's own default is 64)
TILE_DROUTE_END_ITER := 64
TILE_SLOW_LIBS := $(PLACE_LIBS)
TILE_FAST_LIBS := $(call asap7_copies,FF,L) $(call asap7_copies,FF,R) $(call asap7_copies,FF,SL)
TILE_TYPICAL_LIBS := $(call asap7_copies,TT,L) $(call asap7_copies,TT,R) $(call asap7_copies,TT,SL)
TILE_VIEW_SDC := $(TILE_DIR)/grs_tile_views.sdc

# Global-route capacity kept back on each layer, as a fraction
TILE_LAYER_ADJUSTMENT := M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2

export TILE_BACK_THREADS TILE_DROUTE_END_ITER TILE_SLOW_LIBS TILE_FAST_LIBS TILE_TYPICAL_LIBS TILE_VIEW_SDC TILE_LAYER_ADJUSTMENT

TILE_BACK_OPENROAD = openroad -no_init -no_splash -exit -threads $(TILE_BACK_THREADS)
TILE_BACK_COMMON := flow/common/asap7.tcl flow/tile/corners.tcl scripts/vt_share.tcl

.PHONY: tile-grt-views tile-cts tile-grt tile-route tile-final tile-views

# Clock tree, repair at SS and FF, detailed placement
tile-cts: $(TILE_DIR)/4_cts.odb

$(TILE_DIR)/4_cts.stamp: $(TILE_DIR)/3_2_place.stamp FORCE
	@$(STAMP) $@ $< flow/tile/cts.tcl $(TILE_BACK_COMMON) $(TILE_SDC) $(call asap7_libs,FF,L) \
		$(call asap7_libs,FF,R) $(call asap7_libs,FF,SL)

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/4_cts.stamp $(TILE_DIR)/3_2_place.odb $(TILE_SLOW_LIBS) $(TILE_FAST_LIBS)
	$(call tile_run,$(TILE_BACK_OPENROAD) flow/tile/cts.tcl,4_cts)
	@grep -E "^cts " $(TILE_DIR)/logs/4_cts.log

# Global route and repair
tile-grt: $(TILE_DIR)/5_1_grt.odb

$(TILE_DIR)/5_1_grt.stamp: $(TILE_DIR)/4_cts.stamp FORCE
	@$(STAMP) $@ $< flow/tile/grt.tcl "LAYER_ADJUSTMENT=$(TILE_LAYER_ADJUSTMENT)"

$(TILE_DIR)/5_1_grt.odb: $(TILE_DIR)/5_1_grt.stamp $(TILE_DIR)/4_cts.odb
	$(call tile_run,$(TILE_BACK_OPENROAD) flow/tile/grt.tcl,5_1_grt)
	@grep -E "^(global_route|repaired) " $(TILE_DIR)/logs/5_1_grt.log

# Detailed route and fill
tile-route: $(TILE_DIR)/5_route.odb

$(TILE_DIR)/5_2_droute.stamp: $(TILE_DIR)/5_1_grt.stamp FORCE
	@$(STAMP) $@ $< flow/tile/droute.tcl "END_ITER=$(TILE_DROUTE_END_ITER)"

$(TILE_DIR)/5_2_droute.odb: $(TILE_DIR)/5_2_droute.stamp $(TILE_DIR)/5_1_grt.odb
	$(call tile_run,$(TILE_BACK_OPENROAD) flow/tile/droute.tcl,5_2_droute)
	@grep -E "^\[INFO DRT-0199\]" $(TILE_DIR)/logs/5_2_droute.log | tail -1

# Slew ECO by threshold-voltage swap on the routed tile, with parasitics
# extracted in a session of their own
$(TILE_DIR)/5_3_extract.stamp: $(TILE_DIR)/5_2_droute.stamp FORCE
	@$(STAMP) $@ $< flow/common/extract.tcl flow/common/net_names.tcl $(ASAP7)/rcx_patterns.rules

$(TILE_DIR)/5_3_extract.spef: $(TILE_DIR)/5_3_extract.stamp $(TILE_DIR)/5_2_droute.odb
	$(call tile_run,env EXTRACT_THREADS=$(TILE_BACK_THREADS) EXTRACT_ODB=$(TILE_DIR)/5_2_droute.odb \
		EXTRACT_SPEF=$@ $(TILE_BACK_OPENROAD) flow/common/extract.tcl,5_3_extract)

$(TILE_DIR)/5_3_eco.stamp: $(TILE_DIR)/5_3_extract.stamp FORCE
	@$(STAMP) $@ $< flow/tile/eco.tcl flow/common/net_names.tcl $(TILE_BACK_COMMON) $(TILE_SDC)

$(TILE_DIR)/5_3_eco.odb: $(TILE_DIR)/5_3_eco.stamp $(TILE_DIR)/5_3_extract.spef
	$(call tile_run,$(TILE_BACK_OPENROAD) flow/tile/eco.tcl,5_3_eco)
	@grep -E "^eco: " $(TILE_DIR)/logs/5_3_eco.log

$(TILE_DIR)/5_route.stamp: $(TILE_DIR)/5_3_eco.stamp FORCE
	@$(STAMP) $@ $< flow/tile/fill.tcl

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/5_route.stamp $(TILE_DIR)/5_3_eco.odb
	$(call tile_run,$(TILE_BACK_OPENROAD) flow/tile/fill.tcl,5_route)
	@grep -E "^fill: " $(TILE_DIR)/logs/5_route.log

# Final database, DEF, netlist, abstract, parasitics and GDS. KLayout
# streams the DEF with the platform's layer map and merges the kit's cells
# as instances. The technology file's LEF paths count from the DEF's
# folder, and it leaves out placement blockages and regions, which would
# land on layers of their own.
tile-final: $(TILE_DIR)/6_final.gds

TILE_GDS_FILES := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/6_final.stamp: $(TILE_DIR)/5_route.stamp FORCE
	@$(STAMP) $@ $< flow/tile/final.tcl $(ASAP7)/rcx_patterns.rules $(ASAP7)/KLayout/asap7.lyt \
		$(TILE_GDS_FILES) $(FLOW_HOME)/util/def2stream.py

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_final.stamp $(TILE_DIR)/5_route.odb
	$(call tile_run,$(TILE_BACK_OPENROAD) flow/tile/final.tcl,6_final)

# The final stage writes these beside the database
$(TILE_DIR)/grs_tile.lef $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef $(TILE_DIR)/6_final.def: $(TILE_DIR)/6_final.odb ;

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TILE_DIR)/klayout.lyt --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) \
		--reference-dir $(TILE_DIR)
	sed -i -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' \
		-e 's|<produce-regions>true|<produce-regions>false|' $(TILE_DIR)/klayout.lyt
	$(call tile_run,klayout -zz -rd design_name=$(TILE_TOP) -rd in_def=$(TILE_DIR)/6_final.def \
		-rd in_files="$(TILE_GDS_FILES)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(TILE_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py,6_final_gds)
	@grep -E "ERROR|All LEF cells" $(TILE_DIR)/logs/6_final_gds.log

# Liberty models, one openroad session a corner. The views script drops
# the SDC's driving cell and measures the input checks itself at the ends
# of the slew range.
tile-views: $(foreach corner,slow typical fast,$(TILE_DIR)/grs_tile_$(corner).lib)

$(TILE_VIEW_SDC): $(TILE_SDC)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@
	@grep -q "^set_driving_cell .* \[all_inputs -no_clocks\]$$" $@ || \
		{ echo "tile-views: no set_driving_cell on [all_inputs] in $<"; rm -f $@; exit 1; }

$(TILE_DIR)/grs_tile_%.lib: $(TILE_DIR)/6_final.odb $(TILE_VIEW_SDC) flow/tile/views.tcl flow/tile/view_checks.tcl $(TILE_BACK_COMMON) \
		$(TILE_SLOW_LIBS) $(TILE_FAST_LIBS) $(TILE_TYPICAL_LIBS)
	$(call tile_run,env TILE_VIEW_CORNER=$* $(TILE_BACK_OPENROAD) flow/tile/views.tcl,views_$*)
	@grep -E "^view " $(TILE_DIR)/logs/views_$*.log

# Views from global routing, so that the top can be placed and routed while
# the tile is routed in detail. The top's sign-off reads the final views.
tile-grt-views: $(foreach corner,slow fast,$(TILE_DIR)/grt_views/grs_tile_$(corner).lib)

$(TILE_DIR)/grt_views/grs_tile_%.lib: $(TILE_DIR)/5_1_grt.odb $(TILE_VIEW_SDC) flow/tile/grt_views.tcl flow/tile/view_checks.tcl $(TILE_BACK_COMMON)
	$(call tile_run,env TILE_VIEW_CORNER=$* TILE_BACK_THREADS=2 $(TILE_BACK_OPENROAD) flow/tile/grt_views.tcl,grt_views_$*)
	@grep -E "^grt_view " $(TILE_DIR)/logs/grt_views_$*.log
