ifndef sim_check
include tools/sim_checks.mk
endif

.PHONY: eco_bench_rtl eco_bench_netlist

# RESET CASES OF RELEASE 1.4
# The bench and the RTL are copied to ECO_BENCH_DIR and patched there, so
# tb/ and rtl/ stay as released. ECO_BENCH_RTL can name other RTL files,
# for example a scratch copy with a fault planted. Each run passes on exit
# code 0 with BENCH PASS as its last verdict line and no BENCH FAIL line. A
# missing file, a time-out or a run with no verdict fails.
ECO_BENCH_DIR     ?= $(BUILD)/eco_bench
ECO_BENCH_RTL     ?= $(addprefix $(ECO_BENCH_DIR)/,$(RTL_FILES))
ECO_BENCH_NETLIST ?=
ECO_BENCH_TIMEOUT ?= 300
ECO_BENCH_RUNS    := eco_resets resets
ECO_CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_SRAM_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_SRAM_MASTERS  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
ECO_MODELS         = $(ECO_CELL_MODELS)/sg13g2_udp.v $(ECO_CELL_MODELS)/sg13g2_stdcell.v \
                     $(ECO_BENCH_DIR)/tb/models/sram_fault_layer.sv \
                     $(foreach master,$(ECO_SRAM_MASTERS),$(ECO_BENCH_DIR)/tb/models/$(master).sv) \
                     $(ECO_SRAM_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(ECO_SRAM_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ECO_BENCH_DATA    := tests/cases/load_L5.mem tests/cases/short_seg.mem tests/cases/workload_seg.mem

define eco_bench_prepare
	@rm -rf $(ECO_BENCH_DIR)/rtl $(ECO_BENCH_DIR)/tb
	@mkdir -p $(ECO_BENCH_DIR)
	@cp -r rtl tb $(ECO_BENCH_DIR)/
	@patch -p0 -s -d $(ECO_BENCH_DIR) < eco/rtl.patch
	@patch -p0 -s -d $(ECO_BENCH_DIR) < eco/tb.patch
endef

# $(1) view, $(2) design files
define eco_bench_runs
	@missing=""; \
	for file in $(ECO_MODELS) $(2) $(ECO_BENCH_DIR)/tb/saffron_roi_tb.sv $(ECO_BENCH_DATA); do \
	    [ -f "$$file" ] || missing="$$missing $$file"; \
	done; \
	printf '%s\n' $(ECO_MODELS) $(2) $(ECO_BENCH_DIR)/tb/saffron_roi_tb.sv > $(ECO_BENCH_DIR)/$(1).f; \
	for run in $(ECO_BENCH_RUNS); do \
	    log=$(ECO_BENCH_DIR)/$(1)_$$run.log; \
	    rm -f $$log; \
	    if [ -n "$$missing" ]; then \
	        echo "FAIL +test=$$run on $(1): missing$$missing"; \
	        continue; \
	    fi; \
	    start=$$(date +%s%N); \
	    timeout $(ECO_BENCH_TIMEOUT) $(call sim_check,$(TOP)_tb,$(ECO_BENCH_DIR)/$(1).f,+test=$$run) \
	        > $$log 2>&1 < /dev/null; \
	    exit_code=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    took="$$((tenths / 10)).$$((tenths % 10)) s"; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    if [ $$exit_code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "PASS +test=$$run on $(1) in $$took"; \
	    else \
	        if [ $$exit_code -eq 124 ]; then reason="time-out after $(ECO_BENCH_TIMEOUT) s"; \
	        else reason="exit $$exit_code, $${verdict:-no verdict}"; fi; \
	        failed=$$(sed -n 's/^BENCH FAIL \(case [^:]*\):.*/\1/p' $$log | paste -sd ';' - | sed 's/;/; /g'); \
	        echo "FAIL +test=$$run on $(1) in $$took ($$reason)$${failed:+, failed: $$failed}"; \
	    fi; \
	done | tee $(ECO_BENCH_DIR)/summary_$(1).txt; \
	test -s $(ECO_BENCH_DIR)/summary_$(1).txt && ! grep -q '^FAIL' $(ECO_BENCH_DIR)/summary_$(1).txt
endef

eco_bench_rtl:
	$(eco_bench_prepare)
	$(call eco_bench_runs,rtl,$(ECO_BENCH_RTL))

# The cell models run without their specify blocks and from X, as for the
# other gate-level checks.
eco_bench_netlist:
	@[ -n "$(ECO_BENCH_NETLIST)" ] || { echo "FAIL: ECO_BENCH_NETLIST names no netlist"; exit 1; }
	$(eco_bench_prepare)
	$(call eco_bench_runs,netlist,$(ECO_BENCH_NETLIST))
