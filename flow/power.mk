POWER_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

BUILD          ?= build
TOP            ?= saffron_roi
SDC_FUNC       ?= constraints/func.sdc
SDC_SHARED     ?= constraints/common.sdc
LANES          ?= 5
TOOLS_DIR      ?= tools
LAYOUT_DIR     ?= $(BUILD)/layout
DETAIL_DB      ?= $(LAYOUT_DIR)/5_detail_place.odb
LAYOUT_THREADS ?= 4

include $(TOOLS_DIR)/sim_activity.mk

POWER_DIR     := $(BUILD)/power
POWER_NETLIST := $(POWER_DIR)/$(TOP)_placed.v
POWER_RUNS    := idle partial workload
POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt)
POWER_LOGS    := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).log)
POWER_DUMPS   := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)
POWER_TABLE   := $(POWER_DIR)/ratio.rpt
POWER_STAMP   := $(POWER_DIR)/inputs.hash

# GATE-LEVEL SOURCES
POWER_BENCH     := tb/saffron_roi_tb.sv
POWER_BENCH_TOP := saffron_roi_tb
POWER_SCOPE     := $(POWER_BENCH_TOP)/dut
POWER_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAMS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
POWER_MODELS    := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(foreach macro,$(POWER_SRAMS),$(POWER_KIT)/sg13g2_sram/verilog/$(macro).v) \
                   $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_FILES     := $(POWER_DIR)/gate.f

# A step writes its log and shows the end of it when it fails.
# $(1) command, $(2) log
power_step = $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
power_env  = FLOW_DIR=$(POWER_FLOW_DIR) LAYOUT_DIR=$(LAYOUT_DIR) LANES=$(LANES) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FUNC=$(SDC_FUNC)

.PHONY: power power_netlist clean_power
.SECONDARY: $(POWER_LOGS) $(POWER_DUMPS)

# STAGES
power: $(POWER_TABLE)
	@cat $(POWER_TABLE)
power_netlist: $(POWER_NETLIST)

# The runs redo when the content of their inputs changes, never on dates
# alone, because a layout call can rewrite the placed database unchanged.
POWER_INPUTS = $(DETAIL_DB) $(SDC_FUNC) $(SDC_SHARED) $(POWER_BENCH) $(wildcard tests/cases/*.mem) \
               $(POWER_FLOW_DIR)/power.tcl $(POWER_FLOW_DIR)/power.mk $(TOOLS_DIR)/sim_activity.mk

$(POWER_STAMP): $(DETAIL_DB) FORCE
	$(call hash_stamp,$(POWER_INPUTS),$(LAYOUT_VERSION) $(SIM_VERSION))

$(POWER_NETLIST): $(POWER_STAMP)
	$(power_env) POWER_NETLIST=$@ $(call power_step,$(LAYOUT) $(POWER_FLOW_DIR)/power.tcl,$(POWER_DIR)/netlist.log)

$(POWER_FILES): $(POWER_NETLIST)
	printf '%s\n' $(POWER_BENCH) $(POWER_NETLIST) $(POWER_MODELS) > $@

# One simulation gives both the window figures and the dump of a run.
$(POWER_DIR)/%.log $(POWER_DIR)/%.vcd: $(POWER_FILES)
	$(call power_step,$(call sim_activity,$(POWER_BENCH_TOP),$(POWER_FILES),$*,$(POWER_DIR)/$*.vcd),$(POWER_DIR)/$*.log)

$(POWER_REPORTS): $(POWER_DIR)/%.rpt: $(POWER_DIR)/%.log $(POWER_DIR)/%.vcd
	$(power_env) POWER_RUN=$* RUN_LOG=$(POWER_DIR)/$*.log ACTIVITY_FILE=$(POWER_DIR)/$*.vcd ACTIVITY_SCOPE=$(POWER_SCOPE) POWER_REPORT=$@ \
	    $(call power_step,$(LAYOUT) $(POWER_FLOW_DIR)/power.tcl,$(POWER_DIR)/$*_power.log)

# A missed target leaves no table, so the next call checks again.
$(POWER_TABLE): $(POWER_REPORTS) $(POWER_FLOW_DIR)/power_ratio.py
	python3 $(POWER_FLOW_DIR)/power_ratio.py --idle $(POWER_DIR)/idle.rpt --partial $(POWER_DIR)/partial.rpt \
	    --full $(POWER_DIR)/workload.rpt --out $@ || { rm -f $@; exit 1; }

# CLEAN
clean_power:
	rm -f $(POWER_STAMP) $(POWER_NETLIST) $(POWER_FILES) $(POWER_LOGS) $(POWER_DUMPS) $(POWER_REPORTS) $(POWER_TABLE) \
	    $(POWER_DIR)/*_power.log $(POWER_DIR)/netlist.log
