# Routing, finishing and hand-off views. A trial can start from another
# database and write elsewhere, for example
#   make route ROUTE_START=build/layout/5_detail_place.odb ROUTE_DIR=build/route/trial ROUTE_IDEAL_CLOCKS=1

ROUTE_START        ?= $(LAYOUT_DIR)/6_cts.odb
ROUTE_DIR          ?= $(LAYOUT_DIR)
ROUTE_IDEAL_CLOCKS ?= 0
VIEWS_DIR          ?= $(BUILD)/views
PYTHON_EXE         ?= python3

# Detailed routing runs on eight threads and every other step on four, so
# that runs repeat.
ROUTE_THREADS := 8

ROUTE_LOG      := $(ROUTE_DIR)/logs
ROUTE_SETTINGS := $(SETTINGS) $(FLOW_DIR)/route_settings.tcl $(FLOW_DIR)/finish.mk

export ROUTE_START ROUTE_DIR ROUTE_IDEAL_CLOCKS ROUTE_THREADS VIEWS_DIR

GROUTE_DB  := $(ROUTE_DIR)/7_global_route.odb
DROUTE_DB  := $(ROUTE_DIR)/8_detail_route.odb
ECO_DB     := $(ROUTE_DIR)/9_eco.odb
ECO_REPORT := $(ROUTE_DIR)/reports/eco.rpt
FINAL_DB   := $(ROUTE_DIR)/final.odb
FINAL_DEF  := $(ROUTE_DIR)/final.def
FINAL_V    := $(ROUTE_DIR)/final.v
FINAL_SPEF := $(ROUTE_DIR)/final.spef
CORNER_SPEFS := $(ROUTE_DIR)/final_rcmax.spef $(ROUTE_DIR)/final_rcmin.spef
TYPICAL_SPEF := $(ROUTE_DIR)/final_rcnom.spef
FINAL_TIMING := $(ROUTE_DIR)/reports/final_timing.rpt
FINAL_GDS  := $(ROUTE_DIR)/final.gds
VIEW_SDC   := $(ROUTE_DIR)/view_sdc

# Layouts merged into the GDS, and the layer map that puts pins and labels
# where the kit's decks read them
CELL_GDS  = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

SDC_MODES     = func shift bist capture

# SPEED GRADES
# The one layout is delivered for both grades: the constraints and their
# checks below are made once for each, with SPEED_GRADE set to it. The
# views themselves do not depend on the period and are written once, at
# the layout's grade.
SPEED_GRADES      = $(LAYOUT_GRADE) 115
sdc_reference_dir = $(ROUTE_DIR)/sdc_references_$(1)
delivered_dir     = $(VIEWS_DIR)/sdc_$(1)
delivered_sdc     = $(foreach sdc,$(SDC_MODES) common,$(call delivered_dir,$(1))/$(sdc).sdc)
DELIVERED_SDC     = $(foreach grade,$(SPEED_GRADES),$(call delivered_sdc,$(grade)))
VIEW_FILES    = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef \
                $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib \
                $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_rcmax.spef $(VIEWS_DIR)/$(TOP)_rcmin.spef \
                $(DELIVERED_SDC)

# The timing views read the platform's standard-cell Liberty, as sign-off does
VIEW_CELL_LIB_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEW_CELL_LIB_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEW_CELL_LIBS     = $(VIEW_CELL_LIB_slow) $(VIEW_CELL_LIB_fast)

ROUTE_STAMP = $(ROUTE_DIR)/$(1).hash

# $(1) command, $(2) script, $(3) log name
route_step = mkdir -p $(ROUTE_LOG) && $(1) $(FLOW_DIR)/$(2) > $(ROUTE_LOG)/$(3).log 2>&1 || { tail -n 25 $(ROUTE_LOG)/$(3).log; exit 1; }

.PHONY: global_route detail_route eco final extract final_timing gds views route route_check route_drc \
        views_check clean_route

