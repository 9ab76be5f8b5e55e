# Release 1.2: release 1.1's routed layout, rebuilt in $(BUILD)/layout,
# with the metal-only patch applied in $(RELEASE_DIR). The top Makefile
# gives BUILD, LAYOUT, the 1.1 flow's variables and hash_stamp.

RELEASE_DIR      ?= $(BUILD)/r1_2
RELEASE_SYNTH    := $(RELEASE_DIR)/synth
RELEASE_NETLIST  := $(RELEASE_SYNTH)/$(TOP).v
RELEASE_LAYOUT   := $(RELEASE_DIR)/layout
RELEASE_VIEWS    := $(RELEASE_DIR)/views
RELEASE_PATCH    ?= $(FLOW_DIR)/eco_1_2.tsv
BASE_MANIFEST    ?= handoff/release_1_1/MANIFEST.sha256

BASE_LAYOUT      := $(BUILD)/layout
BASE_DB          := $(BASE_LAYOUT)/final.odb
BASE_GDS         := $(BASE_LAYOUT)/final.gds
START_CHECK      := $(RELEASE_LAYOUT)/start.check
METAL_ECO_DB     := $(RELEASE_LAYOUT)/9_eco.odb
METAL_ECO_REPORT := $(RELEASE_LAYOUT)/reports/eco.rpt

# The release's own flow from the patched database on: final checks,
# GDS, extraction, timing, views, power and own checks. The -o options keep
# make from rebuilding the patched database through the 1.1 stages.
release_make = $(MAKE) LAYOUT_DIR=$(RELEASE_LAYOUT) ROUTE_DIR=$(RELEASE_LAYOUT) VIEWS_DIR=$(RELEASE_VIEWS) \
    -o $(METAL_ECO_DB) -o $(METAL_ECO_REPORT)

.PHONY: release_1_1 release_1_2 release_synth release_difference release_equiv release_layers metal_eco start_check

# RELEASE 1.1
release_1_1: route
	python3 $(FLOW_DIR)/manifest.py file --manifest $(BASE_MANIFEST) --name $(TOP).gds --path $(BASE_GDS)

# RELEASE 1.2 SYNTHESIS
# The changed RTL, synthesized alone, is the reference of the equivalence
# checks. The layout keeps release 1.1's netlist with the patch.
release_synth:
	$(MAKE) synth SYNTH_DIR=$(RELEASE_SYNTH) SYNTH_RTL="$(RTL_FILES)"

# LOGIC DIFFERENCE
# Release 1.1's netlist checked against the changed RTL's reference must
# differ (exit 1), and the differing points and the registers without a
# namesake in 1.1 are what the patch adds.
release_difference: release_synth
	mkdir -p $(RELEASE_DIR)/difference
	$(EQUIV_RUN) $(RELEASE_DIR)/difference $(RELEASE_SYNTH)/reference.v $(NETLIST) $(RELEASE_SYNTH)/stages \
	    $(THREADS) $(SLOW_LIBS) > $(RELEASE_DIR)/difference/run.log 2>&1; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "the check ended with $$status, not 1"; exit 1; fi
	$(EQUIV_DIFFERENCE) --report $(RELEASE_DIR)/difference/report.json --reference $(RELEASE_SYNTH)/reference.v \
	    --candidate $(NETLIST) | tee $(RELEASE_DIR)/difference.txt

release_equiv: release_synth metal_eco
	$(release_make) final
	$(MAKE) equiv SYNTH_DIR=$(RELEASE_SYNTH) SYNTH_RTL="$(RTL_FILES)" EQUIV_DIR=$(RELEASE_DIR)/equiv \
	    EQUIV_NETLIST=$(RELEASE_LAYOUT)/final.v

# The release's own make call reaches the patched database as its route
# stage's result and must not see these rules.
ifneq ($(abspath $(ROUTE_DIR)),$(abspath $(RELEASE_LAYOUT)))

# START LAYOUT
# The patch starts only from release 1.1's GDS as released. The check runs
# every time and rewrites its result only when the result changes.
start_check: $(START_CHECK)

$(START_CHECK): $(BASE_GDS) $(BASE_MANIFEST) FORCE
	@mkdir -p $(@D)
	@python3 $(FLOW_DIR)/manifest.py file --manifest $(BASE_MANIFEST) --name $(TOP).gds --path $(BASE_GDS) > $@.new \
	    || { cat $@.new; rm -f $@.new $@; exit 1; }
	@cat $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# METAL-ONLY STAGE
# The spare and scan reports of release 1.1 go with the patched database,
# since its cells and chains are the same.
metal_eco: $(METAL_ECO_DB)

$(RELEASE_LAYOUT)/9_eco.hash: $(BASE_DB) $(START_CHECK) FORCE
	$(call hash_stamp,$(BASE_DB) $(START_CHECK) $(RELEASE_PATCH) $(FLOW_DIR)/metal_eco.tcl $(SPARES_REPORT) \
	    $(SCAN_REPORT) $(ROUTE_SETTINGS),$(LAYOUT_VERSION))

$(METAL_ECO_DB) $(METAL_ECO_REPORT) &: $(RELEASE_LAYOUT)/9_eco.hash
	mkdir -p $(RELEASE_LAYOUT)/logs $(RELEASE_LAYOUT)/reports
	cp $(SPARES_REPORT) $(SCAN_REPORT) $(RELEASE_LAYOUT)/reports/
	ECO_START=$(BASE_DB) ECO_PATCH=$(RELEASE_PATCH) ROUTE_DIR=$(RELEASE_LAYOUT) \
	    $(LAYOUT) $(FLOW_DIR)/metal_eco.tcl > $(RELEASE_LAYOUT)/logs/9_eco.log 2>&1 \
	    || { tail -n 25 $(RELEASE_LAYOUT)/logs/9_eco.log; exit 1; }
	@grep '^Metal ECO:' $(RELEASE_LAYOUT)/logs/9_eco.log

endif

release_1_2: release_synth metal_eco
	$(release_make) route

# Any target of the flow on release 1.2, for example
#   make release-own_checks release-power_routed release-handoff
release-%: release_1_2
	$(release_make) $*

# MASKS
# Layer-by-layer XOR of the two releases' GDS. It fails when a base layer
# differs, and names the metal and via masks that do.
release_layers: release_1_2
	$(PYTHON_EXE) $(FLOW_DIR)/gds_layers.py --before $(BASE_GDS) --after $(RELEASE_LAYOUT)/final.gds --top $(TOP) \
	    --out $(RELEASE_LAYOUT)/reports/gds_layers.tsv
