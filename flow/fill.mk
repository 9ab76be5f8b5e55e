# METAL FILL AND TIMING
# The chip fills the block. Here copies of the released layout are filled
# under build/fill, extracted as sign-off extracts and timed at both
# grades. Nothing is read back into the layout, and neither target is part
# of make signoff:
#   make fill_timing -j2
#   make fill_density

FILL_DIR       ?= $(BUILD)/fill
FILL_SOURCE_DB ?= $(ROUTE_DIR)/final.odb
FILL_REPORT    := $(FILL_DIR)/fill_timing.rpt
FILL_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_GRADES    := 135 115
FILL_CORNERS   := slow fast

.PHONY: fill_timing clean_fill

# FILL CASES
# unfilled       the released layout, written again by the fill script
# drawn          the platform's fill, as the chip draws it
# grounded       the same fill drawn as wires of VSS, which the extractor counts
# kit_spacing    grounded fill of 4 and 1 um squares 2 um apart, 0.42 um from
#                other metal, as the kit's own metal filler draws it
# corridor_open  grounded fill with no Metal5 fill over the pixel corridor
# corridor_clear grounded fill with no fill on Metal2 to Metal5 over the corridor
FILL_CASES := unfilled drawn grounded kit_spacing corridor_open corridor_clear

fill_form_unfilled       := none
fill_form_drawn          := drawn
fill_form_grounded       := grounded
fill_form_kit_spacing    := grounded
fill_form_corridor_open  := grounded
fill_form_corridor_clear := grounded

fill_rules_drawn          := platform
fill_rules_grounded       := platform
fill_rules_kit_spacing    := kit
fill_rules_corridor_open  := platform
fill_rules_corridor_clear := platform

fill_keepout_corridor_open  := Metal5 pixel_corridor
fill_keepout_corridor_clear := Metal2 pixel_corridor Metal3 pixel_corridor Metal4 pixel_corridor Metal5 pixel_corridor

fill_reference_drawn          := unfilled
fill_reference_grounded       := unfilled
fill_reference_kit_spacing    := unfilled
fill_reference_corridor_open  := grounded
fill_reference_corridor_clear := grounded

# The router's own extraction of three of those DEFs. It counts drawn
# fill, but sign-off does not extract with it.
FILL_ROUTER_CASES := router_unfilled router_drawn router_grounded
fill_source_router_unfilled    := unfilled
fill_source_router_drawn       := drawn
fill_source_router_grounded    := grounded
fill_reference_router_drawn    := router_unfilled
fill_reference_router_grounded := router_unfilled

# RULES
# TopMetal1 stays empty. It covers 69.35% of the block against the kit's
# maximum of 70%.
$(FILL_DIR)/rules_platform.json: $(FILL_PLATFORM) $(FLOW_DIR)/fill_rules.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_DIR)/fill_rules.py --rules $(FILL_PLATFORM) --drop TopMetal1 --out $@

$(FILL_DIR)/rules_kit.json: $(FILL_PLATFORM) $(FLOW_DIR)/fill_rules.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_DIR)/fill_rules.py --rules $(FILL_PLATFORM) --drop TopMetal1 \
	    --squares 4.0,1.0 --space 2.0 --space-to-metal 0.42 --out $@

# The released database is hashed, never a prerequisite, so that no rule
# of the layout flow can run from here.
$(FILL_DIR)/inputs.hash: FORCE
	@test -f $(FILL_SOURCE_DB) || { echo "no released database $(FILL_SOURCE_DB)"; exit 1; }
	$(call hash_stamp,$(FILL_SOURCE_DB),$(LAYOUT_VERSION) $(OPENROAD_VERSION))

# $(1) case, $(2) step, $(3) command
fill_step = mkdir -p $(FILL_DIR)/$(1)/logs && LAYOUT_DIR=$(FILL_DIR)/$(1) ROUTE_DIR=$(FILL_DIR)/$(1) $(3) \
    > $(FILL_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -n 25 $(FILL_DIR)/$(1)/logs/$(2).log; exit 1; }

fill_spef = $(FILL_DIR)/$(1)/final_$(if $(filter slow,$(2)),rcmax,rcmin).spef

# $(1) case, $(2) extraction command
define fill_extraction
$$(foreach rc,rcmax rcnom rcmin,$$(FILL_DIR)/$(1)/final_$$(rc).spef): $$(FILL_DIR)/$(1)/final_%.spef: \
        $$(FILL_DIR)/$(1)/final.def $$(FLOW_DIR)/extract_corner.tcl
	$$(call fill_step,$(1),extract_$$*,RC_CORNER=$$* $(2) $$(FLOW_DIR)/extract_corner.tcl)

$$(foreach grade,$$(FILL_GRADES),$$(foreach corner,$$(FILL_CORNERS),$$(FILL_DIR)/$(1)/timing/$$(grade)_$$(corner).tsv)): \
        $$(FILL_DIR)/$(1)/timing/%.tsv: $$(FILL_DIR)/$(1)/final_rcmax.spef $$(FILL_DIR)/$(1)/final_rcmin.spef \
        $$(FLOW_DIR)/fill_timing.tcl $$(SDC_FUNC) $$(SDC_SHARED) $$(SDC_GRADE)
	mkdir -p $$(@D)
	$$(call fill_step,$(1),timing_$$*,SPEED_GRADE=$$(word 1,$$(subst _, ,$$*)) FILL_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    FILL_DB=$$(FILL_SOURCE_DB) FILL_SPEF=$$(call fill_spef,$(1),$$(word 2,$$(subst _, ,$$*))) \
	    FILL_REPORT=$$(FILL_DIR)/$(1)/timing/$$* $$(LAYOUT) $$(FLOW_DIR)/fill_timing.tcl)
