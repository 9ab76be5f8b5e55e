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

# The routed design as the flow leaves it
FINAL_DB      ?= $(LAYOUT_DIR)/final.odb
FINAL_V       ?= $(LAYOUT_DIR)/final.v
FINAL_SPEF    ?= $(LAYOUT_DIR)/final.spef
ROUTED_DIR    := $(BUILD)/power_routed_$(SPEED_GRADE)
ROUTED_REPORTS := $(foreach run,$(POWER_RUNS),$(ROUTED_DIR)/$(run).rpt)
ROUTED_LOGS   := $(foreach run,$(POWER_RUNS),$(ROUTED_DIR)/$(run).log)
ROUTED_DUMPS  := $(foreach run,$(POWER_RUNS),$(ROUTED_DIR)/$(run).vcd)
ROUTED_TABLE  := $(ROUTED_DIR)/ratio.rpt
ROUTED_STAMP  := $(ROUTED_DIR)/inputs.hash
ROUTED_FILES  := $(ROUTED_DIR)/gate.f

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

# The bench runs at the clock period of the grade that SPEED_GRADE names.
POWER_PERIOD = $(call grade_period,$(SPEED_GRADE))
power_test   = $(1) +period_ns=$(or $(POWER_PERIOD),$(error no clock period for speed grade $(SPEED_GRADE)))

# A step writes its log and shows the end of it when it fails.
# $(1) command, $(2) log
power_step = $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
power_env  = FLOW_DIR=$(POWER_FLOW_DIR) LAYOUT_DIR=$(LAYOUT_DIR) LANES=$(LANES) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FUNC=$(SDC_FUNC)

.PHONY: power power_netlist power_routed power_breakdown clean_power clean_power_routed
.SECONDARY: $(POWER_LOGS) $(POWER_DUMPS) $(ROUTED_LOGS) $(ROUTED_DUMPS)

# STAGES
power: $(POWER_TABLE)
	@cat $(POWER_TABLE)
power_netlist: $(POWER_NETLIST)
power_routed: $(ROUTED_TABLE)
	@cat $(ROUTED_TABLE)

