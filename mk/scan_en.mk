# SCAN ENABLE TIMING
# Functional mode holds scan_en by case analysis, and shift mode bounds it as a static input with no
# hold check, so sign-off holds no path from it to the tester's budgets. Its arrival at every SE pin is
# measured on the routed database instead, one corner a session, and held to those budgets
# (SCAN_EN_BUDGET_PS and SCAN_EN_HOLD_BUDGET_PS in the environment override them).

.PHONY: scan-en-timing

SCAN_EN_CORNERS := SS FF

scan-en-timing: $(BUILD)/final/par.odb
	@mkdir -p $(BUILD)/final/reports
	@rm -f $(BUILD)/final/reports/scan_en*.rpt; status=0; for corner in $(SCAN_EN_CORNERS); do \
	  start=$$(date +%s); \
	  SCAN_EN_DB=$< SCAN_EN_SPEF=$(BUILD)/final/par.spef SCAN_EN_CORNER=$$corner \
	    SCAN_EN_REPORT=$(BUILD)/final/reports/scan_en_$$corner.rpt \
	    $(OPENROAD) flow/scripts/scan_en_timing.tcl > $(BUILD)/final/scan_en_$$corner.log 2>&1 \
	    || { status=1; grep -h "^Error\|^\[ERROR\|^Signal" $(BUILD)/final/scan_en_$$corner.log; }; \
	  test -s $(BUILD)/final/reports/scan_en_$$corner.rpt || { status=1; echo "scan-en-timing: no report at $$corner"; }; \
	  echo "scan-en-timing $$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	cat $(foreach corner,$(SCAN_EN_CORNERS),$(BUILD)/final/reports/scan_en_$(corner).rpt) \
	  > $(BUILD)/final/reports/scan_en.rpt 2>/dev/null; \
	cat $(BUILD)/final/reports/scan_en.rpt; \
	test $$status -eq 0
