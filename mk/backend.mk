# ROUTING, FILL AND GDS

.PHONY: grt drt trunk eco final gds route-figures route-clock-report ir-drop vt-share views signoff

$(eval $(call stamp,grt,flow/par/grt.tcl $(FLOW_COMMON) $(SDC)))
$(eval $(call stamp,drt,flow/par/drt.tcl $(FLOW_COMMON)))
$(eval $(call stamp,trunk,flow/par/trunk_stage.sh flow/par/trunk_fix.tcl flow/par/trunk_jogs.tcl $(FLOW_COMMON)))
$(eval $(call stamp,eco,flow/par/eco.tcl flow/par/eco_stage.sh $(FLOW_COMMON) $(SDC)))
$(eval $(call stamp,final,flow/par/final.tcl flow/par/trunk_jogs.tcl $(FLOW_COMMON) $(SDC)))

$(eval $(call stage,grt,$(BUILD)/cts/par.odb))

# Detailed routing runs on eight threads, in its own stage, in the trunk stage and in the timing ECO.
# A build beside another one gives ROUTE_THREADS a lower count.
ROUTE_THREADS ?= 8
SAVED_OPENROAD := $(OPENROAD)
SAVED_THREADS := $(THREADS)
OPENROAD := openroad -exit -no_init -threads $(ROUTE_THREADS)
THREADS := $(ROUTE_THREADS)
$(eval $(call stage,drt,$(BUILD)/grt/par.odb))
$(eval $(call stage,final,$(BUILD)/eco/par.odb))
OPENROAD := $(SAVED_OPENROAD)
THREADS := $(SAVED_THREADS)

# Trunk wire that the router took off M6 and M7 is routed again, a round a session, from its script
# (flow/par/trunk_stage.sh), before the ECO reads the clock's arrivals.
trunk: $(BUILD)/trunk/par.odb
$(BUILD)/trunk/par.odb: $(BUILD)/trunk/inputs.sha $(BUILD)/drt/par.odb
	flow/par/trunk_stage.sh $(BUILD)

# The timing ECO runs in rounds from its script (flow/par/eco_stage.sh), which says how.
eco: $(BUILD)/eco/par.odb
$(BUILD)/eco/par.odb: $(BUILD)/eco/inputs.sha $(BUILD)/trunk/par.odb
	flow/par/eco_stage.sh $(BUILD)

# The platform's layer properties, with its LEF paths taken from the DEF's folder as KLayout reads them.
# The RAMs have no layout, so their cells stay empty.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(PLATFORM)/lef/fakeram_256x128.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(BUILD)/final/par.gds
$(BUILD)/final/par.gds: $(BUILD)/final/par.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)/final
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=par -rd in_def=$(BUILD)/final/par.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BUILD)/final/par.tmp.gds -rd tech_file=$(BUILD)/final/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds.log 2>&1 \
	  || { grep -E 'ERROR|rror' $(BUILD)/final/gds.log | head -20; rm -f $(BUILD)/final/par.tmp.gds; exit 1; }
	@! grep -q '^\[ERROR\]' $(BUILD)/final/gds.log || { grep '^\[ERROR\]' $(BUILD)/final/gds.log | head; rm -f $(BUILD)/final/par.tmp.gds; exit 1; }
	mv $(BUILD)/final/par.tmp.gds $@
	@grep -E '^\[(INFO|WARNING)\]' $(BUILD)/final/gds.log | grep -v "^\[INFO\] '" | sort | uniq -c

# REPORTS ON THE ROUTED DATABASE
# Every routed database is followed by its GDS, rule figures and static drop.
final: gds route-figures ir-drop spare-check

route-figures: $(BUILD)/final/reports/rules.rpt
$(BUILD)/final/reports/rules.rpt: $(BUILD)/final/par.odb flow/scripts/rule_figures.tcl
	FIGURES_DB=$< FIGURES_REPORT=$@ $(OPENROAD) flow/scripts/rule_figures.tcl > $(BUILD)/final/figures.log 2>&1 \
	  || { tail -20 $(BUILD)/final/figures.log; exit 1; }
	@cat $@

# The clock report of the tree stage, read again on the routed tree with its extracted parasitics.
route-clock-report: $(BUILD)/final/reports/clock.rpt
$(BUILD)/final/reports/clock.rpt: $(BUILD)/final/par.odb flow/scripts/clock_report.tcl flow/lib/clock.tcl $(FLOW_COMMON) $(SDC)
	@rm -f $(@D)/clock_*.rpt; status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$< CLOCK_SPEF=$(BUILD)/final/par.spef CLOCK_CORNER=$$corner CLOCK_REPORT=$(@D)/clock_$$corner.rpt \
	    $(OPENROAD) flow/scripts/clock_report.tcl > $(BUILD)/final/clock_$$corner.log 2>&1 \
	    || { status=1; grep -h "^Error\|^\[ERROR" $(BUILD)/final/clock_$$corner.log; }; \
	done; \
	cat $(foreach corner,$(CLOCK_CORNERS),$(@D)/clock_$(corner).rpt) > $@.tmp 2>/dev/null; \
	cat $@.tmp; \
	if [ $$status -eq 0 ]; then mv $@.tmp $@; else rm -f $@.tmp; exit 1; fi

ir-drop: $(BUILD)/final/reports/ir.rpt
$(BUILD)/final/reports/ir.rpt: $(BUILD)/final/par.odb flow/scripts/ir_drop.tcl
	$(OPENROAD) flow/scripts/ir_drop.tcl > $(BUILD)/final/ir.log 2>&1 || { tail -20 $(BUILD)/final/ir.log; exit 1; }
	@grep -E 'Net|Worstcase IR|Percentage' $@