# STAGES
global_route: $(GROUTE_DB)
detail_route: $(DROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
extract: $(FINAL_SPEF) $(CORNER_SPEFS) $(TYPICAL_SPEF)
final_timing: $(FINAL_TIMING)
gds: $(FINAL_GDS)
views: $(VIEW_FILES)
route: views extract final_timing

$(call ROUTE_STAMP,7_global_route): $(ROUTE_START) FORCE
	$(call hash_stamp,$(ROUTE_START) $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(FLOW_DIR)/global_route.tcl $(ROUTE_SETTINGS),grade=$(LAYOUT_GRADE) ideal=$(ROUTE_IDEAL_CLOCKS) $(LAYOUT_VERSION))

$(GROUTE_DB): $(call ROUTE_STAMP,7_global_route)
	$(call route_step,$(LAYOUT),global_route.tcl,7_global_route)

$(call ROUTE_STAMP,8_detail_route): $(GROUTE_DB) FORCE
	$(call hash_stamp,$(GROUTE_DB) $(FLOW_DIR)/detail_route.tcl $(ROUTE_SETTINGS),$(LAYOUT_VERSION))

$(DROUTE_DB): $(call ROUTE_STAMP,8_detail_route)
	$(call route_step,$(LAYOUT),detail_route.tcl,8_detail_route)

# ECO
# Repairs the slew, capacitance and fanout limits and failing setup on the
# extracted routed design, and routes the changed nets again.
$(call ROUTE_STAMP,9_eco): $(DROUTE_DB) FORCE
	$(call hash_stamp,$(DROUTE_DB) $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract_def.tcl $(LAYOUT_HOOKS) $(SPARES_REPORT) $(ROUTE_SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION) $(OPENROAD_VERSION))

$(ECO_DB) $(ECO_REPORT) &: $(call ROUTE_STAMP,9_eco)
	$(call route_step,EXTRACTOR="$(OPENROAD)" $(LAYOUT),eco.tcl,9_eco)

# The final DEF must hold every spare of the spares stage.
$(call ROUTE_STAMP,final): $(ECO_DB) FORCE
	$(call hash_stamp,$(ECO_DB) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/spare_list.py $(SPARES_REPORT) $(ROUTE_SETTINGS),$(LAYOUT_VERSION))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_V) &: $(call ROUTE_STAMP,final)
	$(call route_step,$(LAYOUT),final.tcl,final)
	$(PYTHON_EXE) $(FLOW_DIR)/spare_list.py --def $(FINAL_DEF) --expect $(SPARES_REPORT) \
	    || { rm -f $(FINAL_DB) $(FINAL_DEF) $(FINAL_V); exit 1; }

# EXTRACTION
# Each a session of its own, after the database and the DEF are written.
# The nominal file serves the typical-corner power runs and the ECO.
$(call ROUTE_STAMP,extract): $(FINAL_DB) FORCE
	$(call hash_stamp,$(FINAL_DB) $(FLOW_DIR)/extract.tcl $(ROUTE_SETTINGS),$(LAYOUT_VERSION))

$(FINAL_SPEF): $(call ROUTE_STAMP,extract)
	$(call route_step,$(LAYOUT),extract.tcl,extract)

# The slow corner reads maximum RC, the typical corner nominal RC and the
# fast corner minimum RC, each extracted by OpenROAD as sign-off extracts
# them. The layout tool's own
# extraction gives the port nets a fifth to a third of sign-off's resistance.
$(foreach rc,rcmax rcnom rcmin,$(call ROUTE_STAMP,extract_$(rc))): $(ROUTE_DIR)/extract_%.hash: $(FINAL_DEF) FORCE
	$(call hash_stamp,$(FINAL_DEF) $(FLOW_DIR)/extract_corner.tcl $(ROUTE_SETTINGS) $(LEFS),$*)

$(CORNER_SPEFS) $(TYPICAL_SPEF): $(ROUTE_DIR)/final_%.spef: $(ROUTE_DIR)/extract_%.hash
	$(call route_step,RC_CORNER=$* $(OPENROAD),extract_corner.tcl,extract_$*)

$(call ROUTE_STAMP,final_timing): $(FINAL_DB) $(CORNER_SPEFS) FORCE
	$(call hash_stamp,$(FINAL_DB) $(CORNER_SPEFS) $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(FLOW_DIR)/final_timing.tcl $(ROUTE_SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION))

