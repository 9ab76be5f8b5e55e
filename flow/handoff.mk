# HAND-OFF PACKAGE
HANDOFF_DIR    = $(BUILD)/handoff
HANDOFF_RECORD = handoff

# One layout for both speed grades: the delivered constraints and the
# routed power runs come once for each grade, in a folder named by it.
HANDOFF_COPIES = $(TOP).gds $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).v $(notdir $(MODE_VIEW_FILES))
HANDOFF_SDC    = $(foreach grade,$(SPEED_GRADES),$(foreach sdc,$(SDC_MODES) common,sdc/$(grade)/$(sdc).sdc))
HANDOFF_SPEFS  = $(TOP)_rcmax.spef $(TOP)_rcmin.spef
HANDOFF_POWER  = $(foreach grade,$(SPEED_GRADES),$(foreach run,$(POWER_RUNS),power/$(grade)/$(run).rpt power/$(grade)/$(run).vcd.gz) \
                     power/$(grade)/summary.txt)
HANDOFF_FILES  = $(HANDOFF_COPIES) $(HANDOFF_SDC) $(HANDOFF_SPEFS) $(TOP).lef $(TOP)_scan.txt $(TOP)_spares.txt \
                 $(TOP)_spares_left.txt $(HANDOFF_POWER)

HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.sha256
HANDOFF_LEF      = $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SCAN     = $(HANDOFF_DIR)/$(TOP)_scan.txt
HANDOFF_SPARES   = $(HANDOFF_DIR)/$(TOP)_spares.txt
HANDOFF_LEFT     = $(HANDOFF_DIR)/$(TOP)_spares_left.txt

.PHONY: handoff handoff_record handoff_check abstract_check spare_list

handoff: $(HANDOFF_MANIFEST)
	@cat $(foreach grade,$(SPEED_GRADES),$(HANDOFF_DIR)/power/$(grade)/summary.txt)
	@echo "Hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

$(HANDOFF_MANIFEST): $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(FLOW_DIR)/manifest.py
	python3 $(FLOW_DIR)/manifest.py write --folder $(HANDOFF_DIR) --out $@ $(HANDOFF_FILES)

# VIEWS
# The SPEF of each RC corner and the delivered SDC of each mode and grade,
# with the common file that they source, come from the views stage by
# these names.
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC)): $(HANDOFF_DIR)/sdc/%.sdc: $(VIEWS_DIR)/sdc_%.sdc
	mkdir -p $(@D)
	cp $< $@

# The extraction writes the time of the run into the SPEF header. The copy
# gets an empty *DATE, as the layout's own SPEF has, so that the file
# depends on the layout alone.
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SPEFS)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	mkdir -p $(@D)
	sed '1,20s/^\*DATE ".*"$$/*DATE ""/' $< > $@.new
	mv $@.new $@

# ABSTRACT WITH ANTENNA AREAS
ABSTRACT_BLOCKED = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
ABSTRACT_OPEN    = TopMetal2
ABSTRACT_LEF    ?= $(HANDOFF_LEF)

abstract_check_command = python3 $(FLOW_DIR)/abstract_lef.py check --lef $(1) --def $(FINAL_DEF) \
    $(foreach lef,$(LEFS),--cell-lef $(lef)) --blocked $(ABSTRACT_BLOCKED) --open $(ABSTRACT_OPEN)

$(HANDOFF_LEF): $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) $(FLOW_DIR)/abstract_lef.py
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/abstract_lef.py antenna --abstract $< --def $(FINAL_DEF) \
	    $(foreach lef,$(LEFS),--cell-lef $(lef)) --out $@.new
	$(call abstract_check_command,$@.new) || { rm -f $@.new; exit 1; }
	mv $@.new $@

abstract_check: $(ABSTRACT_LEF) $(FINAL_DEF)
	$(call abstract_check_command,$(ABSTRACT_LEF))

# SCAN CHAINS
# Test mode bypasses the reset synchronizers, so both resets act directly
# and must stay released while the chains shift.
HANDOFF_SCAN_CHAINS := $(shell sed -n 's/^set scan_chains *\([0-9]*\).*/\1/p' $(FLOW_DIR)/settings.tcl)

