# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS := 2
HANDOFF_TILE := $(HANDOFF_DIR)/grs_tile
HANDOFF_TOP := $(HANDOFF_DIR)/grs_top
HANDOFF_WORK := $(HANDOFF_DIR)/work
VIEWS_DIR ?= views

# The final files are named by absolute path, so that make takes them as
# they stand and walks none of the flow's stamps: the views are written from
# what the flow built, and a script that changed since never starts a stage
# here. Only tile-views, called first, belongs to the flow.
HANDOFF_TILE_FINAL := $(abspath $(TILE_DIR))
HANDOFF_TOP_FINAL := $(abspath $(TOP_DIR))

# Kit Liberty of each corner, under the hand-off's corner names
HANDOFF_KIT_ss := $(foreach vt,L R SL,$(call asap7_copies,SS,$(vt)))
HANDOFF_KIT_tt := $(foreach vt,L R SL,$(call asap7_copies,TT,$(vt)))
HANDOFF_KIT_ff := $(foreach vt,L R SL,$(call asap7_copies,FF,$(vt)))
HANDOFF_KIT := $(HANDOFF_KIT_ss) $(HANDOFF_KIT_tt) $(HANDOFF_KIT_ff)
HANDOFF_CORNER_ss := SS, 0.63 V, 100 C
HANDOFF_CORNER_tt := TT, 0.70 V, 25 C
HANDOFF_CORNER_ff := FF, 0.77 V, 0 C

# The flow's name of each corner, which names the libraries inside the views
HANDOFF_FLOW_ss := slow
HANDOFF_FLOW_tt := typical
HANDOFF_FLOW_ff := fast

# Views of a level. ASAP7 has one set of extraction rules, so a single SPEF
# stands for both the maximum and the minimum RC corner.
handoff_views = $(addprefix $(1)/,$(2).gds $(2).lef $(2)_ss.lib $(2)_tt.lib $(2)_ff.lib $(2).v $(2).spef \
	$(2)_func.sdc $(2)_shift.sdc)
HANDOFF_TILE_VIEWS := $(call handoff_views,$(HANDOFF_TILE),grs_tile)
HANDOFF_TOP_VIEWS := $(call handoff_views,$(HANDOFF_TOP),grs_top) \
	$(foreach corner,ss tt ff,$(HANDOFF_TOP)/grs_top_$(corner)_min.lib)

# Copies with the head line that views/ keeps, which [[rebuilt]] compares
HANDOFF_COMMIT := $(HANDOFF_DIR)/views
HANDOFF_COMMIT_VIEWS := $(addprefix $(HANDOFF_COMMIT)/,grs_tile.lef grs_tile_ss.lib grs_tile_tt.lib grs_tile_ff.lib)

HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_run = @mkdir -p $(HANDOFF_DIR)/logs; start=$$(date +%s); \
	$(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; \
		echo "handoff: FAIL, $(2) stopped, log $(HANDOFF_DIR)/logs/$(2).log"; exit 1; }; \
	echo "handoff: $(2) $$(( $$(date +%s) - start )) s, log $(HANDOFF_DIR)/logs/$(2).log"

# List views with their sizes; a missing or empty one fails: handoff_list(step,views)
handoff_list = failed=0; for view in $(2); do \
	if [ ! -e $$view ]; then echo "$(1): $$view is missing"; failed=1; \
	elif [ ! -s $$view ]; then echo "$(1): $$view is empty"; failed=1; \
	else printf '$(1): %12d bytes  %s\n' $$(stat -L -c %s $$view) $$view; fi; done; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAIL, views missing or empty"; exit 1; fi; \
	echo "$(1): PASS, $(words $(2)) views written"

.PHONY: handoff handoff-tile handoff-views handoff-tile-views handoff-bad views handoff-compare handoff-compare-bad

# Write the tile's timing models where they are out of date, then every view
handoff:
	@$(MAKE) --no-print-directory tile-views
	@$(MAKE) --no-print-directory handoff-views

handoff-tile:
	@$(MAKE) --no-print-directory tile-views
	@$(MAKE) --no-print-directory handoff-tile-views

