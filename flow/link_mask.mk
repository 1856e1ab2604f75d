# Link mask ECO: release 1.1 on release 1.0's routed top
#
# The patches in eco/ are applied to a copy of the sources, the copy is
# synthesized with the top's own settings, and its changed cones are copied
# into release 1.0's final top database. The tiles are not touched.

LINK_MASK_DIR := build/link_mask
LINK_MASK_SRC := $(LINK_MASK_DIR)/src
LINK_MASK_PATCHES := eco/link_mask_rtl.patch eco/link_mask_tb.patch
LINK_MASK_START_ODB ?= $(TOP_DIR)/6_final.odb
LINK_MASK_START_NETLIST ?= $(TOP_DIR)/1_synth.v
LINK_MASK_START_STAMP ?= $(TOP_DIR)/6_final.stamp
LINK_MASK_PLACE_THREADS := 4
LINK_MASK_ROUTE_THREADS := 8
LINK_MASK_EXTRACT_THREADS := 8
LINK_MASK_HOLD_THREADS := 12
LINK_MASK_FINAL_THREADS := 4
LINK_MASK_VIEWS := $(TOP_ECO_VIEWS) TOP_DIR=$(LINK_MASK_DIR) LINK_MASK_DIR=$(LINK_MASK_DIR)

# Global-route capacity kept back in the ECO's incremental routes: half of
# the top's. With the top's own, 43 of about 1,200 nets of the ECO were
# routed 220 um around through the south strip, since the band by the
# slave has no spare capacity at that reserve; with half, none.
LINK_MASK_LAYER_ADJUSTMENT := M2 0.25 M3 0.15 M4 0.1 M5 0.1 M6 0.1 M7 0.1
export LINK_MASK_LAYER_ADJUSTMENT