vt-share: $(BUILD)/final/par.odb
	VT_DB=$< VT_REPORT=$(BUILD)/final/reports/vt_share.rpt $(OPENROAD) flow/scripts/vt_share.tcl \
	  > $(BUILD)/final/vt_share.log 2>&1 || { tail -20 $(BUILD)/final/vt_share.log; exit 1; }
	@cat $(BUILD)/final/reports/vt_share.rpt

# HAND-OFF VIEWS
# Every timing model and each mode's SDC comes from a session of its own, with one corner loaded. A view
# fails on the tool's status, on an error line in its log and on a missing or empty file.

VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/,par.gds par.lef par.pins par.v par.spef par_ss.lib par_tt.lib par_ff.lib \
  par_func.sdc par_shift.sdc par.spares)
VIEW_INPUTS := $(BUILD)/final/par.odb flow/scripts/views.tcl $(FLOW_COMMON)

define view_run
	@mkdir -p $(VIEWS)/work
	@start=$$(date +%s); \
	VIEWS_PART=$(1) VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/work/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/work/$(1).log; exit 1; }; \
	echo "views $(1): $$(( $$(date +%s) - start )) s"
	@! grep -E '^(\[ERROR|Error)' $(VIEWS)/work/$(1).log
	@for file in $(2); do test -s $$file || { echo "$$file: missing or empty"; exit 1; }; done
endef

views: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "$$file: missing or empty"; exit 1; }; done
	@ls -l $^

$(VIEWS)/par.gds $(VIEWS)/par.v $(VIEWS)/par.spef: $(VIEWS)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@ || { echo "$@: empty"; exit 1; }

# The spare list comes from the global-placement stage, and the final stage's check holds the routed
# database to it.
$(VIEWS)/par.spares: $(BUILD)/gpl/par.odb $(BUILD)/final/par.odb
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory spare-check SPARE_STAGE=final
	cp $(BUILD)/gpl/reports/spares.rpt $@

# The abstract leaves the reserved tracks open, so it is written only once none of them holds a shape.
# The other rule figures may miss, because views are also handed off from a database not signed off.
$(VIEWS)/par.lef $(VIEWS)/par.pins &: $(VIEW_INPUTS) $(BUILD)/kit/rules.tcl flow/scripts/rule_figures.tcl
	@mkdir -p $(VIEWS)/work
	@rm -f $(VIEWS)/work/rules.rpt
	FIGURES_DB=$(BUILD)/final/par.odb FIGURES_REPORT=$(VIEWS)/work/rules.rpt $(OPENROAD) flow/scripts/rule_figures.tcl \
	  > $(VIEWS)/work/rules.log 2>&1 || echo "views: a rule figure misses its target, see $(VIEWS)/work/rules.rpt"
	@grep -q '^shapes on reserved tracks *0 ' $(VIEWS)/work/rules.rpt \
	  || { grep '^shapes on reserved' $(VIEWS)/work/rules.rpt; tail -5 $(VIEWS)/work/rules.log; exit 1; }
	$(call view_run,layout,$(VIEWS)/par.lef $(VIEWS)/par.pins)

$(VIEWS)/par_%.sdc: $(VIEW_INPUTS) $(BUILD)/final/par.spef constraints/par_%.sdc
	$(call view_run,$*,$@)

$(VIEWS)/par_%.lib: $(VIEW_INPUTS) $(BUILD)/final/par.spef constraints/par_func.sdc
	$(call view_run,$*,$@)

# SIGN-OFF
# The level is rebuilt from nothing to GDS and its views, then judged by the sign-off command, which
# also holds the committed views to the new ones, and by the project's own checks of the targets that
# the command does not measure. Every step runs whatever the others give, and the summary counts them.

SIGNOFF_STEPS := layout views model-check signoff-run scan-sim xcheck route-clock-report route-figures \
  scan-en-timing route-images floorplan-check start-utilisation vt-share spare-check spare-check-selftest \
  pins-check pins-check-selftest

SIGNOFF_CLEAN := $(BUILD)
SIGNOFF_LOGS := $(BUILD)/signoff.log

signoff:
	rm -rf $(SIGNOFF_CLEAN)
	@pass=0; fail=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "$$step: passed"; pass=$$((pass+1)); \
	    else \
	        echo "$$step: FAILED"; fail=$$((fail+1)); failed="$$failed $$step"; \
	    fi; \
	done; \
	echo "=== summary"; \
	for step in $(SIGNOFF_STEPS); do \
	    case " $$failed " in *" $$step "*) echo "  FAIL  $$step";; *) echo "  pass  $$step";; esac; \
	done; \
	for log in $(SIGNOFF_LOGS); do \
	    grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -1 | grep . || echo "no SIGNOFF line in $$log"; \
	done | sed 's/^/  /'; \
	echo "signoff: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

.PHONY: layout signoff-run start-utilisation

layout: $(BUILD)/final/par.gds

# Only a full pass signs the level off; OPEN and FAIL both leave this step failed. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
signoff-run: bench-source
	@mkdir -p $(BUILD)
	signoff run signoff/par.toml -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log
	@tail -1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS'

start-utilisation: floorplan-check
	@grep '^utilisation ' $(BUILD)/place/reports/floorplan_check.rpt
	@grep -q '^utilisation  *pass' $(BUILD)/place/reports/floorplan_check.rpt
