# TIMING VIEWS OF THE TEST MODES
# Shift and capture run at 40 ns whatever the grade, so their views are
# written once. BIST runs at the grade's clocks and gets a view for each
# grade. Every view is written as the func views are: one session a corner,
# on the sign-off extraction, from constraints without driving cells.
TEST_MODES      = shift capture bist
GRADED_MODES    = bist
mode_view_names = $(foreach mode,$(TEST_MODES),$(if $(filter $(mode),$(GRADED_MODES)),$(foreach grade,$(SPEED_GRADES),$(mode)_$(grade)),$(mode)))
MODE_VIEW_NAMES = $(foreach name,$(mode_view_names),$(name)_slow $(name)_fast)
MODE_VIEW_FILES = $(foreach name,$(MODE_VIEW_NAMES),$(VIEWS_DIR)/$(TOP)_$(name).lib)

# $(1) mode, $(2) grade: the name of the mode's view at that grade
mode_view = $(if $(filter $(1),$(GRADED_MODES)),$(1)_$(2),$(1))

.PHONY: mode_views views_check_modes arcs_table
mode_views: $(MODE_VIEW_FILES)
views: mode_views

# The copies source common.sdc from their own folder, which the func copy
# writes without its driving cells.
$(foreach mode,$(TEST_MODES),$(VIEW_SDC)/$(mode).sdc): $(VIEW_SDC)/%.sdc: $(dir $(SDC_FUNC))%.sdc $(VIEW_SDC)/func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(call ROUTE_STAMP,mode_views): $(FINAL_DB) $(CORNER_SPEFS) $(foreach mode,func $(TEST_MODES),$(VIEW_SDC)/$(mode).sdc) FORCE
	$(call hash_stamp,$(FINAL_DB) $(CORNER_SPEFS) $(foreach mode,func $(TEST_MODES),$(VIEW_SDC)/$(mode).sdc) \
	    $(VIEW_SDC)/$(notdir $(SDC_SHARED)) $(VIEW_SDC)/$(notdir $(SDC_GRADE)) $(VIEW_CELL_LIBS) \
	    $(FLOW_DIR)/views.tcl $(LAYOUT_HOOKS) $(ROUTE_SETTINGS) $(FLOW_DIR)/mode_views.mk,$(LAYOUT_VERSION))

# $(1) view name such as bist_115_slow
define mode_view_rule
$$(VIEWS_DIR)/$$(TOP)_$(1).lib: $$(call ROUTE_STAMP,mode_views)
	$$(call route_step,SPEED_GRADE=$$(if $$(filter $$(GRADED_MODES),$$(word 1,$$(subst _, ,$(1)))),$$(word 2,$$(subst _, ,$(1))),$$(LAYOUT_GRADE)) \
	    VIEW=$$(lastword $$(subst _, ,$(1))) VIEW_NAME=$(1) VIEW_SDC=$$(VIEW_SDC)/$$(word 1,$$(subst _, ,$(1))).sdc $$(LAYOUT),views.tcl,view_$(1))
endef
$(foreach name,$(MODE_VIEW_NAMES),$(eval $(call mode_view_rule,$(name))))

# VIEW CHECKS OF THE TEST MODES
# As for func: the flat block with no driving cell on its clock ports
# against the mode's view in a wrapper, judged at 10 ps on every port and,
# from the judged runs' slacks by clock, on every arc of a port to each
# clock; the comparison at sign-off's budgets is recorded. The func runs
# come from the rules of the func views.
MODE_CHECK_RUNS  = $(foreach mode,$(TEST_MODES),$(foreach corner,slow fast,$(mode)_$(corner)_noclock))
MODE_CHECK_VIEWS = $(foreach mode,$(TEST_MODES),$(foreach corner,slow fast,$(mode)_$(corner)_view $(mode)_$(corner)_viewnoclock))

# $(1) grade
define mode_check_rules
$$(foreach mode,$$(TEST_MODES),$$(VIEWS_CHECK_DIR_$(1))/noclock/$$(mode).sdc): $$(VIEWS_CHECK_DIR_$(1))/noclock/%.sdc: \
        $$(dir $$(SDC_FUNC))%.sdc $$(CHECK_NOCLOCK_$(1))
	cp $$< $$@

