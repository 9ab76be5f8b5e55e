# RELEASE 1.4
# A functional change on release 1.3's routed layout, which make rebuilds
# in $(BUILD)/layout from the unchanged RTL and scripts. The RTL change is
# a patch in eco/ applied to a copy, and the layout change a metal-only
# patch of spare and tie pins. Everything of 1.4 is made in $(ECO_DIR) by
# the flow's own rules, called with that folder as its build folder. The
# top Makefile gives BUILD, THREADS, TOP, FLOW_DIR, RTL_FILES, LAYOUT and
# hash_stamp, and releases.mk gives RELEASE_UNSET.

ECO_DIR        ?= $(BUILD)/r1_4
ECO_RTL_DIR     = $(ECO_DIR)/rtl
ECO_RTL_FILES   = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_RTL_PATCH   = eco/rtl.patch
ECO_DESIGN      = $(ECO_DIR)/design.json
ECO_LAYOUT      = $(ECO_DIR)/layout
ECO_PATCH       = eco/release_1_4.tsv
ECO_START_DB    = $(BUILD)/layout/final.odb
ECO_START_GDS   = $(BUILD)/layout/final.gds
ECO_START_DEF   = $(BUILD)/layout/final.def
ECO_START_CHECK = $(ECO_LAYOUT)/start.check
PATCHED_DB      = $(ECO_LAYOUT)/9_eco.odb
PATCHED_REPORT  = $(ECO_LAYOUT)/reports/eco.rpt
ECO_SIGNOFF     = signoff run signoff/$(TOP)_eco.toml
RELEASE_MANIFEST_1_3 ?= handoff/release_1_3/MANIFEST.sha256

# Release 1.4 delivers the constraints of capture mode too. Its own checks
# leave out the placement check of release 1.3, whose cells and places the
# patch keeps (the ECO stage fails on any changed cell).
ECO_SDC_MODES   = func shift bist capture
ECO_OWN_CHECKS  = check_scan check_reset check_clocks check_reset_paths

.PHONY: eco_rtl eco_start_check metal_eco release_1_4 release_equiv release_layers eco_signoff eco_bench

release_1_4 release-% release_equiv eco_signoff: MAKEOVERRIDES =

# $(1) targets and variables. The patched database and the spare and scan
# reports copied from release 1.3 are marked old, so that the flow never
# makes them again through the stages before the ECO.
eco_make = env $(foreach name,$(RELEASE_UNSET),-u $(name)) $(MAKE) --no-print-directory \
    THREADS=$(THREADS) BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" SDC_MODES="$(ECO_SDC_MODES)" \
    OWN_CHECKS="$(ECO_OWN_CHECKS)" SPARE_PATCH=$(ECO_PATCH) SIGNOFF="$(ECO_SIGNOFF)" PATCH_BASE_DEF=$(ECO_START_DEF) \
    -o $(PATCHED_DB) -o $(PATCHED_REPORT) -o $(ECO_LAYOUT)/reports/spares.txt -o $(ECO_LAYOUT)/reports/scan_chains.txt $(1)

# PATCHED RTL
# The copy is made again whenever the RTL or the patch changes. The design
# file of the ECO's sign-off configuration names the copy.
eco_rtl: $(ECO_DESIGN)

$(ECO_DIR)/rtl.hash: FORCE
	$(call hash_stamp,$(RTL_FILES) $(ECO_RTL_PATCH) design.json,$(ECO_RTL_DIR))

$(ECO_RTL_FILES) $(ECO_DESIGN) &: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_RTL_DIR) $(ECO_DIR)/patch && mkdir -p $(ECO_DIR)/patch
	cp -r rtl $(ECO_DIR)/patch/
	cd $(ECO_DIR)/patch && patch -p0 --no-backup-if-mismatch -s < $(CURDIR)/$(ECO_RTL_PATCH)
	mv $(ECO_DIR)/patch/rtl $(ECO_RTL_DIR) && rm -rf $(ECO_DIR)/patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_RTL_DIR) $(ECO_DESIGN)