$(HANDOFF_SCAN): $(HANDOFF_DIR)/$(TOP).v $(SCAN_REPORT) $(SDC_SHIFT) $(SDC_SHARED) \
                 $(FLOW_DIR)/scan_definition.py checks/scan_chains.py
	python3 $(FLOW_DIR)/scan_definition.py --netlist $< $(foreach lef,$(LEFS),--lef $(lef)) \
	    --chains $(HANDOFF_SCAN_CHAINS) --sdc $(SDC_SHIFT) --sdc $(SDC_SHARED) \
	    --hold rst_n=1 --hold ctrl_rst_n=1 --stitch-report $(SCAN_REPORT) --out $@.new
	mv $@.new $@

# SPARE CELLS
# Every spare of the final DEF with its master, place and orientation,
# checked against the list of the spares stage. A second table gives the
# spares left in each cluster.
spare_list: $(HANDOFF_SPARES)

# A release made by a metal-only patch names it in SPARE_PATCH, and the
# list then says what each spare that it took does.
SPARE_PATCH ?=

$(HANDOFF_SPARES) $(HANDOFF_LEFT) &: $(FINAL_DEF) $(SPARES_REPORT) $(FLOW_DIR)/spare_list.py $(SPARE_PATCH)
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/spare_list.py --def $(FINAL_DEF) --expect $(SPARES_REPORT) \
	    --out $(HANDOFF_SPARES) --left $(HANDOFF_LEFT) $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))

# POWER
# gzip leaves out the name and time of the dump, so that the archive
# depends on its content alone.
# The runs of the other grade are made by a make of its own at that grade,
# once the layout is complete.
$(HANDOFF_DIR)/power/%.rpt: $(BUILD)/power_routed_%.rpt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/power/%.vcd.gz: $(BUILD)/power_routed_%.vcd
	mkdir -p $(@D)
	gzip -n -c $< > $@.new
	mv $@.new $@

$(HANDOFF_DIR)/power/%/summary.txt: $(BUILD)/power_routed_%/ratio.rpt
	mkdir -p $(@D)
	cp $< $@

define other_grade_power
$(BUILD)/power_routed_$(1)/ratio.rpt $(foreach run,$(POWER_RUNS),$(BUILD)/power_routed_$(1)/$(run).rpt $(BUILD)/power_routed_$(1)/$(run).vcd) &: \
        $(FINAL_DB) $(FINAL_V) $(FINAL_SPEF) FORCE
	$$(MAKE) --no-print-directory power_routed SPEED_GRADE=$(1)
endef
$(foreach grade,$(filter-out $(SPEED_GRADE),$(SPEED_GRADES)),$(eval $(call other_grade_power,$(grade))))

# RECORD AND CHECK
# The manifest and the power summary of an accepted build of the current
# release are committed (make handoff_record). The check builds
# every stage again in a folder of its own, from synthesis on, and
# compares. The sub-make must not inherit the folders
# that this one exports, or it would write into this build.
HANDOFF_CHECK_BUILD = $(BUILD)/handoff_work/check
HANDOFF_EXPORTS     = FLOW_DIR LAYOUT_DIR NETLIST SDC_FUNC SDC_BIST SDC_SHIFT LANES LAYOUT_THREADS \
                      ROUTE_START ROUTE_DIR ROUTE_IDEAL_CLOCKS ROUTE_THREADS VIEWS_DIR

handoff_record: $(HANDOFF_MANIFEST)
	mkdir -p $(HANDOFF_RECORD)
	cp $(HANDOFF_MANIFEST) $(HANDOFF_RECORD)/MANIFEST.sha256
	$(foreach grade,$(SPEED_GRADES),cp $(HANDOFF_DIR)/power/$(grade)/summary.txt $(HANDOFF_RECORD)/power_summary_$(grade).txt;)

handoff_check:
	rm -rf $(HANDOFF_CHECK_BUILD)
	env $(foreach name,$(HANDOFF_EXPORTS),-u $(name)) $(MAKE) --no-print-directory handoff BUILD=$(HANDOFF_CHECK_BUILD)
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(HANDOFF_RECORD)/MANIFEST.sha256 \
	    --built $(HANDOFF_CHECK_BUILD)/handoff/MANIFEST.sha256
	$(foreach grade,$(SPEED_GRADES),cmp $(HANDOFF_RECORD)/power_summary_$(grade).txt $(HANDOFF_CHECK_BUILD)/handoff/power/$(grade)/summary.txt &&) true

# A build folder must hold every output of the flow, so that a build
# elsewhere never writes into this one.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
$(foreach folder,$(LAYOUT_DIR) $(ROUTE_DIR) $(VIEWS_DIR),$(if $(filter $(BUILD)/%,$(folder)),,\
    $(error $(folder) is outside the build folder $(BUILD))))
endif