$$(foreach run,$$(MODE_CHECK_RUNS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv): $$(VIEWS_CHECK_DIR_$(1))/%_ports.tsv: \
        $$(FINAL_DEF) $$(CORNER_SPEFS) $$(foreach mode,$$(TEST_MODES),$$(VIEWS_CHECK_DIR_$(1))/noclock/$$(mode).sdc) $$(FLOW_DIR)/port_slacks.tcl
	$$(call check_step,$(1),SPEED_GRADE=$(1) COMPARE_DIR=$$(VIEWS_CHECK_DIR_$(1)) COMPARE_NAME=$$* VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    COMPARE_SDC=$$(VIEWS_CHECK_DIR_$(1))/noclock/$$(word 1,$$(subst _, ,$$*)).sdc \
	    $$(OPENROAD) $$(FLOW_DIR)/port_slacks.tcl,$$*)

$$(foreach run,$$(MODE_CHECK_VIEWS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv): $$(VIEWS_CHECK_DIR_$(1))/%_ports.tsv: \
        $$(MODE_VIEW_FILES) $$(VIEW_FILES) $$(FLOW_DIR)/view_wrapper.tcl \
        $$(foreach run,$$(CHECK_RUNS) $$(MODE_CHECK_RUNS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv)
	$$(call check_step,$(1),SPEED_GRADE=$(1) COMPARE_DIR=$$(VIEWS_CHECK_DIR_$(1)) COMPARE_NAME=$$* DESIGN=$$(TOP) \
	    FLAT_NAME=$$(subst _view,_working,$$(subst _viewnoclock,_noclock,$$*)) \
	    TECH_LEF=$$(PLATFORM_LEF)/sg13g2_tech.lef VIEW_LEF=$$(VIEWS_DIR)/$$(TOP).lef \
	    VIEW_LIB=$$(VIEWS_DIR)/$$(TOP)_$$(call mode_view,$$(word 1,$$(subst _, ,$$*)),$(1))_$$(word 2,$$(subst _, ,$$*)).lib \
	    CELL_LIB=$$(VIEW_CELL_LIB_$$(word 2,$$(subst _, ,$$*))) \
	    $$(OPENROAD) $$(FLOW_DIR)/view_wrapper.tcl,$$*)

$$(foreach mode,func $$(TEST_MODES),$$(foreach corner,slow fast,$$(VIEWS_CHECK_DIR_$(1))/$$(mode)_$$(corner)_noclock_ports.tsv \
        $$(VIEWS_CHECK_DIR_$(1))/$$(mode)_$$(corner)_viewnoclock_ports.tsv)): $$(FLOW_DIR)/clock_slacks.tcl

views_check_modes_$(1): $$(foreach run,$$(CHECK_RUNS) $$(CHECK_VIEWS) $$(MODE_CHECK_RUNS) $$(MODE_CHECK_VIEWS),$$(VIEWS_CHECK_DIR_$(1))/$$(run)_ports.tsv)
	@echo "Speed grade $(1) MHz, test modes:"
	status=0; \
	for mode in $$(TEST_MODES); do \
	    for corner in slow fast; do \
	        $$(PYTHON_EXE) $$(FLOW_DIR)/view_compare.py --label "$(1) MHz, $$$$mode $$$$corner, sign-off's budgets" --record \
	            --flat $$(VIEWS_CHECK_DIR_$(1))/$$$${mode}_$$$${corner}_working_ports.tsv \
	            --view $$(VIEWS_CHECK_DIR_$(1))/$$$${mode}_$$$${corner}_view_ports.tsv || status=1; \
	        $$(PYTHON_EXE) $$(FLOW_DIR)/view_compare.py --label "$(1) MHz, $$$$mode $$$$corner, no driving cell on the clock ports" \
	            --flat $$(VIEWS_CHECK_DIR_$(1))/$$$${mode}_$$$${corner}_noclock_ports.tsv \
	            --view $$(VIEWS_CHECK_DIR_$(1))/$$$${mode}_$$$${corner}_viewnoclock_ports.tsv || status=1; \
	    done; \
	done; \
	$$(PYTHON_EXE) $$(FLOW_DIR)/view_summary.py --grade $(1) --folder $$(VIEWS_CHECK_DIR_$(1)) --modes func $$(TEST_MODES) \
	    --out $$(VIEWS_CHECK_DIR_$(1))/worst_ports.txt || status=1; \
	exit $$$$status
endef
$(foreach grade,$(SPEED_GRADES),$(eval $(call mode_check_rules,$(grade))))

# The test modes are compared first; a miss there stops views_check before
# the func comparison, which the summary table already holds.
views_check_modes:
	status=0; \
	for grade in $(SPEED_GRADES); do $(MAKE) --no-print-directory views_check_modes_$$grade || status=1; done; \
	exit $$status
views_check: views_check_modes arcs_table

# ARCS TABLE
# The pin-level arcs of every mode's views. The integration notes include
# the committed copy, which must equal the one written from the views.
ARCS_TABLE  = $(BUILD)/views/arcs_table.rst
ARCS_RECORD = doc/view_arcs.rst

arcs_table: $(ARCS_TABLE)
	@if cmp -s $(ARCS_TABLE) $(ARCS_RECORD); then \
	    echo "ARCS TABLE PASS: $(ARCS_RECORD) equals the arcs of the views"; \
	else \
	    diff $(ARCS_RECORD) $(ARCS_TABLE) | head -n 40; \
	    echo "ARCS TABLE FAIL: $(ARCS_RECORD) differs from $(ARCS_TABLE), written from the views"; exit 1; \
	fi

$(ARCS_TABLE): $(VIEW_FILES) $(MODE_VIEW_FILES) $(FLOW_DIR)/arcs_table.py
	$(PYTHON_EXE) $(FLOW_DIR)/arcs_table.py --folder $(VIEWS_DIR) \
	    --view func=$(TOP)_slow.lib,$(TOP)_fast.lib \
	    $(foreach name,$(mode_view_names),--view $(name)=$(TOP)_$(name)_slow.lib,$(TOP)_$(name)_fast.lib) \
	    --out $@