$(FINAL_TIMING): $(call ROUTE_STAMP,final_timing)
	$(call route_step,$(LAYOUT),final_timing.tcl,final_timing)
	@cat $@

# GDS
$(call ROUTE_STAMP,gds): $(FINAL_DEF) FORCE
	$(call hash_stamp,$(FINAL_DEF) $(FLOW_DIR)/merge_gds.py $(LEFS) $(CELL_GDS) $(LAYER_MAP),$(TOP))

$(FINAL_GDS): $(call ROUTE_STAMP,gds)
	mkdir -p $(ROUTE_LOG)
	$(PYTHON_EXE) $(FLOW_DIR)/merge_gds.py --def $(FINAL_DEF) --top $(TOP) --map $(LAYER_MAP) \
	    $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --out $@ > $(ROUTE_LOG)/gds.log 2>&1 || { tail -n 25 $(ROUTE_LOG)/gds.log; rm -f $@; exit 1; }

# HAND-OFF VIEWS
# The timing views read a copy of the functional constraints without the
# set_driving_cell lines. The SDC copies handed off keep them.
$(VIEW_SDC)/func.sdc: $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_FUNC) > $@
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_SHARED) > $(@D)/$(notdir $(SDC_SHARED))
	cp $(SDC_GRADE) $(@D)/$(notdir $(SDC_GRADE))

$(call ROUTE_STAMP,views): $(FINAL_DB) $(CORNER_SPEFS) $(VIEW_SDC)/func.sdc FORCE
	$(call hash_stamp,$(FINAL_DB) $(CORNER_SPEFS) $(VIEW_SDC)/func.sdc $(VIEW_SDC)/$(notdir $(SDC_SHARED)) $(VIEW_SDC)/$(notdir $(SDC_GRADE)) $(VIEW_CELL_LIBS) $(FLOW_DIR)/views.tcl $(LAYOUT_HOOKS) $(ROUTE_SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION))

$(VIEWS_DIR)/$(TOP).lef: $(call ROUTE_STAMP,views)
	$(call route_step,VIEW=abstract $(LAYOUT),views.tcl,view_abstract)

$(VIEWS_DIR)/$(TOP)_%.lib: $(call ROUTE_STAMP,views)
	$(call route_step,SPEED_GRADE=$(LAYOUT_GRADE) VIEW=$* VIEW_SDC=$(VIEW_SDC)/func.sdc $(LAYOUT),views.tcl,view_$*)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_V)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(ROUTE_DIR)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

# DELIVERED CONSTRAINTS
# The working SDC sources the sign-off SDC procedures, which the chip team does not
# have. Each mode is read once on the final layout with both corners loaded,
# and the procedures' choice of reference pin is written into a copy.

# VIEW AND CONSTRAINT CHECKS
# Flat port slacks at each corner, timed as sign-off times them, against the
# views in a wrapper, and the working SDC of each mode against the delivered
# one. The noclock runs leave the driving cell off the clock ports on both
# sides, which the views see only as a pin capacitance.
VIEWS_CHECK_ROOT ?= $(BUILD)/views_check
CHECK_RUNS        = $(foreach corner,slow fast,func_$(corner)_noclock \
                        $(foreach mode,$(SDC_MODES),$(mode)_$(corner)_working $(mode)_$(corner)_delivered))
CHECK_VIEWS       = $(foreach corner,slow fast,func_$(corner)_view func_$(corner)_viewnoclock)

# $(1) grade
define grade_rules
SDC_REFERENCES_$(1) = $$(foreach mode,$$(SDC_MODES),$$(call sdc_reference_dir,$(1))/$$(mode).references)

$$(call ROUTE_STAMP,sdc_references_$(1)): $$(FINAL_DB) $$(CORNER_SPEFS) FORCE
	$$(call hash_stamp,$$(FINAL_DB) $$(CORNER_SPEFS) $$(SDC_FUNC) $$(SDC_SHIFT) $$(SDC_BIST) $$(SDC_SHARED) $$(SDC_GRADE) $$(SDC_PROCS_DIR)/sdc.tcl $$(FLOW_DIR)/sdc_references.tcl $$(ROUTE_SETTINGS),grade=$(1) $$(LAYOUT_VERSION))