# The runs redo when the content of their inputs changes, never on dates
# alone, because a layout call can rewrite the placed database unchanged.
POWER_INPUTS = $(DETAIL_DB) $(SDC_FUNC) $(SDC_SHARED) $(POWER_BENCH) $(wildcard tests/cases/*.mem) \
               $(POWER_FLOW_DIR)/power.tcl $(POWER_FLOW_DIR)/power.mk $(TOOLS_DIR)/sim_activity.mk

$(POWER_STAMP): $(DETAIL_DB) FORCE
	$(call hash_stamp,$(POWER_INPUTS) $(SDC_GRADE),grade=$(SPEED_GRADE) $(LAYOUT_VERSION) $(SIM_VERSION))

$(POWER_NETLIST): $(POWER_STAMP)
	$(power_env) POWER_STAGE=placement POWER_NETLIST=$@ $(call power_step,$(LAYOUT) $(POWER_FLOW_DIR)/power.tcl,$(POWER_DIR)/netlist.log)

$(POWER_FILES): $(POWER_NETLIST)
	printf '%s\n' $(POWER_BENCH) $(POWER_NETLIST) $(POWER_MODELS) > $@

# One simulation gives both the window figures and the dump of a run.
$(POWER_DIR)/%.log $(POWER_DIR)/%.vcd: $(POWER_FILES)
	$(call power_step,$(call sim_activity,$(POWER_BENCH_TOP),$(POWER_FILES),$(call power_test,$*),$(POWER_DIR)/$*.vcd),$(POWER_DIR)/$*.log)

$(POWER_REPORTS): $(POWER_DIR)/%.rpt: $(POWER_DIR)/%.log $(POWER_DIR)/%.vcd
	$(power_env) POWER_STAGE=placement GATE_NETLIST=$(POWER_NETLIST) POWER_RUN=$* RUN_LOG=$(POWER_DIR)/$*.log \
	    ACTIVITY_FILE=$(POWER_DIR)/$*.vcd ACTIVITY_SCOPE=$(POWER_SCOPE) POWER_REPORT=$@ \
	    $(call power_step,$(LAYOUT) $(POWER_FLOW_DIR)/power.tcl,$(POWER_DIR)/$*_power.log)

# A missed target leaves no table, so the next call checks again.
$(POWER_TABLE): $(POWER_REPORTS) $(POWER_FLOW_DIR)/power_ratio.py
	python3 $(POWER_FLOW_DIR)/power_ratio.py --stage placement --idle $(POWER_DIR)/idle.rpt \
	    --partial $(POWER_DIR)/partial.rpt --full $(POWER_DIR)/workload.rpt --out $@ || { rm -f $@; exit 1; }

# ROUTED DESIGN
# The flow's final netlist is simulated as it stands, and the power script
# reads the final database with the extracted parasitics.
ROUTED_INPUTS = $(FINAL_DB) $(FINAL_V) $(FINAL_SPEF) $(SDC_FUNC) $(SDC_SHARED) $(POWER_BENCH) \
                $(wildcard tests/cases/*.mem) $(POWER_FLOW_DIR)/power.tcl $(POWER_FLOW_DIR)/power.mk \
                $(TOOLS_DIR)/sim_activity.mk

$(ROUTED_STAMP): $(FINAL_DB) $(FINAL_V) $(FINAL_SPEF) FORCE
	$(call hash_stamp,$(ROUTED_INPUTS) $(SDC_GRADE),grade=$(SPEED_GRADE) $(LAYOUT_VERSION) $(SIM_VERSION))

$(ROUTED_FILES): $(ROUTED_STAMP)
	printf '%s\n' $(POWER_BENCH) $(FINAL_V) $(POWER_MODELS) > $@

$(ROUTED_DIR)/%.log $(ROUTED_DIR)/%.vcd: $(ROUTED_FILES)
	$(call power_step,$(call sim_activity,$(POWER_BENCH_TOP),$(ROUTED_FILES),$(call power_test,$*),$(ROUTED_DIR)/$*.vcd),$(ROUTED_DIR)/$*.log)

$(ROUTED_REPORTS): $(ROUTED_DIR)/%.rpt: $(ROUTED_DIR)/%.log $(ROUTED_DIR)/%.vcd
	$(power_env) POWER_STAGE=routed POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_SPEF) GATE_NETLIST=$(FINAL_V) \
	    POWER_RUN=$* RUN_LOG=$(ROUTED_DIR)/$*.log ACTIVITY_FILE=$(ROUTED_DIR)/$*.vcd ACTIVITY_SCOPE=$(POWER_SCOPE) \
	    POWER_REPORT=$@ $(call power_step,$(LAYOUT) $(POWER_FLOW_DIR)/power.tcl,$(ROUTED_DIR)/$*_power.log)

$(ROUTED_TABLE): $(ROUTED_REPORTS) $(POWER_FLOW_DIR)/power_ratio.py
	python3 $(POWER_FLOW_DIR)/power_ratio.py --stage routed --idle $(ROUTED_DIR)/idle.rpt \
	    --partial $(ROUTED_DIR)/partial.rpt --full $(ROUTED_DIR)/workload.rpt --out $@ || { rm -f $@; exit 1; }

# BREAKDOWN
# The routed runs' power split by source: clock tree above and below the
# gates, pixel stage flops, stream repeaters by leg, and every stream net.
ROUTED_BREAKDOWNS := $(foreach run,$(POWER_RUNS),$(ROUTED_DIR)/$(run)_breakdown.tsv)

STREAM_LAYERS := $(ROUTED_DIR)/idle_stream_layers.txt

power_breakdown: $(ROUTED_BREAKDOWNS) $(STREAM_LAYERS)
	@sed -n '1,/^total/p' $(ROUTED_DIR)/idle_breakdown.tsv

$(STREAM_LAYERS): $(ROUTED_DIR)/idle_breakdown.tsv $(LAYOUT_DIR)/final.def $(POWER_FLOW_DIR)/stream_layers.py
	python3 $(POWER_FLOW_DIR)/stream_layers.py --breakdown $< --def $(LAYOUT_DIR)/final.def --out $@

$(ROUTED_BREAKDOWNS): $(ROUTED_DIR)/%_breakdown.tsv: $(ROUTED_DIR)/%.rpt $(POWER_FLOW_DIR)/power_breakdown.tcl
	$(power_env) POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_SPEF) POWER_RUN=$* RUN_LOG=$(ROUTED_DIR)/$*.log \
	    ACTIVITY_FILE=$(ROUTED_DIR)/$*.vcd ACTIVITY_SCOPE=$(POWER_SCOPE) BREAKDOWN_REPORT=$@ \
	    $(call power_step,$(LAYOUT) $(POWER_FLOW_DIR)/power_breakdown.tcl,$(ROUTED_DIR)/$*_breakdown.log)

# CLEAN
clean_power:
	rm -f $(POWER_STAMP) $(POWER_NETLIST) $(POWER_FILES) $(POWER_LOGS) $(POWER_DUMPS) $(POWER_REPORTS) $(POWER_TABLE) \
	    $(POWER_DIR)/*_power.log $(POWER_DIR)/netlist.log

clean_power_routed:
	rm -f $(ROUTED_STAMP) $(ROUTED_FILES) $(ROUTED_LOGS) $(ROUTED_DUMPS) $(ROUTED_REPORTS) $(ROUTED_TABLE) \
	    $(ROUTED_DIR)/*_power.log $(ROUTED_DIR)/*_breakdown.tsv $(ROUTED_DIR)/*_breakdown.log $(STREAM_LAYERS)