handoff-views: $(HANDOFF_TILE_VIEWS) $(HANDOFF_COMMIT_VIEWS) $(HANDOFF_TOP_VIEWS)
	@$(call handoff_list,handoff,$^)
	@if [ -s $(IR_REPORT) ]; then echo "handoff: IR report $(IR_REPORT)"; \
		else echo "handoff: no IR report yet, make ir-tiles writes $(IR_REPORT)"; fi

handoff-tile-views: $(HANDOFF_TILE_VIEWS) $(HANDOFF_COMMIT_VIEWS)
	@$(call handoff_list,handoff-tile,$^)

# Copy the tile's final files
handoff_copy = @mkdir -p $(@D); cp $< $@

$(HANDOFF_TILE)/grs_tile.gds: $(HANDOFF_TILE_FINAL)/6_final.gds
	$(handoff_copy)

$(HANDOFF_TILE)/grs_tile.lef: $(HANDOFF_TILE_FINAL)/grs_tile.lef
	$(handoff_copy)

$(HANDOFF_TILE)/grs_tile.v: $(HANDOFF_TILE_FINAL)/6_final.v
	$(handoff_copy)

$(HANDOFF_TILE)/grs_tile.spef: $(HANDOFF_TILE_FINAL)/6_final.spef
	$(handoff_copy)

$(HANDOFF_TILE)/grs_tile_ss.lib: $(HANDOFF_TILE_FINAL)/grs_tile_slow.lib
	$(handoff_copy)

$(HANDOFF_TILE)/grs_tile_tt.lib: $(HANDOFF_TILE_FINAL)/grs_tile_typical.lib
	$(handoff_copy)

$(HANDOFF_TILE)/grs_tile_ff.lib: $(HANDOFF_TILE_FINAL)/grs_tile_fast.lib
	$(handoff_copy)

# Write the tile's constraints of each mode at SS
$(HANDOFF_TILE)/grs_tile_%.sdc: sdc/grs_tile_%.sdc $(HANDOFF_TILE_FINAL)/6_final.odb $(HANDOFF_TILE_FINAL)/6_final.spef \
		flow/handoff/sdc.tcl $(HANDOFF_KIT)
	@mkdir -p $(@D)
	$(call handoff_run,env HANDOFF_LIBS="$(HANDOFF_KIT_ss)" HANDOFF_DB=$(HANDOFF_TILE_FINAL)/6_final.odb \
		HANDOFF_SPEF=$(HANDOFF_TILE_FINAL)/6_final.spef HANDOFF_SDC=$< HANDOFF_OUT=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
		$(HANDOFF_OPENROAD) flow/handoff/sdc.tcl,tile_sdc_$*)

# Copy the top's final files
$(HANDOFF_TOP)/grs_top.gds: $(HANDOFF_TOP_FINAL)/6_final.gds
	$(handoff_copy)

$(HANDOFF_TOP)/grs_top.v: $(HANDOFF_TOP_FINAL)/6_final.v $(HANDOFF_TOP_FINAL)/6_final.odb
	$(handoff_copy)

$(HANDOFF_TOP)/grs_top.spef: $(HANDOFF_TOP_FINAL)/6_final.spef $(HANDOFF_TOP_FINAL)/6_final.odb
	$(handoff_copy)

# Write the top's abstract
$(HANDOFF_TOP)/grs_top.lef: $(HANDOFF_TOP_FINAL)/6_final.odb flow/handoff/top_abstract.tcl
	@mkdir -p $(@D)
	$(call handoff_run,env HANDOFF_DB=$< HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/top_abstract.tcl,top_abstract)

# Write the top's timing models of each corner, one openroad session a
# corner, from the func SDC. The late model (grs_top_ss.lib) is for setup
# and the early one (grs_top_ss_min.lib) for hold. Both carry the input
# checks measured with the derates; their clock-to-output delays are the
# late and the early ones. The early delays come from flat timing alone,
# because the tile's view has one late arc, and every other figure is the
# worse of the tile's views and flat timing.
HANDOFF_TOP_MODEL_SDC := $(HANDOFF_WORK)/grs_top_model.sdc
HANDOFF_ARC_LOAD := 4
HANDOFF_MODEL_TCL := flow/common/model_checks.tcl flow/handoff/model_arcs.tcl flow/handoff/model_slews.tcl