$$(SDC_REFERENCES_$(1)): $$(call sdc_reference_dir,$(1))/%.references: $$(call ROUTE_STAMP,sdc_references_$(1))
	mkdir -p $$(@D)
	$$(call route_step,SPEED_GRADE=$(1) SDC_MODE=$$* SDC_DIR=$$(dir $$(SDC_FUNC)) REFERENCE_DIR=$$(call sdc_reference_dir,$(1)) $$(LAYOUT),sdc_references.tcl,sdc_references_$(1)_$$*)

$$(call delivered_sdc,$(1)) &: $$(SDC_REFERENCES_$(1)) $$(FLOW_DIR)/deliver_sdc.py $$(SDC_FUNC) $$(SDC_SHIFT) $$(SDC_BIST) $$(SDC_SHARED) $$(SDC_GRADE)
	$$(PYTHON_EXE) $$(FLOW_DIR)/deliver_sdc.py --constraints $$(dir $$(SDC_FUNC)) --references $$(call sdc_reference_dir,$(1)) \
	    --grade $(1) --out $$(call delivered_dir,$(1)) --modes $$(SDC_MODES)

VIEWS_CHECK_DIR_$(1) = $$(VIEWS_CHECK_ROOT)/$(1)
CHECK_NOCLOCK_$(1)   = $$(VIEWS_CHECK_DIR_$(1))/noclock/$$(notdir $$(SDC_FUNC))

$$(CHECK_NOCLOCK_$(1)): $$(SDC_FUNC) $$(SDC_SHARED) $$(SDC_GRADE)
	mkdir -p $$(@D)
	cp $$(SDC_FUNC) $$@
	cp $$(SDC_GRADE) $$(@D)/$$(notdir $$(SDC_GRADE))
	sed 's/^set_driving_cell \(.*\)\[all_inputs\]/set_driving_cell \1[all_inputs -no_clocks]/' $$(SDC_SHARED) > $$(@D)/$$(notdir $$(SDC_SHARED))
	grep -q 'all_inputs -no_clocks' $$(@D)/$$(notdir $$(SDC_SHARED))

$$(foreach run,$$(CHECK_RUNS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv): $$(VIEWS_CHECK_DIR_$(1))/%_ports.tsv: \
        $$(FINAL_DEF) $$(CORNER_SPEFS) $$(call delivered_sdc,$(1)) $$(CHECK_NOCLOCK_$(1)) $$(FLOW_DIR)/port_slacks.tcl
	$$(call check_step,$(1),SPEED_GRADE=$(1) COMPARE_DIR=$$(VIEWS_CHECK_DIR_$(1)) COMPARE_NAME=$$* VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    COMPARE_SDC=$$(call check_sdc,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 3,$$(subst _, ,$$*))) \
	    $$(OPENROAD) $$(FLOW_DIR)/port_slacks.tcl,$$*)

