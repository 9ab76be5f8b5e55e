MUTANT_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/mutants

ifndef sim_check
include tools/sim_checks.mk
endif

.PHONY: mutant_traces idle_gates mutant_proofs

# SURVIVORS
# Sign-off's numbers for the draw on release 1.6's RTL. Each has a patch
# that applies its change to a copy of rtl/.
MUTANTS := 9 16 32 96 98 110

MUTANT_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_MODELS := $(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 tb/models/sram_fault_layer.sv \
                 $(foreach master,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
                     tb/models/$(master).sv) \
                 $(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# OUTPUT TRACES
# Every run of design.json and eco_resets, on an unchanged copy of rtl/ and
# on one copy per survivor, from each start state (x is the four-state
# start). The simulations run one thread each, MUTANT_TRACE_JOBS at a time.
# The idle gate monitors are built in, so a survivor that opens a gate in
# idle fails its idle runs. The target fails when a run gives no verdict or
# trace, or when an unchanged run fails.
MUTANT_TRACE_DIR     ?= $(BUILD)/mutant_traces
MUTANT_TRACE_STARTS  ?= x 0 1 random:1 random:2 random:3
MUTANT_TRACE_JOBS    ?= 4
MUTANT_TRACE_TIMEOUT ?= 300
MUTANT_VERSIONS      := unmutated $(addprefix m,$(MUTANTS))

mutant_traces: SIM_CHECK_THREADS = 1
mutant_traces:
	rm -rf $(MUTANT_TRACE_DIR)
	mkdir -p $(MUTANT_TRACE_DIR)
	for version in $(MUTANT_VERSIONS); do \
	    mkdir -p $(MUTANT_TRACE_DIR)/$$version && cp -r rtl $(MUTANT_TRACE_DIR)/$$version/ || exit 1; \
	done
	for number in $(MUTANTS); do \
	    patch -s -p1 -d $(MUTANT_TRACE_DIR)/m$$number < $(MUTANT_SRC)/m$$number.patch || exit 1; \
	done
	python3 $(MUTANT_SRC)/trace_runs.py --design design.json --out $(MUTANT_TRACE_DIR) \
	    --versions "$(MUTANT_VERSIONS)" --extra-runs +test=eco_resets --starts "$(MUTANT_TRACE_STARTS)" \
	    --jobs $(MUTANT_TRACE_JOBS) --timeout $(MUTANT_TRACE_TIMEOUT) \
	    --files "$(MUTANT_MODELS) {rtl} tb/saffron_roi_tb.sv tb/idle_gates.sv $(MUTANT_SRC)/port_trace.sv" \
	    --command '$(call sim_check,$(TOP)_tb,{list},{plusargs})' --start '$(call sim_start,{state},$(TOP))'

# IDLE CLOCK GATES
# The idle run with a monitor on every clock-gate cell, which sign-off's
# bench may not have, on the RTL and on the routed netlist from each of their
# starts. A run passes on exit code 0, BENCH PASS as its last verdict and
# the line that every unit's gate stayed closed. IDLE_GATES_RTL can name a
# scratch copy with a survivor applied, which must then fail.
IDLE_GATES_DIR     ?= $(BUILD)/idle_gates
IDLE_GATES_RTL     ?= $(RTL_FILES)
IDLE_GATES_NETLIST ?= $(FINAL_V)
IDLE_GATES_STARTS  ?= x 0 1 random:1 random:2 random:3
IDLE_GATES_NETLIST_STARTS ?= x 1 random:1
IDLE_GATES_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

idle_gates:
	@mkdir -p $(IDLE_GATES_DIR)
	@rm -f $(IDLE_GATES_DIR)/*.log $(IDLE_GATES_DIR)/summary.txt
	@printf '%s\n' $(MUTANT_MODELS) $(IDLE_GATES_RTL) tb/saffron_roi_tb.sv tb/idle_gates.sv > $(IDLE_GATES_DIR)/rtl.f
	@printf '%s\n' $(MUTANT_MODELS) $(IDLE_GATES_NETLIST) tb/saffron_roi_tb.sv tb/idle_gates.sv > $(IDLE_GATES_DIR)/netlist.f
	@for run in $(addprefix rtl:,$(IDLE_GATES_STARTS)) $(addprefix netlist:,$(IDLE_GATES_NETLIST_STARTS)); do \
	    view=$${run%%:*}; start=$${run#*:}; \
	    log=$(IDLE_GATES_DIR)/$${view}_$$(echo $$start | tr -c 'a-z0-9\n' '_').log; \
	    if [ $$start = x ]; then options=""; else options="$(call sim_start,$$start,$(TOP))"; fi; \
	    timeout 300 $(call sim_check,$(TOP)_tb,$(IDLE_GATES_DIR)/$$view.f,+test=idle +period_ns=$(IDLE_GATES_PERIOD) $$options) \
	        > $$log 2>&1 < /dev/null; \
	    exit_code=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    closed=$$(grep -o 'all [0-9]* unit clock gates closed for [0-9]* cycles' $$log); \
	    if [ $$exit_code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ -n "$$closed" ] && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "PASS $$view from $$start: $$closed"; \
	    else \
	        echo "FAIL $$view from $$start: exit $$exit_code, $${verdict:-no verdict}, $$(grep -m 1 -o 'idle: .*' $$log)"; \
	    fi; \
	done | tee $(IDLE_GATES_DIR)/summary.txt
	@test -s $(IDLE_GATES_DIR)/summary.txt && ! grep -q '^FAIL' $(IDLE_GATES_DIR)/summary.txt

# PROOFS
# Each survivor that the traces leave unexplained is proved on its unit, as
# a miter of the unit against the survivor's copy from reset, with the kit
# cells' stand-ins of formal_cells.v. Task unit compares every output port
# under free inputs, to depth 20 clk cycles, and must find the difference
# there. Task context adds the neighbours' rules that the miter names and
# compares what they take, for every depth. Task reach covers the cases
# that those rules must leave possible, so that the context is not void,
# and task bounded, where there is one, checks the context to a fixed
# depth. A survivor with an invariant file gets it included into a copy of
# its unit. The target fails when a task ends otherwise, runs out of time or
# gives no verdict.
MUTANT_PROOF_DIR     ?= $(BUILD)/mutant_proofs
MUTANT_PROOF_TIMEOUT ?= 3600
MUTANT_PROVEN        ?= 98 110 32 16

mutant_proofs:
	rm -rf $(MUTANT_PROOF_DIR)
	mkdir -p $(MUTANT_PROOF_DIR)
	for number in $(MUTANT_PROVEN); do \
	    dir=$(MUTANT_PROOF_DIR)/m$$number; \
	    mkdir -p $$dir/work && cp -r rtl $$dir/ && cp -r rtl $$dir/work/ || exit 1; \
	    patch -s -p1 -d $$dir/work < $(MUTANT_SRC)/m$$number.patch || exit 1; \
	    files=$$(sed -n 's#^+++ b/rtl/##p' $(MUTANT_SRC)/m$$number.patch); \
	    modules=$$(echo $$files | sed 's/\.v//g; s/ /|/g'); \
	    for file in $$files; do \
	        sed -E "s/\b($$modules)\b/\1_mutant/g" $$dir/work/rtl/$$file > $$dir/$${file%.v}_mutant.v || exit 1; \
	        if [ -f $(MUTANT_SRC)/m$$number.vh ]; then \
	            sed '/^endmodule/i `include "m'$$number'.vh"' rtl/$$file > $$dir/$${file%.v}_checked.v || exit 1; \
	            cp $(MUTANT_SRC)/m$$number.vh $$dir/ || exit 1; \
	        fi; \
	    done; \
	    cp $(MUTANT_SRC)/formal_cells.v $(MUTANT_SRC)/*_miter.sv $(MUTANT_SRC)/m$$number.sby $$dir/ || exit 1; \
	done
	for number in $(MUTANT_PROVEN); do \
	    dir=$(MUTANT_PROOF_DIR)/m$$number; \
	    ( cd $$dir && timeout $(MUTANT_PROOF_TIMEOUT) sby -f -j 4 --abc $(CURDIR)/$(MUTANT_SRC)/abc_scorr.sh m$$number.sby \
	        > sby.log 2>&1 ); \
	    for task in $$(sed -n '/^\[tasks\]/,/^\[/{/^[a-z]/p}' $$dir/m$$number.sby); do \
	        if [ $$task = unit ]; then expected=FAIL; else expected=PASS; fi; \
	        verdict=$$(sed -n "s/.*\[m$${number}_$$task\] DONE (\([A-Z]*\),.*/\1/p" $$dir/sby.log); \
	        where=$$(sed -n "s/.*\[m$${number}_$$task\] summary: *\(failed assertion\|reached cover\) .* \(step [0-9]*\)$$/\1 at \2/p" $$dir/sby.log | tail -n 1); \
	        took=$$(sed -n "s/.*\[m$${number}_$$task\] summary: Elapsed clock time .*(\([0-9]*\))$$/\1 s/p" $$dir/sby.log); \
	        if [ "$$verdict" = $$expected ]; then result="as expected"; else result=UNEXPECTED; fi; \
	        echo "m$$number $$task: $${verdict:-no verdict}$${where:+, $$where}, $${took:-no time}, $$result"; \
	    done; \
	done | tee $(MUTANT_PROOF_DIR)/summary.txt; \
	test -s $(MUTANT_PROOF_DIR)/summary.txt && ! grep -q UNEXPECTED $(MUTANT_PROOF_DIR)/summary.txt
