# Layout through the clock tree. The top Makefile gives BUILD, NETLIST,
# SDC_FUNC and LANES, and the tools include gives LAYOUT and OPENROAD.

BUILD     ?= build
NETLIST   ?= $(BUILD)/synth/saffron_roi.v
SDC_FUNC  ?= constraints/func.sdc
SDC_BIST  ?= $(dir $(SDC_FUNC))bist.sdc
SDC_SHIFT ?= $(dir $(SDC_FUNC))shift.sdc
LANES     ?= 5
LAYOUT    ?= openroad -threads 4 -exit
OPENROAD  ?= openroad -threads 4 -exit

# Every layout run uses four threads, whatever THREADS says, so that runs repeat.
LAYOUT_THREADS := 4

FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_LOG := $(LAYOUT_DIR)/logs

export FLOW_DIR LAYOUT_DIR NETLIST SDC_FUNC SDC_BIST SDC_SHIFT LANES LAYOUT_THREADS

FLOOR_DB  := $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB   := $(LAYOUT_DIR)/2_scan.odb
GRID_DB   := $(LAYOUT_DIR)/3_power_grid.odb
GLOBAL_DB := $(LAYOUT_DIR)/4_global_place.odb
STITCH_DB := $(LAYOUT_DIR)/4_scan_stitch.odb
SPARES_DB := $(LAYOUT_DIR)/4_spares.odb
SPARES_REPORT := $(LAYOUT_DIR)/reports/spares.txt
TREES_DB  := $(LAYOUT_DIR)/4_signal_trees.odb
TREES_REPORT  := $(LAYOUT_DIR)/reports/signal_trees.txt
DETAIL_DB := $(LAYOUT_DIR)/5_detail_place.odb
PLACED    := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v
PICTURE   := $(LAYOUT_DIR)/reports/placed.png
CTS_DB    := $(LAYOUT_DIR)/6_cts.odb
CTS_DEF   := $(LAYOUT_DIR)/6_cts.def
CTS_NETLIST := $(LAYOUT_DIR)/6_cts.v
SCAN_REPORT := $(LAYOUT_DIR)/reports/scan_chains.txt
SETTINGS  := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/flow.mk

# A step writes its log and shows the end of it when it fails.
# $(1) command, $(2) script, $(3) log name
run_step = $(1) $(FLOW_DIR)/$(2) > $(LAYOUT_LOG)/$(3).log 2>&1 || { tail -n 25 $(LAYOUT_LOG)/$(3).log; exit 1; }

# The floorplan check of stage $(1), which removes $(2) on a miss
run_check = CHECK_STAGE=$(1) $(LAYOUT) $(FLOW_DIR)/check_floorplan.tcl > $(LAYOUT_LOG)/$(1)_check.log 2>&1 \
    || { grep -E '^(MISS|Check)' $(LAYOUT_LOG)/$(1)_check.log; tail -n 5 $(LAYOUT_LOG)/$(1)_check.log; $(if $(2),rm -f $(2);) exit 1; }

.PHONY: floorplan scan_swap power_grid global_place scan_stitch spares signal_trees detail_place place \
        floorplan_check place_check place_timing place_picture clean_layout \
        cts cts_check cts_timing

# STAGES
floorplan: $(FLOOR_DB)
scan_swap: $(SCAN_DB)
power_grid: $(GRID_DB)
global_place: $(GLOBAL_DB)
scan_stitch: $(STITCH_DB)
spares: $(SPARES_DB)
signal_trees: $(TREES_DB)
detail_place: $(PLACED)
place: place_check place_timing place_picture
cts: cts_check cts_timing

$(LAYOUT_LOG):
	mkdir -p $@

# A stage reruns when the content of its inputs changes, never on dates
# alone: each database depends on a stamp that holds the hash of its inputs
# (hash_stamp of the top Makefile). A stage that fails its check loses its
# database, so make runs it again.
STAMP = $(LAYOUT_DIR)/$(1).hash

$(call STAMP,1_floorplan): $(NETLIST) FORCE | $(LAYOUT_LOG)
	$(call hash_stamp,$(NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tsv $(FLOW_DIR)/check_floorplan.tcl $(SETTINGS),LANES=$(LANES) $(LAYOUT_VERSION))

$(FLOOR_DB): $(call STAMP,1_floorplan)
	$(call run_step,$(LAYOUT),floorplan.tcl,1_floorplan)
	$(call run_check,1_floorplan,$@)

$(call STAMP,2_scan): $(FLOOR_DB) FORCE
	$(call hash_stamp,$(FLOOR_DB) $(FLOW_DIR)/scan_swap.tcl $(SETTINGS),$(LAYOUT_VERSION))

$(SCAN_DB): $(call STAMP,2_scan)
	$(call run_step,$(LAYOUT),scan_swap.tcl,2_scan)

$(call STAMP,3_power_grid): $(SCAN_DB) FORCE
	$(call hash_stamp,$(SCAN_DB) $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/check_floorplan.tcl $(SETTINGS),$(LAYOUT_VERSION))

$(GRID_DB): $(call STAMP,3_power_grid)
	$(call run_step,$(LAYOUT),power_grid.tcl,3_power_grid)
	$(call run_check,3_power_grid,$@)

$(call STAMP,4_global_place): $(GRID_DB) FORCE
	$(call hash_stamp,$(GRID_DB) $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(FLOW_DIR)/global_place.tcl $(SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION))

$(GLOBAL_DB): $(call STAMP,4_global_place)
	$(call run_step,$(LAYOUT),global_place.tcl,4_global_place)

$(call STAMP,4_scan_stitch): $(GLOBAL_DB) FORCE
	$(call hash_stamp,$(GLOBAL_DB) $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(FLOW_DIR)/scan_stitch.tcl $(SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION))

$(STITCH_DB) $(SCAN_REPORT) &: $(call STAMP,4_scan_stitch)
	$(call run_step,$(LAYOUT),scan_stitch.tcl,4_scan_stitch)

# Spare cells for metal-only fixes, after the chains are stitched, so that
# no chain takes a spare flop
$(call STAMP,4_spares): $(STITCH_DB) FORCE
	$(call hash_stamp,$(STITCH_DB) $(FLOW_DIR)/spares.tcl $(SETTINGS),$(LAYOUT_VERSION))

$(SPARES_DB) $(SPARES_REPORT) &: $(call STAMP,4_spares)
	$(call run_step,$(LAYOUT),spares.tcl,4_spares)

# Planned trees of the synchronized resets and the scan enable, held from
# every later repair
$(call STAMP,4_signal_trees): $(SPARES_DB) FORCE
	$(call hash_stamp,$(SPARES_DB) $(FLOW_DIR)/signal_trees.tcl $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION))

