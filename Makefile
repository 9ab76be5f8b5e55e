TOP      = saffron_roi
BUILD    = build
LANES   ?= 5
THREADS ?= 4

SYNTH_DIR  = $(BUILD)/synth
NETLIST    = $(SYNTH_DIR)/$(TOP).v
SDC_FUNC   = constraints/func.sdc
SDC_SHIFT  = constraints/shift.sdc
SDC_BIST   = constraints/bist.sdc
SDC_SHARED = constraints/common.sdc

# SPEED GRADES
# The constraints take the clock periods of the grade that SPEED_GRADE
# names, from constraints/grade.sdc alone. The layout is built to the
# 135 MHz grade, and both grades sign off on it; an analysis of the routed
# block runs at the grade that GRADE names.
LAYOUT_GRADE = 135
GRADE       ?= $(LAYOUT_GRADE)
SDC_GRADE    = constraints/grade.sdc
export SPEED_GRADE = $(LAYOUT_GRADE)

# The clk period of grade $(1), as the constraints give it
grade_period = $(shell sed -n '/^ *$(1) *{/,/}/s/^ *set clk_period *\([0-9.]*\).*/\1/p' $(SDC_GRADE))

# The port budgets source the sign-off SDC procedures from this folder.
SDC_PROCS_DIR ?= /opt/signoff

.DEFAULT_GOAL := synth
.PHONY: synth equiv clean_synth clean_equiv FORCE

include tools/tools.mk
include flow/flow.mk
include flow/power.mk
include flow/releases.mk
-include checks/checks.mk
-include checks/reset_bench.mk
-include checks/first_access.mk
-include checks/table_loss.mk
-include tb/tb.mk
include flow/mode_views.mk
-include flow/handoff.mk
-include flow/reports.mk
include flow/fill.mk
-include doc/docs.mk
-include tests/mutants.mk

# KIT
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS  = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# Technology and macro LEFs from the platform where it has them, as the
# layout and sign-off read them, else from the kit.
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LEFS      = $(PLATFORM_LEF)/sg13g2_tech.lef \
            $(PLATFORM_LEF)/sg13g2_stdcell.lef \
            $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT_REF)/sg13g2_sram/lef/$(macro).lef))

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

SYNTH_RTL ?= $(RTL_FILES)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its inputs. The stamp is
# rewritten only when that hash changes, so file dates alone never rerun a
# stage, also when build/ comes back from an earlier session.
define hash_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

FORCE:

# SYNTHESIS
SYNTH_INPUTS = $(SYNTH_RTL) $(SDC_FUNC) $(SDC_SHARED) $(SDC_GRADE) $(SDC_PROCS_DIR)/sdc.tcl \
               tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(LEFS)

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call hash_stamp,$(SYNTH_INPUTS),$(TOP) LANES=$(LANES) grade=$(LAYOUT_GRADE) $(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	$(SYNTH_RUN) top $(TOP) lanes $(LANES) out $(SYNTH_DIR) threads $(THREADS) \
	    libs "$(SLOW_LIBS)" lefs "$(LEFS)" sdc $(SDC_FUNC) sdc_dir $(SDC_PROCS_DIR) \
	    files "$(SYNTH_RTL)" > $(SYNTH_DIR)/synth.log 2>&1
	@cat $(SYNTH_DIR)/summary.rpt

# EQUIVALENCE
# The check runs on the netlist of the last flow stage, which the flow can
# set, against the reference written beside the synthesized netlist.
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_DIR      = $(BUILD)/equiv
EQUIV_INPUTS   = $(EQUIV_NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes \
                 $(SYNTH_DIR)/stages/ladder.txt tools/equiv.sh tools/tools.mk $(SLOW_LIBS)

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/inputs.hash: $(NETLIST) $(EQUIV_NETLIST) FORCE
	$(call hash_stamp,$(EQUIV_INPUTS),$(EQUIV_NETLIST) $(EQUIV_VERSION))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.hash
	@rm -f $@
	$(EQUIV_RUN) $(EQUIV_DIR) $(SYNTH_DIR)/reference.v $(EQUIV_NETLIST) $(SYNTH_DIR)/stages \
	    $(THREADS) $(SLOW_LIBS) > $(EQUIV_DIR)/run.log 2>&1
	cp $(EQUIV_DIR)/run.log $@

# CLEAN
clean_synth:
	rm -rf $(SYNTH_DIR)/inputs.hash $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.rpt $(SYNTH_DIR)/*.log \
	    $(SYNTH_DIR)/reference.* $(NETLIST)

clean_equiv:
	rm -rf $(EQUIV_DIR)

# CONTINUOUS INTEGRATION
# The README's test command. Each sign-off run gets its own folder, since a
# run empties the folder that it writes.
SIGNOFF     = signoff run signoff/$(TOP).toml
SIGNOFF_135 = signoff run signoff/$(TOP)_135.toml
CI_DIR      = $(BUILD)/ci

.PHONY: ci model_check

model_check:
	python3 model/saffron_model.py

ci: model_check
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	$(SIGNOFF_135) --only lock,design,bench --out $(CI_DIR)/function_135
	$(MAKE) reset_bench_rtl RESET_BENCH_DIR=$(CI_DIR)/reset_bench
	$(MAKE) first_access_rtl FIRST_ACCESS_DIR=$(CI_DIR)/first_access
	$(MAKE) table_loss_rtl TABLE_LOSS_DIR=$(CI_DIR)/table_loss
	$(MAKE) place
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)
	$(SIGNOFF) --early $(PLACED) --out $(CI_DIR)/early
	$(SIGNOFF_135) --early $(PLACED) --out $(CI_DIR)/early_135

# SIGN-OFF
# Rebuilds the current release from the committed files up to the GDS and
# the hand-off views, with release 1.1's final DEF that the frozen table
# reads, and runs the sign-off command on it at both speed grades. Then the
# project's own checks, the equivalence check of the routed netlist, the
# reset cases, the first accesses after a reset and the geometry table
# lost in a reset, on the RTL and the routed netlist, the power runs on the
# routed design at each grade's clock, and the timing views against flat
# timing at both grades.
# Every part runs even when an earlier one fails; the target fails if any
# did.
.PHONY: signoff
signoff: route release_1_1_def
	status=0; \
	$(SIGNOFF_135) || status=1; \
	$(SIGNOFF) || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_V) || status=1; \
	$(MAKE) reset_bench || status=1; \
	$(MAKE) first_access || status=1; \
	$(MAKE) table_loss || status=1; \
	$(MAKE) power_routed || status=1; \
	$(MAKE) power_routed SPEED_GRADE=115 || status=1; \
	$(MAKE) views_check || status=1; \
	exit $$status
