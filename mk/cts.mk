# CLOCK TREE
# The clock stage follows placement. Its database is judged by the clock report at each corner,
# in a session of its own, and by the rule figures.

.PHONY: cts clock-report cts-figures

CLOCK_CORNERS := SS TT FF

$(eval $(call stamp,cts,flow/par/cts.tcl flow/par/scan_enable.tcl flow/lib/clock.tcl $(FLOW_COMMON) $(SDC),threads=1))
# On one thread, as placement (see the Makefile).
SAVED_OPENROAD := $(OPENROAD)
SAVED_THREADS := $(THREADS)
OPENROAD := openroad -exit -no_init -threads 1
THREADS := 1
$(eval $(call stage,cts,$(BUILD)/place/par.odb))
OPENROAD := $(SAVED_OPENROAD)
THREADS := $(SAVED_THREADS)

cts: clock-report cts-figures

clock-report: $(BUILD)/cts/reports/clock.rpt
$(BUILD)/cts/reports/clock.rpt: $(BUILD)/cts/par.odb flow/scripts/clock_report.tcl flow/lib/clock.tcl $(FLOW_COMMON) $(SDC)
	@rm -f $(foreach corner,$(CLOCK_CORNERS),$(@D)/clock_$(corner).rpt); status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$< CLOCK_CORNER=$$corner CLOCK_REPORT=$(@D)/clock_$$corner.rpt \
	    $(OPENROAD) flow/scripts/clock_report.tcl > $(BUILD)/cts/clock_$$corner.log 2>&1 \
	    || { status=1; grep -h "^Error\|^\[ERROR" $(BUILD)/cts/clock_$$corner.log; }; \
	done; \
	cat $(foreach corner,$(CLOCK_CORNERS),$(@D)/clock_$(corner).rpt) > $@.tmp 2>/dev/null; \
	cat $@.tmp; \
	if [ $$status -eq 0 ]; then mv $@.tmp $@; else rm -f $@.tmp; exit 1; fi

cts-figures: $(BUILD)/cts/reports/rules.rpt
$(BUILD)/cts/reports/rules.rpt: $(BUILD)/cts/par.odb flow/scripts/rule_figures.tcl
	FIGURES_DB=$< FIGURES_REPORT=$@ $(OPENROAD) flow/scripts/rule_figures.tcl > $(BUILD)/cts/figures.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/figures.log; exit 1; }
	@cat $@
