CHECKS_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_DIR := $(BUILD)/checks

include tools/sim_checks.mk
include $(CHECKS_SRC)/ir_share.mk

# INPUTS
# The netlist and database of the last layout stage that exists.
CHECK_NETLIST     ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/6_cts.v $(LAYOUT_DIR)/placed.v) $(LAYOUT_DIR)/final.v)
CHECK_CLOCK_DB    ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.odb) $(LAYOUT_DIR)/6_cts.odb)
CHECK_SCAN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains.txt
CHECK_TIMEOUT     ?= 900

# The scan port width of the netlist, which grows with the lane count
CHECK_SCAN_CHAINS ?= $(shell sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' $(CHECK_NETLIST) 2>/dev/null | awk '{print $$1 + 1}')

CHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAMS  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(foreach macro,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: check_scan check_reset check_clocks check_reset_paths own_checks

$(CHECKS_DIR):
	mkdir -p $@

# SCAN SHIFT
# The chain report is checked against the netlist first. The simulation
# still runs after a miss there, as long as every chain has a length, so
# that the log shows what the chains really hold.
SCAN_LOG     := $(CHECKS_DIR)/scan.log
SCAN_LENGTHS := $(CHECKS_DIR)/scan_lengths.hex

check_scan: | $(CHECKS_DIR)
	@rm -f $(SCAN_LENGTHS)
	@printf '%s\n' $(CHECKS_SRC)/scan_shift_tb.sv $(CHECK_NETLIST) $(CHECK_MODELS) > $(CHECKS_DIR)/scan.f
	@echo "netlist $(CHECK_NETLIST), chain report $(CHECK_SCAN_REPORT)" > $(SCAN_LOG)
	@test -n "$(CHECK_SCAN_CHAINS)" || { echo "MISS no scan_in port found in $(CHECK_NETLIST)" | tee -a $(SCAN_LOG); exit 1; }
	@python3 $(CHECKS_SRC)/scan_chains.py --report $(CHECK_SCAN_REPORT) --netlist $(CHECK_NETLIST) \
	    --chains $(CHECK_SCAN_CHAINS) --lengths $(SCAN_LENGTHS) >> $(SCAN_LOG) 2>&1; chains=$$?; \
	if [ -s $(SCAN_LENGTHS) ]; then \
	    timeout $(CHECK_TIMEOUT) $(call sim_check,scan_shift_tb,$(CHECKS_DIR)/scan.f,+lengths=$(SCAN_LENGTHS),SCAN_CHAINS=$(CHECK_SCAN_CHAINS)) >> $(SCAN_LOG) 2>&1; \
	    sim=$$?; \
	else \
	    sim=1; \
	fi; \
	grep -E '^(netlist|CHAINS|NETLIST|LATCHES|MISS|SCAN FAIL|SCAN PASS)|scan_out is|Traceback|Error' $(SCAN_LOG); \
	[ $$chains -eq 0 ] && [ $$sim -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_LOG)

# RESET FROM X
# The same bench runs on the netlist and on the RTL, which keeps its default
# parameters. The RTL needs the kit's models for the cells that it
# instantiates.
check_reset: | $(CHECKS_DIR)
	@printf '%s\n' $(CHECKS_SRC)/reset_check_tb.sv $(CHECK_NETLIST) $(CHECK_MODELS) > $(CHECKS_DIR)/reset_netlist.f
	@printf '%s\n' $(CHECKS_SRC)/reset_check_tb.sv $(RTL_FILES) $(CHECK_MODELS) > $(CHECKS_DIR)/reset_rtl.f
	@test -n "$(CHECK_SCAN_CHAINS)" || { echo "MISS no scan_in port found in $(CHECK_NETLIST)"; exit 1; }
	@status=0; \
	for view in netlist rtl; do \
	    log=$(CHECKS_DIR)/reset_$$view.log; \
	    if [ $$view = netlist ]; then chains=$(CHECK_SCAN_CHAINS); else chains=20; fi; \
	    timeout $(CHECK_TIMEOUT) $(call sim_check,reset_check_tb,$(CHECKS_DIR)/reset_$$view.f,,SCAN_CHAINS=$$chains) > $$log 2>&1 || status=1; \
	    grep -q '^RESET PASS' $$log || status=1; \
	    echo "$$view:"; \
	    grep -E '^RESET FAIL at' $$log | head -n 8; \
	    grep -E '^RESET (INFO|PASS|FAIL:)|[Ee]rror' $$log || tail -n 5 $$log; \
	done; \
	exit $$status

# CLOCK TREE
# A routed layout is read with the sign-off extraction of each corner
# (maximum RC at slow, nominal at typical, minimum RC at fast), one session
# a corner. A layout before routing is read with placement parasitics.
CHECK_CLOCK_CORNERS := slow typ fast
check_clock_spef = $(if $(filter %final.odb,$(CHECK_CLOCK_DB)),$(dir $(CHECK_CLOCK_DB))final_$(1).spef)

check_clocks: | $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clocks*.rpt
	@test -f $(CHECK_CLOCK_DB) || { echo "MISS no clock tree database $(CHECK_CLOCK_DB)" | tee $(CHECKS_DIR)/clocks.log; exit 1; }
	@status=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
	    case $$corner in slow) spef="$(call check_clock_spef,rcmax)";; typ) spef="$(call check_clock_spef,rcnom)";; \
	        *) spef="$(call check_clock_spef,rcmin)";; esac; \
	    CLOCK_DB=$(CHECK_CLOCK_DB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_DIR)/clocks_$$corner.rpt \
	        SDC_FUNC=$(SDC_FUNC) LAYOUT_DIR=$(CHECKS_DIR) \
	        timeout $(CHECK_TIMEOUT) $(LAYOUT) $(CHECKS_SRC)/clock_tree.tcl > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	    if [ -f $(CHECKS_DIR)/clocks_$$corner.rpt ]; then cat $(CHECKS_DIR)/clocks_$$corner.rpt; \
	    else echo "MISS $$corner: no report"; tail -n 20 $(CHECKS_DIR)/clocks_$$corner.log; status=1; fi; \
	    grep -q "^Clock tree check $$corner: PASS" $(CHECKS_DIR)/clocks_$$corner.rpt 2>/dev/null || status=1; \
	done; \
	exit $$status