endef

# $(1) case
define fill_case
$$(FILL_DIR)/$(1)/final.def: $$(FILL_DIR)/inputs.hash $$(FLOW_DIR)/fill.tcl \
        $$(if $$(fill_rules_$(1)),$$(FILL_DIR)/rules_$$(fill_rules_$(1)).json)
	rm -f $$@
	$$(call fill_step,$(1),fill,FILL_SOURCE=$$(FILL_SOURCE_DB) FILL_FORM=$$(fill_form_$(1)) \
	    FILL_RULES=$$(if $$(fill_rules_$(1)),$$(FILL_DIR)/rules_$$(fill_rules_$(1)).json) \
	    FILL_KEEPOUT="$$(fill_keepout_$(1))" FILL_OUT=$$(FILL_DIR)/$(1) $$(LAYOUT) $$(FLOW_DIR)/fill.tcl)
endef

# $(1) case
define fill_router_case
$$(FILL_DIR)/$(1)/final.def: $$(FILL_DIR)/$$(fill_source_$(1))/final.def
	mkdir -p $$(@D)
	ln -sf ../$$(fill_source_$(1))/final.def $$@
endef

$(foreach case,$(FILL_CASES),$(eval $(call fill_case,$(case))))
$(foreach case,$(FILL_ROUTER_CASES),$(eval $(call fill_router_case,$(case))))
$(foreach case,$(FILL_CASES),$(eval $(call fill_extraction,$(case),$(OPENROAD))))
$(foreach case,$(FILL_ROUTER_CASES),$(eval $(call fill_extraction,$(case),$(LAYOUT))))

FILL_ALL_CASES := $(FILL_CASES) $(FILL_ROUTER_CASES)
FILL_TIMING_REPORTS := $(foreach case,$(FILL_ALL_CASES),$(foreach grade,$(FILL_GRADES),$(foreach corner,$(FILL_CORNERS), \
                           $(FILL_DIR)/$(case)/timing/$(grade)_$(corner).tsv)))

# VERDICT
# Runs every time. It fails unless the extractor sees the fill as drawn and
# timing with it meets setup, hold and the slew and capacitance limits at
# both grades and corners.
fill_timing: $(FILL_TIMING_REPORTS) $(foreach case,$(FILL_ALL_CASES),$(FILL_DIR)/$(case)/final_rcnom.spef)
	$(PYTHON_EXE) $(FLOW_DIR)/fill_compare.py \
	    $(foreach case,$(FILL_ALL_CASES),--case $(case) $(FILL_DIR)/$(case) $(or $(fill_reference_$(case)),-)) \
	    --drawn drawn --bound grounded --fills drawn --fills kit_spacing --fills corridor_open --fills corridor_clear \
	    --detail grounded --detail router_drawn --out $(FILL_REPORT)

clean_fill:
	rm -rf $(FILL_DIR)

# DENSITY OF THE FILLED COPY
# The kit's density rules, through the kit's own runner, on the GDS of the
# drawn fill. The table compares with the unfilled block's in the
# integration notes. It takes about ten minutes and is not part of
# fill_timing.
FILL_GDS     := $(FILL_DIR)/drawn/final.gds
FILL_DENSITY := $(FILL_DIR)/drawn/density
FILL_LYRDB   := $(FILL_DENSITY)/final_$(TOP)_density.lyrdb
FILL_KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: fill_density
fill_density: $(FILL_DENSITY)/density_windows.rst
	@cat $<

$(FILL_GDS): $(FILL_DIR)/drawn/final.def $(FLOW_DIR)/merge_gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/merge_gds.py --def $< --top $(TOP) --map $(LAYER_MAP) \
	    $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --out $@ > $(FILL_DIR)/drawn/logs/gds.log 2>&1 || { tail -n 25 $(FILL_DIR)/drawn/logs/gds.log; rm -f $@; exit 1; }

# The runner exits non-zero whenever a rule has markers, and the block has
# minimum-density markers with any fill drawn here, so the run is judged by
# its closing line and its report instead.
$(FILL_LYRDB): $(FILL_GDS)
	rm -rf $(FILL_DENSITY)
	mkdir -p $(FILL_DENSITY)
	-$(PYTHON_EXE) $(FILL_KIT_DRC) --path=$(abspath $(FILL_GDS)) --topcell=$(TOP) --run_dir=$(abspath $(FILL_DENSITY)) \
	    --density_only --density_thr=$(THREADS) > $(FILL_DENSITY)/run.log 2>&1
	@grep -q 'Total DRC Run time' $(FILL_DENSITY)/run.log && test -s $@ \
	    || { tail -n 25 $(FILL_DENSITY)/run.log; rm -f $@; exit 1; }
	@grep -E 'Density % =' $(FILL_DENSITY)/*_density.log | sed 's/.*: //'

$(FILL_DENSITY)/density_windows.rst: $(FILL_LYRDB) $(FLOW_DIR)/density_windows.py
	$(PYTHON_EXE) $(FLOW_DIR)/density_windows.py --lyrdb $(FILL_LYRDB) \
	    --run "make fill_density on the drawn fill of T52" --out $@
