ifndef sim_check
include tools/sim_checks.mk
endif

.PHONY: table_loss table_loss_rtl table_loss_netlist

# GEOMETRY TABLE LOST IN A RESET
# checks/table_loss_tb.sv on the RTL and on the routed netlist, with the
# models of the reset cases. TABLE_LOSS_RTL can name other RTL files, for
# example a scratch copy with a fault planted, and TABLE_LOSS_LANES sets the
# lane count of the RTL (empty keeps the top's default). A run passes on
# exit code 0 with TABLE LOSS PASS as its last verdict line and no FAIL
# line; a missing file, a time-out or a run with no verdict fails.
TABLE_LOSS_DIR     ?= $(BUILD)/table_loss
TABLE_LOSS_RTL     ?= $(RTL_FILES)
TABLE_LOSS_NETLIST ?= $(FINAL_V)
TABLE_LOSS_TIMEOUT ?= 300
TABLE_LOSS_LANES   ?=
TABLE_LOSS_DATA    := tests/cases/short_seg.mem

# $(1) view, $(2) design files
define table_loss_run
	@mkdir -p $(TABLE_LOSS_DIR)
	@missing=""; \
	for file in $(RESET_MODELS) $(2) checks/table_loss_tb.sv $(TABLE_LOSS_DATA); do \
	    [ -f "$$file" ] || missing="$$missing $$file"; \
	done; \
	log=$(TABLE_LOSS_DIR)/$(1).log; \
	rm -f $$log; \
	if [ -n "$$missing" ]; then \
	    echo "TABLE LOSS FAIL on $(1): missing$$missing"; exit 1; \
	fi; \
	printf '%s\n' $(RESET_MODELS) $(2) checks/table_loss_tb.sv > $(TABLE_LOSS_DIR)/$(1).f; \
	timeout $(TABLE_LOSS_TIMEOUT) $(call sim_check,table_loss_tb,$(TABLE_LOSS_DIR)/$(1).f,,$(if $(TABLE_LOSS_LANES),LANES=$(TABLE_LOSS_LANES))) \
	    > $$log 2>&1 < /dev/null; \
	exit_code=$$?; \
	verdict=$$(grep -E '^TABLE LOSS (PASS|FAIL)' $$log | tail -n 1); \
	if [ $$exit_code -eq 0 ] && [ "$$verdict" = "TABLE LOSS PASS" ] && ! grep -q '^FAIL' $$log; then \
	    echo "TABLE LOSS PASS on $(1)"; \
	else \
	    if [ $$exit_code -eq 124 ]; then reason="time-out after $(TABLE_LOSS_TIMEOUT) s"; \
	    else reason="exit $$exit_code, $${verdict:-no verdict}"; fi; \
	    echo "TABLE LOSS FAIL on $(1) ($$reason)"; \
	    grep '^FAIL' $$log | head -n 8; \
	    exit 1; \
	fi
endef

table_loss: table_loss_rtl table_loss_netlist

table_loss_rtl:
	$(call table_loss_run,rtl,$(TABLE_LOSS_RTL))

table_loss_netlist: $(TABLE_LOSS_NETLIST)
	$(call table_loss_run,netlist,$(TABLE_LOSS_NETLIST))