$(HANDOFF_TOP_MODEL_SDC): sdc/grs_top_func.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@
	@grep -q "^set_driving_cell .* \[all_inputs -no_clocks\]$$" $@ || \
		{ echo "handoff: no set_driving_cell on [all_inputs] in $<"; rm -f $@; exit 1; }

# Time the top's ports flat at each corner: the top's and the tile's
# netlists and parasitics, measured as the models are
$(HANDOFF_WORK)/grs_top_%_flat.tcl: $(HANDOFF_TOP)/grs_top.v $(HANDOFF_TOP)/grs_top.spef $(HANDOFF_TILE)/grs_tile.v \
		$(HANDOFF_TILE)/grs_tile.spef $(HANDOFF_TOP_MODEL_SDC) flow/handoff/top_flat.tcl $(HANDOFF_MODEL_TCL) $(HANDOFF_KIT)
	@mkdir -p $(@D); rm -f $@
	$(call handoff_run,env HANDOFF_CORNER=$(HANDOFF_FLOW_$*) HANDOFF_LIBS="$(HANDOFF_KIT_$*)" \
		HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/grs_top.v HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/grs_top.spef \
		HANDOFF_TILE_NETLIST=$(HANDOFF_TILE)/grs_tile.v HANDOFF_TILE_SPEF=$(HANDOFF_TILE)/grs_tile.spef \
		HANDOFF_SDC=$(HANDOFF_TOP_MODEL_SDC) HANDOFF_ARC_LOAD=$(HANDOFF_ARC_LOAD) HANDOFF_OUT=$@ \
		HANDOFF_THREADS=$(HANDOFF_THREADS) sta -no_init -no_splash -exit flow/handoff/top_flat.tcl,top_flat_$*)
	@grep -E "^top_flat: (parasitics|[0-9]+ (in|out)puts)" $(HANDOFF_DIR)/logs/top_flat_$*.log

# Keep the flat figures, which the models and the comparison both read
.SECONDARY: $(foreach corner,ss tt ff,$(HANDOFF_WORK)/grs_top_$(corner)_flat.tcl)

$(HANDOFF_TOP)/grs_top_%.lib: $(HANDOFF_TILE)/grs_tile_%.lib $(HANDOFF_TOP_FINAL)/6_final.odb \
		$(HANDOFF_TOP_FINAL)/6_final.spef $(HANDOFF_TOP_MODEL_SDC) $(HANDOFF_WORK)/grs_top_%_flat.tcl \
		flow/handoff/top_liberty.tcl $(HANDOFF_MODEL_TCL) $(HANDOFF_KIT)
	@mkdir -p $(@D)
	$(call handoff_run,env HANDOFF_CORNER=$(HANDOFF_FLOW_$*) HANDOFF_LIBS="$(HANDOFF_KIT_$*) $<" \
		HANDOFF_DB=$(HANDOFF_TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_FINAL)/6_final.spef \
		HANDOFF_SDC=$(HANDOFF_TOP_MODEL_SDC) HANDOFF_FLAT=$(HANDOFF_WORK)/grs_top_$*_flat.tcl \
		HANDOFF_ARC_LOAD=$(HANDOFF_ARC_LOAD) HANDOFF_OUT=$@ HANDOFF_MIN_OUT=$(HANDOFF_TOP)/grs_top_$*_min.lib \
		HANDOFF_RAW_OUT=$(HANDOFF_WORK)/grs_top_$*_raw.lib HANDOFF_THREADS=$(HANDOFF_THREADS) \
		$(HANDOFF_OPENROAD) flow/handoff/top_liberty.tcl,top_liberty_$*)
	@grep -E "^top_liberty( |: [0-9]+ [a-z]+ edges)" $(HANDOFF_DIR)/logs/top_liberty_$*.log

