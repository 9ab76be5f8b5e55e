# INPUTS
# Each grade takes the per-instance power of its own sign-off run.
IR_SHARE_DB        ?= $(LAYOUT_DIR)/final.odb
IR_SHARE_LEFS      ?= $(LEFS)
IR_SHARE_TECH_LEF  ?= $(firstword $(LEFS))
IR_SHARE_POWER_135 ?= $(BUILD)/signoff/saffron_roi_135/power/instances.tsv
IR_SHARE_POWER_115 ?= $(BUILD)/signoff/saffron_roi/power/instances.tsv
IR_SHARE_SIGNOFF   ?= signoff/saffron_roi.common.toml
IR_SHARE_TIMEOUT   ?= $(CHECK_TIMEOUT)
IR_SHARE_NAME      ?= ir_share

# LOAD, LIMIT AND SOURCES
IR_SHARE_SCALE     ?= 1.25
IR_SHARE_SUPPLY    ?= 1.2
IR_SHARE_LIMIT     ?= 1.2
IR_SHARE_TAP_SIZE  ?= 14

IR_SHARE_DIR    = $(CHECKS_DIR)/$(IR_SHARE_NAME)
IR_SHARE_REPORT = $(CHECKS_DIR)/$(IR_SHARE_NAME).rpt

.PHONY: check_ir_share check_ir_share_bad

# BLOCK SHARE OF THE STATIC IR DROP
# One router session a grade. The report ends in a PASS line only when both
# rails of both grades read within the limit and every input was read.
check_ir_share: | $(CHECKS_DIR)
	@rm -rf $(IR_SHARE_DIR) $(IR_SHARE_REPORT)
	@mkdir -p $(IR_SHARE_DIR)
	@status=0; \
	if python3 $(CHECKS_SRC)/ir_share_taps.py $(IR_SHARE_SIGNOFF) > $(IR_SHARE_DIR)/taps.txt 2> $(IR_SHARE_DIR)/taps.log; then \
	    for run in 135:$(IR_SHARE_POWER_135) 115:$(IR_SHARE_POWER_115); do \
	        grade=$${run%%:*}; \
	        report=$(IR_SHARE_DIR)/$$grade.rpt; \
	        log=$(CHECKS_DIR)/$(IR_SHARE_NAME)_$$grade.log; \
	        IR_SHARE_GRADE=$$grade IR_SHARE_DB=$(IR_SHARE_DB) IR_SHARE_LEFS="$(IR_SHARE_LEFS)" \
	            IR_SHARE_TECH_LEF=$(IR_SHARE_TECH_LEF) IR_SHARE_POWER=$${run#*:} IR_SHARE_TAPS=$(IR_SHARE_DIR)/taps.txt \
	            IR_SHARE_SCALE=$(IR_SHARE_SCALE) IR_SHARE_SUPPLY=$(IR_SHARE_SUPPLY) IR_SHARE_LIMIT=$(IR_SHARE_LIMIT) \
	            IR_SHARE_TAP_SIZE=$(IR_SHARE_TAP_SIZE) IR_SHARE_RUN_DIR=$(IR_SHARE_DIR)/$$grade IR_SHARE_REPORT=$$report \
	            timeout $(IR_SHARE_TIMEOUT) $(LAYOUT) $(CHECKS_SRC)/ir_share.tcl > $$log 2>&1; \
	        code=$$?; \
	        [ -f $$report ] && cat $$report >> $(IR_SHARE_REPORT); \
	        if ! grep -qE "^IR share $$grade MHz: (PASS|FAIL)" $$report 2>/dev/null; then \
	            reason="exit code $$code"; [ $$code -eq 124 ] && reason="time-out after $(IR_SHARE_TIMEOUT) s"; \
	            { echo "MISS $$grade MHz: no verdict, $$reason, see $$log"; \
	              tail -n 20 $$log; echo "IR share $$grade MHz: FAIL"; } >> $(IR_SHARE_REPORT); \
	        fi; \
	        echo >> $(IR_SHARE_REPORT); \
	        [ $$code -eq 0 ] && grep -q "^IR share $$grade MHz: PASS" $$report || status=1; \
	    done; \
	else \
	    { echo "MISS no taps read from $(IR_SHARE_SIGNOFF)"; cat $(IR_SHARE_DIR)/taps.log; echo; } >> $(IR_SHARE_REPORT); \
	    status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "IR share check: PASS" >> $(IR_SHARE_REPORT); \
	else echo "IR share check: FAIL" >> $(IR_SHARE_REPORT); fi; \
	cat $(IR_SHARE_REPORT); \
	exit $$status

# THINNED GRID
# The same check on a copy of the database that keeps one Metal5 strap in
# IR_SHARE_THIN_KEEP of each net. It must end in FAIL. Thinning TopMetal1
# instead leaves Metal5 pieces that hang on one strap alone, and the
# analysis then stops on a grid that is not connected.
IR_SHARE_THIN_LAYER ?= Metal5
IR_SHARE_THIN_KEEP  ?= 4
IR_SHARE_THIN_DB     = $(CHECKS_DIR)/ir_share_thinned.odb

check_ir_share_bad: | $(CHECKS_DIR)
	@rm -f $(IR_SHARE_THIN_DB)
	@THIN_DB_IN=$(IR_SHARE_DB) THIN_DB_OUT=$(IR_SHARE_THIN_DB) THIN_LAYER=$(IR_SHARE_THIN_LAYER) THIN_KEEP=$(IR_SHARE_THIN_KEEP) \
	    timeout $(IR_SHARE_TIMEOUT) $(LAYOUT) $(CHECKS_SRC)/ir_share_thin.tcl > $(CHECKS_DIR)/ir_share_thin.log 2>&1 || \
	    { echo "MISS no thinned database, see $(CHECKS_DIR)/ir_share_thin.log"; exit 1; }
	@grep '^Thinned' $(CHECKS_DIR)/ir_share_thin.log
	@$(MAKE) --no-print-directory check_ir_share IR_SHARE_DB=$(IR_SHARE_THIN_DB) IR_SHARE_NAME=ir_share_bad