# START LAYOUT
# The patch starts only from release 1.3's GDS as released. The check runs
# every time and rewrites its result only when the result changes.
eco_start_check: $(ECO_START_CHECK)

$(ECO_START_CHECK): $(ECO_START_GDS) $(RELEASE_MANIFEST_1_3) FORCE
	@mkdir -p $(@D)
	@python3 $(FLOW_DIR)/manifest.py file --manifest $(RELEASE_MANIFEST_1_3) --name $(TOP).gds --path $(ECO_START_GDS) > $@.new \
	    || { cat $@.new; rm -f $@.new $@; exit 1; }
	@cat $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# METAL-ONLY STAGE
# The spare and scan reports of release 1.3 go with the patched database,
# since its cells and chains are the same.
metal_eco: $(PATCHED_DB)

$(ECO_LAYOUT)/9_eco.hash: $(ECO_START_DB) $(ECO_START_CHECK) FORCE
	$(call hash_stamp,$(ECO_START_DB) $(ECO_START_CHECK) $(ECO_PATCH) $(FLOW_DIR)/metal_eco.tcl \
	    $(BUILD)/layout/reports/spares.txt $(BUILD)/layout/reports/scan_chains.txt $(ROUTE_SETTINGS),$(LAYOUT_VERSION))

$(PATCHED_DB) $(PATCHED_REPORT) &: $(ECO_LAYOUT)/9_eco.hash
	mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	cp $(BUILD)/layout/reports/spares.txt $(BUILD)/layout/reports/scan_chains.txt $(ECO_LAYOUT)/reports/
	ECO_START=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH) LAYOUT_DIR=$(ECO_LAYOUT) ROUTE_DIR=$(ECO_LAYOUT) \
	    $(LAYOUT) $(FLOW_DIR)/metal_eco.tcl > $(ECO_LAYOUT)/logs/9_eco.log 2>&1 \
	    || { tail -n 25 $(ECO_LAYOUT)/logs/9_eco.log; exit 1; }
	@grep '^Metal ECO:' $(ECO_LAYOUT)/logs/9_eco.log

# SYNTHESIS, LAYOUT AND VIEWS
# The patched RTL's netlist is the ECO's sign-off netlist and the reference
# of its equivalence check.
release_1_4: eco_rtl metal_eco
	$(call eco_make,synth route)

# Any target of the flow on release 1.4, for example
#   make release-own_checks release-power_routed release-handoff
release-%: release_1_4
	$(call eco_make,$*)

# EQUIVALENCE
# The patched RTL, synthesized alone, is the reference, and the routed
# netlist of the patched layout the candidate.
release_equiv: release_1_4
	$(call eco_make,equiv EQUIV_NETLIST=$(ECO_LAYOUT)/final.v)

# MASKS
# Layer-by-layer XOR of the two releases' GDS. It fails when a base layer
# differs, and names the metal and via masks that do.
release_layers: release_1_4
	$(PYTHON_EXE) $(FLOW_DIR)/gds_layers.py --before $(ECO_START_GDS) --after $(ECO_LAYOUT)/final.gds --top $(TOP) \
	    --out $(ECO_LAYOUT)/reports/gds_layers.tsv

# SIGN-OFF
# The ECO's own configuration, with the frozen table started from release
# 1.3's final DEF.
eco_signoff: release_1_4
	$(ECO_SIGNOFF) --out $(ECO_DIR)/signoff

# RESET CASES
# The patched bench's reset cases on the patched RTL and on the patched
# layout's netlist, which the locked bench does not reach.
eco_bench: release_1_4
	$(MAKE) --no-print-directory eco_bench_rtl
	$(MAKE) --no-print-directory eco_bench_netlist ECO_BENCH_NETLIST=$(ECO_LAYOUT)/final.v