# The early model is written with the late one
$(HANDOFF_TOP)/grs_top_%_min.lib: $(HANDOFF_TOP)/grs_top_%.lib
	@test -s $@ || { echo "handoff: $@ was not written with $<"; exit 1; }

# Compare the models with flat timing at SS and FF, port by port. A model
# more than the tolerance better for the chip than flat timing fails, as
# does any input that can't be read: handoff_compare(corner,models,flat,folder)
# with the late and early models of the corner in the folder models
HANDOFF_COMPARE := $(HANDOFF_DIR)/compare
HANDOFF_COMPARE_TOLERANCE := 0.5
HANDOFF_COMPARE_CORNERS := ss ff
handoff_compare = mkdir -p $(4); rm -f $(4)/table_$(1).txt; \
	env HANDOFF_CORNER=$(HANDOFF_FLOW_$(1)) HANDOFF_MAX_LIB=$(2)/grs_top_$(1).lib \
		HANDOFF_MIN_LIB=$(2)/grs_top_$(1)_min.lib HANDOFF_FLAT=$(3) \
		HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/grs_top.v HANDOFF_ARC_LOAD=$(HANDOFF_ARC_LOAD) \
		HANDOFF_COMPARE_TOLERANCE=$(HANDOFF_COMPARE_TOLERANCE) HANDOFF_COMPARE_WORK=$(4) HANDOFF_OUT=$(4)/table_$(1).txt \
		sta -no_init -no_splash -exit flow/handoff/top_compare.tcl > $(4)/compare_$(1).log 2>&1; \
	status=$$?; \
	if [ -s $(4)/table_$(1).txt ]; then cat $(4)/table_$(1).txt; else tail -5 $(4)/compare_$(1).log; fi; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(4)/table_$(1).txt 2>/dev/null)" != "compare: PASS" ]; then \
		echo "handoff-compare: $(1) failed, log $(4)/compare_$(1).log"; failed=1; fi

handoff-compare: $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_TOP)/grs_top_$(corner).lib \
		$(HANDOFF_TOP)/grs_top_$(corner)_min.lib $(HANDOFF_WORK)/grs_top_$(corner)_flat.tcl) \
		flow/handoff/top_compare.tcl $(HANDOFF_MODEL_TCL)
	@failed=0; $(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
		$(call handoff_compare,$(corner),$(HANDOFF_TOP),$(HANDOFF_WORK)/grs_top_$(corner)_flat.tcl,$(HANDOFF_COMPARE));) \
	if [ $$failed -ne 0 ]; then echo "handoff-compare: FAIL"; exit 1; fi; \
	echo "handoff-compare: PASS, tables in $(HANDOFF_COMPARE)"

# The comparison on the models as write_timing_model writes them, without
# the derates and with one late arc, must fail at FF on optimistic hold
HANDOFF_COMPARE_BAD := $(HANDOFF_DIR)/compare_bad

handoff-compare-bad: $(HANDOFF_TOP)/grs_top_ff.lib $(HANDOFF_WORK)/grs_top_ff_flat.tcl flow/handoff/top_compare.tcl $(HANDOFF_MODEL_TCL)
	@mkdir -p $(HANDOFF_COMPARE_BAD)
	@test -s $(HANDOFF_WORK)/grs_top_ff_raw.lib || { echo "handoff-compare-bad: no $(HANDOFF_WORK)/grs_top_ff_raw.lib"; exit 1; }
	@cp $(HANDOFF_WORK)/grs_top_ff_raw.lib $(HANDOFF_COMPARE_BAD)/grs_top_ff.lib
	@sed 's/^library (grs_top_fast) {$$/library (grs_top_fast_min) {/' $(HANDOFF_WORK)/grs_top_ff_raw.lib \
		> $(HANDOFF_COMPARE_BAD)/grs_top_ff_min.lib
	@failed=0; $(call handoff_compare,ff,$(HANDOFF_COMPARE_BAD),$(HANDOFF_WORK)/grs_top_ff_flat.tcl,$(HANDOFF_COMPARE_BAD)); \
	if [ $$failed -eq 0 ]; then echo "handoff-compare-bad: the underated models passed"; exit 1; fi
	@for fault in "cal in hold: " "trk_out out early: " "compare: FAIL"; do \
		grep -q -F -- "$$fault" $(HANDOFF_COMPARE_BAD)/table_ff.txt || { \
			echo "handoff-compare-bad: no failure names '$$fault', see $(HANDOFF_COMPARE_BAD)/table_ff.txt"; exit 1; }; \
		echo "handoff-compare-bad: failed as expected on '$$fault'"; done
	@echo "handoff-compare-bad: the underated models failed the comparison"