link_mask_openroad = env LINK_MASK_THREADS=$(1) TOP_BACK_THREADS=$(1) openroad -no_init -no_splash -exit -threads $(1)
link_mask_run = @mkdir -p $(LINK_MASK_DIR)/logs; start=$$(date +%s); \
	$(1) > $(LINK_MASK_DIR)/logs/$(2).log 2>&1 || { tail -30 $(LINK_MASK_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log $(LINK_MASK_DIR)/logs/$(2).log"

.PHONY: link-mask-src link-mask-synth link-mask-cone link-mask-place link-mask-route link-mask-hold link-mask-slew \
	link-mask-final

# Patched copy of the sources
link-mask-src: $(LINK_MASK_DIR)/src.done

$(LINK_MASK_DIR)/src.stamp: FORCE
	@$(STAMP) $@ @rtl/files.f tb/grs_tb.sv tb/grs_model_pkg.sv $(wildcard tb/cells/*.sv) $(LINK_MASK_PATCHES)

$(LINK_MASK_DIR)/src.done: $(LINK_MASK_DIR)/src.stamp
	rm -rf $(LINK_MASK_SRC)
	mkdir -p $(LINK_MASK_SRC)
	cp -r rtl tb $(LINK_MASK_SRC)/
	for patch in $(LINK_MASK_PATCHES); do patch -d $(LINK_MASK_SRC) -p1 --forward --quiet < $$patch || exit 1; done
	sed 's|^rtl/|$(LINK_MASK_SRC)/rtl/|' $(LINK_MASK_SRC)/rtl/files.f > $(LINK_MASK_DIR)/files.f
	touch $@

# Synthesis of the patched RTL with the top's own script and settings
link-mask-synth: $(LINK_MASK_DIR)/synth/1_synth.v

$(LINK_MASK_DIR)/synth/1_synth.stamp: $(LINK_MASK_DIR)/src.stamp FORCE
	@$(STAMP) $@ $< flow/top/synth.tcl $(TOP_SDC) "LIBS=$(TOP_SYNTH_LIBS)" "DONT_USE=$(TOP_DONT_USE)"

$(LINK_MASK_DIR)/synth/1_synth.v: $(LINK_MASK_DIR)/synth/1_synth.stamp $(LINK_MASK_DIR)/src.done $(TOP_SYNTH_LIBS)
	$(call link_mask_run,env TMPDIR=/tmp TOP_DIR=$(LINK_MASK_DIR)/synth TOP_FILES=$(LINK_MASK_DIR)/files.f \
		yosys -c flow/top/synth.tcl,1_synth)
	@grep -E "cells$$|Chip area" $(LINK_MASK_DIR)/synth/reports/synth_stat.txt | tail -2

# Changed registers, proved against release 1.0's netlist, and their cones
link-mask-cone: $(LINK_MASK_DIR)/eco_cells.tcl

$(LINK_MASK_DIR)/cone.stamp: $(LINK_MASK_DIR)/synth/1_synth.stamp $(TOP_DIR)/1_synth.stamp FORCE
	@$(STAMP) $@ $(LINK_MASK_DIR)/synth/1_synth.stamp $(TOP_DIR)/1_synth.stamp flow/link_mask/compare.tcl flow/link_mask/tile_stub.v flow/link_mask/cone.py

$(LINK_MASK_DIR)/eco_cells.tcl: $(LINK_MASK_DIR)/cone.stamp $(LINK_MASK_DIR)/synth/1_synth.v $(LINK_MASK_START_NETLIST)
	$(call link_mask_run,env LINK_MASK_DIR=$(LINK_MASK_DIR) LINK_MASK_START_NETLIST=$(LINK_MASK_START_NETLIST) \
		yosys -c flow/link_mask/compare.tcl,compare)
	$(call link_mask_run,python3 flow/link_mask/cone.py $(LINK_MASK_DIR)/netlists.json \
		$(LINK_MASK_DIR)/reports/compare_status.txt $@,cone)
	@grep "^cone:" $(LINK_MASK_DIR)/logs/cone.log

# Insertion, placement near the loads, clock leaves, scan and repair
link-mask-place: $(LINK_MASK_DIR)/1_insert.odb

$(LINK_MASK_DIR)/1_insert.stamp: $(LINK_MASK_DIR)/cone.stamp $(LINK_MASK_START_STAMP) FORCE
	@$(STAMP) $@ $(LINK_MASK_DIR)/cone.stamp $(LINK_MASK_START_STAMP) flow/link_mask/insert.tcl $(TOP_BACK_COMMON) \
		$(TOP_SDC) "LIBS=$(TOP_ECO_SLOW_LIBS) $(TOP_ECO_FAST_LIBS)" "LAYER_ADJUSTMENT=$(LINK_MASK_LAYER_ADJUSTMENT)" \
		"MARGIN=$(TOP_HOLD_ECO_MARGIN)"

$(LINK_MASK_DIR)/1_insert.odb: $(LINK_MASK_DIR)/1_insert.stamp $(LINK_MASK_DIR)/eco_cells.tcl $(LINK_MASK_START_ODB) \
		$(TOP_ECO_SLOW_LIBS) $(TOP_ECO_FAST_LIBS)
	$(call link_mask_run,$(LINK_MASK_VIEWS) LINK_MASK_START_ODB=$(LINK_MASK_START_ODB) \
		$(call link_mask_openroad,$(LINK_MASK_PLACE_THREADS)) flow/link_mask/insert.tcl,1_insert)
	@grep -E "^insert" $(LINK_MASK_DIR)/logs/1_insert.log | grep -v " on leaf " | tail -30

# Detailed route of the new nets, and fill
link-mask-route: $(LINK_MASK_DIR)/2_route.odb

$(LINK_MASK_DIR)/2_route.stamp: $(LINK_MASK_DIR)/1_insert.stamp FORCE
	@$(STAMP) $@ $< flow/link_mask/route.tcl "END_ITER=$(TOP_DROUTE_END_ITER)"

$(LINK_MASK_DIR)/2_route.odb: $(LINK_MASK_DIR)/2_route.stamp $(LINK_MASK_DIR)/1_insert.odb
	$(call link_mask_run,$(LINK_MASK_VIEWS) $(call link_mask_openroad,$(LINK_MASK_ROUTE_THREADS)) \
		flow/link_mask/route.tcl,2_route)
	@grep -E "^route" $(LINK_MASK_DIR)/logs/2_route.log

# Extraction in a session of its own
$(LINK_MASK_DIR)/3_extract.stamp: $(LINK_MASK_DIR)/2_route.stamp FORCE
	@$(STAMP) $@ $< flow/common/extract.tcl flow/common/net_names.tcl $(ASAP7)/rcx_patterns.rules

$(LINK_MASK_DIR)/3_extract.spef: $(LINK_MASK_DIR)/3_extract.stamp $(LINK_MASK_DIR)/2_route.odb
	$(call link_mask_run,env EXTRACT_THREADS=$(LINK_MASK_EXTRACT_THREADS) EXTRACT_ODB=$(LINK_MASK_DIR)/2_route.odb \
		EXTRACT_SPEF=$@ $(call link_mask_openroad,$(LINK_MASK_EXTRACT_THREADS)) flow/common/extract.tcl,3_extract)

# Hold and slew of the new nets on the extraction
link-mask-hold: $(LINK_MASK_DIR)/5_5_hold.odb

$(LINK_MASK_DIR)/5_5_hold.stamp: $(LINK_MASK_DIR)/3_extract.stamp FORCE
	@$(STAMP) $@ $< flow/link_mask/hold.tcl "MARGIN=$(TOP_HOLD_ECO_MARGIN) $(TOP_HOLD_ECO_TILE_DERATE)" \
		"END_ITER=$(TOP_DROUTE_END_ITER)" "LAYER_ADJUSTMENT=$(LINK_MASK_LAYER_ADJUSTMENT)"

$(LINK_MASK_DIR)/5_5_hold.odb: $(LINK_MASK_DIR)/5_5_hold.stamp $(LINK_MASK_DIR)/3_extract.spef
	$(call link_mask_run,$(LINK_MASK_VIEWS) LINK_MASK_SPEF=$(LINK_MASK_DIR)/3_extract.spef \
		$(call link_mask_openroad,$(LINK_MASK_HOLD_THREADS)) flow/link_mask/hold.tcl,5_5_hold)
	@grep -E "^link_mask_hold" $(LINK_MASK_DIR)/logs/5_5_hold.log | tail -12

# Extraction of the hold stage's routes, in a session of its own
$(LINK_MASK_DIR)/5_5_extract.stamp: $(LINK_MASK_DIR)/5_5_hold.stamp FORCE
	@$(STAMP) $@ $< flow/common/extract.tcl flow/common/net_names.tcl $(ASAP7)/rcx_patterns.rules

$(LINK_MASK_DIR)/5_5_extract.spef: $(LINK_MASK_DIR)/5_5_extract.stamp $(LINK_MASK_DIR)/5_5_hold.odb
	$(call link_mask_run,env EXTRACT_THREADS=$(LINK_MASK_EXTRACT_THREADS) EXTRACT_ODB=$(LINK_MASK_DIR)/5_5_hold.odb \
		EXTRACT_SPEF=$@ $(call link_mask_openroad,$(LINK_MASK_EXTRACT_THREADS)) flow/common/extract.tcl,5_5_extract)

# Repeaters on the new nets whose routed wires run long, judged on that
# extraction. The stage writes 5_6_hold.odb, the database that the top's
# final stage reads.
link-mask-slew: $(LINK_MASK_DIR)/5_6_hold.odb

$(LINK_MASK_DIR)/5_6_hold.stamp: $(LINK_MASK_DIR)/5_5_extract.stamp FORCE
	@$(STAMP) $@ $< flow/link_mask/slew.tcl "DERATE=$(TOP_HOLD_ECO_TILE_DERATE)" \
		"END_ITER=$(TOP_DROUTE_END_ITER)" "LAYER_ADJUSTMENT=$(LINK_MASK_LAYER_ADJUSTMENT)"

$(LINK_MASK_DIR)/5_6_hold.odb: $(LINK_MASK_DIR)/5_6_hold.stamp $(LINK_MASK_DIR)/5_5_extract.spef
	$(call link_mask_run,$(LINK_MASK_VIEWS) LINK_MASK_SPEF=$(LINK_MASK_DIR)/5_5_extract.spef \
		$(call link_mask_openroad,$(LINK_MASK_HOLD_THREADS)) flow/link_mask/slew.tcl,5_6_slew)
	@grep -E "^link_mask_slew" $(LINK_MASK_DIR)/logs/5_6_slew.log | grep -v " placed at " | tail -20

# Final database, netlist, parasitics and GDS, by the top's own final stage
link-mask-final: $(LINK_MASK_DIR)/6_final.gds

$(LINK_MASK_DIR)/6_final.stamp: $(LINK_MASK_DIR)/5_6_hold.stamp FORCE
	@$(STAMP) $@ $< flow/top/final.tcl

$(LINK_MASK_DIR)/6_final.odb: $(LINK_MASK_DIR)/6_final.stamp $(LINK_MASK_DIR)/5_6_hold.odb
	$(call link_mask_run,env TOP_DIR=$(LINK_MASK_DIR) $(call link_mask_openroad,$(LINK_MASK_FINAL_THREADS)) \
		flow/top/final.tcl,6_final)

$(LINK_MASK_DIR)/6_final_gds.stamp: $(LINK_MASK_DIR)/6_final.stamp FORCE
	@$(STAMP) $@ $< $(TOP_TILE_GDS) $(TOP_TILE_LEF)

$(LINK_MASK_DIR)/6_final.gds: $(LINK_MASK_DIR)/6_final_gds.stamp $(LINK_MASK_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(LINK_MASK_DIR)/klayout.lyt --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_TILE_LEF) \
		--reference-dir $(LINK_MASK_DIR)
	sed -i -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' \
		-e 's|<produce-regions>true|<produce-regions>false|' $(LINK_MASK_DIR)/klayout.lyt
	$(call link_mask_run,klayout -zz -rd design_name=grs_top -rd in_def=$(LINK_MASK_DIR)/6_final.def \
		-rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(LINK_MASK_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py,6_final_gds)
	@grep -E "ERROR|All LEF cells" $(LINK_MASK_DIR)/logs/6_final_gds.log

# The project's checks on the ECO's top, each in folders of its own beside
# those of release 1.0
LINK_MASK_CHECKS := $(LINK_MASK_DIR)/checks
.PHONY: link-mask-flat-timing link-mask-own-checks link-mask-scan-sim link-mask-ir-tiles link-mask-handoff

link-mask-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(LINK_MASK_CHECKS)/flat_timing \
		FLAT_TOP_NETLIST=$(LINK_MASK_DIR)/6_final.v FLAT_TOP_SPEF=$(LINK_MASK_DIR)/6_final.spef

link-mask-own-checks:
	$(MAKE) --no-print-directory check-vt-top check-channels check-clock-insertion xcheck \
		OWN_DIR=$(LINK_MASK_CHECKS)/own_checks CHECK_TOP_DB=$(LINK_MASK_DIR)/6_final.odb \
		CHECK_TOP_SPEF=$(LINK_MASK_DIR)/6_final.spef XCHECK_RTL_ROOT=$(LINK_MASK_SRC) \
		XCHECK_OUT=$(LINK_MASK_CHECKS)/xcheck

link-mask-scan-sim:
	$(MAKE) --no-print-directory scan-sim-top SCAN_SIM_DIR=$(LINK_MASK_CHECKS)/scan_sim \
		SCAN_SIM_TOP_NETLIST=$(LINK_MASK_DIR)/6_final.v

link-mask-ir-tiles:
	$(MAKE) --no-print-directory ir-tiles IR_DIR=$(LINK_MASK_CHECKS)/ir_check \
		IR_TOP_DB=$(LINK_MASK_DIR)/6_final.odb HANDOFF_DIR=$(LINK_MASK_CHECKS)/handoff

link-mask-handoff:
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(LINK_MASK_CHECKS)/handoff \
		HANDOFF_TOP_FINAL=$(abspath $(LINK_MASK_DIR))

# Sign-off of release 1.1
LINK_MASK_SIGNOFF_JOBS := 12
signoff-link-mask:
	signoff run signoff/grs_top_link_mask.toml -j $(LINK_MASK_SIGNOFF_JOBS) $(SIGNOFF_RECORD)