# RESET AND SCAN-ENABLE PATHS
# Reset assertion through the flops' clears in every mode, and the scan
# enable as a switching input in shift, on the sign-off extraction of the
# slow and fast corners, one session each.
CHECK_PATHS_MODES  := func bist shift capture
# Both speed grades are judged on the one layout; SPEED_GRADE selects the
# clock periods in the constraints.
CHECK_PATHS_GRADES := 135 115

check_reset_paths: | $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/reset_paths_*.rpt
	@test -f $(LAYOUT_DIR)/final.odb || { echo "MISS no routed database $(LAYOUT_DIR)/final.odb"; exit 1; }
	@status=0; \
	for grade in $(CHECK_PATHS_GRADES); do \
	for mode in $(CHECK_PATHS_MODES); do \
	    for corner in slow fast; do \
	        if [ $$corner = slow ]; then rc=rcmax; else rc=rcmin; fi; \
	        name=reset_paths_$${grade}_$${mode}_$$corner; \
	        report=$(CHECKS_DIR)/$$name.rpt; \
	        echo "Speed grade $$grade MHz:"; \
	        SPEED_GRADE=$$grade PATHS_DB=$(LAYOUT_DIR)/final.odb PATHS_SPEF=$(LAYOUT_DIR)/final_$$rc.spef \
	            PATHS_SDC=$(dir $(SDC_FUNC))$$mode.sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_REPORT=$$report \
	            LAYOUT_DIR=$(CHECKS_DIR) timeout $(CHECK_TIMEOUT) $(LAYOUT) $(CHECKS_SRC)/reset_paths.tcl \
	            > $(CHECKS_DIR)/$$name.log 2>&1 || status=1; \
	        if [ -f $$report ]; then grep -v '^Reset and scan-enable paths of' $$report; \
	        else echo "MISS $$grade MHz $$mode $$corner: no report"; tail -n 20 $(CHECKS_DIR)/$$name.log; status=1; fi; \
	        grep -q "^Reset paths check $$mode $$corner: PASS" $$report 2>/dev/null || status=1; \
	    done; \
	done; \
	done; \
	exit $$status

# ALL OF THEM
# Every check runs, also after a failure, and the summary names the logs.
# The floorplan check keeps its full log with the layout's, so its verdict
# lines are copied next to ours. A check that fails and stands in the
# pending list under its own name is OPEN, as sign-off treats its listed
# items; any other failure fails the target.
OWN_CHECKS   := place_check check_scan check_reset check_clocks check_reset_paths check_ir_share
PENDING_LIST := $(firstword $(wildcard signoff/pending tb/pending))

own_checks: | $(CHECKS_DIR)
	@for target in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/$$target.log 2>&1; then \
	        echo "PASS $$target"; \
	    elif [ -n "$(PENDING_LIST)" ] && grep -q "^$$target[[:space:]]" $(PENDING_LIST); then \
	        echo "OPEN $$target, listed in $(PENDING_LIST), see $(CHECKS_DIR)/$$target.log"; \
	    else \
	        echo "FAIL $$target, see $(CHECKS_DIR)/$$target.log"; \
	    fi; \
	done | tee $(CHECKS_DIR)/own_checks.txt
	@grep -hE '^(MISS|Check)' $(LAYOUT_LOG)/5_detail_place_check.log >> $(CHECKS_DIR)/place_check.log || true
	@! grep -q '^FAIL' $(CHECKS_DIR)/own_checks.txt