# Write the top's constraints of each mode at SS
$(HANDOFF_TOP)/grs_top_%.sdc: sdc/grs_top_%.sdc $(HANDOFF_TILE)/grs_tile_ss.lib $(HANDOFF_TOP_FINAL)/6_final.odb \
		$(HANDOFF_TOP_FINAL)/6_final.spef flow/handoff/sdc.tcl $(HANDOFF_KIT)
	@mkdir -p $(@D)
	$(call handoff_run,env HANDOFF_LIBS="$(HANDOFF_KIT_ss) $(HANDOFF_TILE)/grs_tile_ss.lib" \
		HANDOFF_DB=$(HANDOFF_TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_FINAL)/6_final.spef HANDOFF_SDC=$< \
		HANDOFF_OUT=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
		$(HANDOFF_OPENROAD) flow/handoff/sdc.tcl,top_sdc_$*)

# Give the tile's abstract and timing models the head line that views/
# keeps. The line names no build path or date, so that a rebuild of the
# same tile gives the same files.
$(HANDOFF_COMMIT)/grs_tile.lef: $(HANDOFF_TILE)/grs_tile.lef
	@mkdir -p $(@D)
	@{ echo "# Generated by make views: abstract of the routed grs_tile"; cat $<; } > $@

$(HANDOFF_COMMIT)/grs_tile_%.lib: $(HANDOFF_TILE)/grs_tile_%.lib
	@mkdir -p $(@D)
	@{ echo "/* Generated by make views: timing model of the routed grs_tile at $(HANDOFF_CORNER_$*) */"; cat $<; } > $@

# Copy the tile's abstract and timing models into views/, to be committed
views: handoff-tile
	@mkdir -p $(VIEWS_DIR)
	@for view in $(HANDOFF_COMMIT_VIEWS); do cp $$view $(VIEWS_DIR)/; \
		printf 'views: %12d bytes  %s\n' $$(stat -L -c %s $$view) $(VIEWS_DIR)/$$(basename $$view); done

# The listing on a damaged copy of the tile's views, with one view emptied
# and one removed, must fail and name both
HANDOFF_BAD := $(HANDOFF_DIR)/bad
HANDOFF_BAD_VIEWS := $(patsubst $(HANDOFF_TILE)/%,$(HANDOFF_BAD)/%,$(HANDOFF_TILE_VIEWS))

handoff-bad: $(HANDOFF_TILE_VIEWS)
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	@for view in $(HANDOFF_TILE_VIEWS); do ln -s $(abspath $(HANDOFF_TILE))/$$(basename $$view) $(HANDOFF_BAD)/; done
	@rm $(HANDOFF_BAD)/grs_tile_ff.lib $(HANDOFF_BAD)/grs_tile.spef; touch $(HANDOFF_BAD)/grs_tile_ff.lib
	@if ( $(call handoff_list,handoff,$(HANDOFF_BAD_VIEWS)) ) > $(HANDOFF_BAD)/check.log 2>&1; then \
		echo "handoff-bad: the listing passed a damaged folder, see $(HANDOFF_BAD)/check.log"; exit 1; fi
	@for fault in "grs_tile_ff.lib is empty" "grs_tile.spef is missing" "handoff: FAIL"; do \
		grep -q -F -- "$$fault" $(HANDOFF_BAD)/check.log || { \
			echo "handoff-bad: no failure names '$$fault', see $(HANDOFF_BAD)/check.log"; exit 1; }; \
		echo "handoff-bad: failed as expected on '$$fault'"; done
	@echo "handoff-bad: the listing failed the damaged folder"