$$(foreach run,$$(CHECK_VIEWS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv): $$(VIEWS_CHECK_DIR_$(1))/func_%_ports.tsv: \
        $$(VIEW_FILES) $$(FLOW_DIR)/view_wrapper.tcl $$(foreach run,$$(CHECK_RUNS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv)
	$$(call check_step,$(1),SPEED_GRADE=$(1) COMPARE_DIR=$$(VIEWS_CHECK_DIR_$(1)) COMPARE_NAME=func_$$* DESIGN=$$(TOP) \
	    FLAT_NAME=func_$$(subst view,working,$$(subst viewnoclock,noclock,$$*)) \
	    TECH_LEF=$$(PLATFORM_LEF)/sg13g2_tech.lef VIEW_LEF=$$(VIEWS_DIR)/$$(TOP).lef \
	    VIEW_LIB=$$(VIEWS_DIR)/$$(TOP)_$$(word 1,$$(subst _, ,$$*)).lib \
	    CELL_LIB=$$(VIEW_CELL_LIB_$$(word 1,$$(subst _, ,$$*))) \
	    $$(OPENROAD) $$(FLOW_DIR)/view_wrapper.tcl,func_$$*)

# Only the noclock comparison and the delivered constraints can fail the
# target. The comparison at sign-off's own budgets is recorded.
views_check_$(1): $$(foreach run,$$(CHECK_RUNS) $$(CHECK_VIEWS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv)
	@echo "Speed grade $(1) MHz:"
	status=0; \
	for corner in slow fast; do \
	    $$(PYTHON_EXE) $$(FLOW_DIR)/view_compare.py --label "$(1) MHz, func $$$$corner, sign-off's budgets" --record \
	        --flat $$(VIEWS_CHECK_DIR_$(1))/func_$$$${corner}_working_ports.tsv --view $$(VIEWS_CHECK_DIR_$(1))/func_$$$${corner}_view_ports.tsv || status=1; \
	    $$(PYTHON_EXE) $$(FLOW_DIR)/view_compare.py --label "$(1) MHz, func $$$$corner, no driving cell on the clock ports" \
	        --flat $$(VIEWS_CHECK_DIR_$(1))/func_$$$${corner}_noclock_ports.tsv --view $$(VIEWS_CHECK_DIR_$(1))/func_$$$${corner}_viewnoclock_ports.tsv || status=1; \
	done; \
	$$(PYTHON_EXE) $$(FLOW_DIR)/sdc_compare.py --label "$(1) MHz, delivered SDC against the working SDC" \
	    $$(foreach mode,$$(SDC_MODES),$$(foreach corner,slow fast,$$(mode)_$$(corner)=$$(VIEWS_CHECK_DIR_$(1))/$$(mode)_$$(corner)_working_ports.tsv,$$(VIEWS_CHECK_DIR_$(1))/$$(mode)_$$(corner)_delivered_ports.tsv)) \
	    || status=1; \
	exit $$$$status
endef

# $(1) grade, $(2) mode, $(3) kind of run
check_sdc = $(if $(filter working,$(3)),$(dir $(SDC_FUNC))$(2).sdc,$(if $(filter delivered,$(3)),$(call delivered_dir,$(1))/$(2).sdc,$(CHECK_NOCLOCK_$(1))))
# $(1) grade, $(2) command, $(3) log name
check_step = mkdir -p $(VIEWS_CHECK_DIR_$(1))/logs && $(2) > $(VIEWS_CHECK_DIR_$(1))/logs/$(3).log 2>&1 || { tail -n 25 $(VIEWS_CHECK_DIR_$(1))/logs/$(3).log; exit 1; }

$(foreach grade,$(SPEED_GRADES),$(eval $(call grade_rules,$(grade))))
.PHONY: $(foreach grade,$(SPEED_GRADES),views_check_$(grade))

# Both grades are checked, also after a failure of the first.
views_check:
	status=0; \
	for grade in $(SPEED_GRADES); do $(MAKE) --no-print-directory views_check_$$grade || status=1; done; \
	exit $$status

# CHECKS
# Sign-off reads build/layout/final.def and final.gds, so these check the
# flow's own run, not a trial.
route_check: $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF) --only placement,macros,grid,routing,antenna --out $(BUILD)/route/signoff_layout

route_drc: $(FINAL_GDS)
	$(SIGNOFF) --only drc --out $(BUILD)/route/signoff_drc

clean_route:
	rm -rf $(GROUTE_DB) $(DROUTE_DB) $(ECO_DB) $(FINAL_DB) $(FINAL_DEF) $(FINAL_V) $(FINAL_SPEF) $(CORNER_SPEFS) $(TYPICAL_SPEF) \
	    $(FINAL_GDS) $(FINAL_TIMING) \
	    $(foreach stage,7_global_route 8_detail_route 9_eco final extract extract_rcmax extract_rcnom extract_rcmin final_timing \
	        gds views $(foreach grade,$(SPEED_GRADES),sdc_references_$(grade)),$(call ROUTE_STAMP,$(stage))) \
	    $(VIEW_SDC) $(VIEWS_DIR) $(VIEWS_CHECK_ROOT) $(ROUTE_DIR)/sdc_references_*