$(TREES_DB) $(TREES_REPORT) &: $(call STAMP,4_signal_trees)
	$(call run_step,$(LAYOUT),signal_trees.tcl,4_signal_trees)

$(call STAMP,5_detail_place): $(TREES_DB) FORCE
	$(call hash_stamp,$(TREES_DB) $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(FLOW_DIR)/detail_place.tcl $(SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION))

$(DETAIL_DB) $(PLACED) $(PLACED_NETLIST) &: $(call STAMP,5_detail_place)
	$(call run_step,$(LAYOUT),detail_place.tcl,5_detail_place)

$(call STAMP,6_cts): $(DETAIL_DB) FORCE
	$(call hash_stamp,$(DETAIL_DB) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(SDC_GRADE) $(FLOW_DIR)/cts.tcl $(SETTINGS),grade=$(LAYOUT_GRADE) $(LAYOUT_VERSION))

$(CTS_DB) $(CTS_DEF) $(CTS_NETLIST) &: $(call STAMP,6_cts)
	$(call run_step,$(LAYOUT),cts.tcl,6_cts)

# CHECKS AND REPORTS
floorplan_check: $(FLOOR_DB)
	$(call run_check,1_floorplan)

place_check: $(DETAIL_DB)
	$(call run_check,5_detail_place)

place_timing: $(DETAIL_DB) $(SDC_FUNC) $(SDC_BIST) $(SDC_SHIFT) $(FLOW_DIR)/place_timing.tcl
	MODE=func SDC_FILE=$(SDC_FUNC) $(call run_step,$(LAYOUT),place_timing.tcl,timing_func)
	MODE=bist SDC_FILE=$(SDC_BIST) $(call run_step,$(LAYOUT),place_timing.tcl,timing_bist)
	MODE=shift SDC_FILE=$(SDC_SHIFT) $(call run_step,$(LAYOUT),place_timing.tcl,timing_shift)

cts_check: $(CTS_DB)
	$(call run_check,6_cts)

# Each mode is timed on the tree's database at one corner a session, as
# sign-off times it.
cts_timing: $(CTS_DB) $(SDC_FUNC) $(SDC_BIST) $(SDC_SHIFT) $(FLOW_DIR)/cts_timing.tcl
	MODE=func CORNER=slow SDC_FILE=$(SDC_FUNC) $(call run_step,$(LAYOUT),cts_timing.tcl,cts_timing_func_slow)
	MODE=func CORNER=fast SDC_FILE=$(SDC_FUNC) $(call run_step,$(LAYOUT),cts_timing.tcl,cts_timing_func_fast)
	MODE=func CORNER=typ SDC_FILE=$(SDC_FUNC) $(call run_step,$(LAYOUT),cts_timing.tcl,cts_timing_func_typ)
	MODE=bist CORNER=slow SDC_FILE=$(SDC_BIST) $(call run_step,$(LAYOUT),cts_timing.tcl,cts_timing_bist_slow)
	MODE=bist CORNER=fast SDC_FILE=$(SDC_BIST) $(call run_step,$(LAYOUT),cts_timing.tcl,cts_timing_bist_fast)
	MODE=shift CORNER=slow SDC_FILE=$(SDC_SHIFT) $(call run_step,$(LAYOUT),cts_timing.tcl,cts_timing_shift_slow)
	MODE=shift CORNER=fast SDC_FILE=$(SDC_SHIFT) $(call run_step,$(LAYOUT),cts_timing.tcl,cts_timing_shift_fast)

place_picture: $(PICTURE)

$(call STAMP,picture): $(PLACED) FORCE
	$(call hash_stamp,$(PLACED) $(FLOW_DIR)/picture.tcl,picture)

$(PICTURE): $(call STAMP,picture)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED) IMAGE_FILE=$@ $(call run_step,$(OPENROAD),picture.tcl,picture)

clean_layout:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(CTS_NETLIST) $(LAYOUT_DIR)/reports $(LAYOUT_LOG)

# ROUTING, FINISHING AND HAND-OFF VIEWS
-include $(FLOW_DIR)/finish.mk
