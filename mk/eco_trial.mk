# METAL-ONLY ECO TRIAL
# A functional change made in metal alone on a signed-off final database: the RTL patch of the
# trial is synthesised from a copy of the RTL, and its gate-level change is mapped onto the spare
# cells and routed by flow/par/eco_metal.tcl. Nothing under $(BUILD) is written.
# ECO_TRIAL_BASE names the build folder of the signed-off database, ECO_TRIAL_DIR the trial's own.

ECO_TRIAL_BASE ?= $(BUILD)
ECO_TRIAL_DIR ?= build/eco_trial
ECO_TRIAL_CASE := tests/cases/eco_trial
ECO_TRIAL_PATCH := $(ECO_TRIAL_CASE)/sticky_mismatch.patch
ECO_TRIAL_CHANGE := $(ECO_TRIAL_CASE)/sticky_mismatch.eco
ECO_TRIAL_CONFIG := signoff/par_trial.toml
ECO_TRIAL_VARS := -D base=$(ECO_TRIAL_BASE) -D trial=$(ECO_TRIAL_DIR)
ECO_TRIAL_FINAL := $(ECO_TRIAL_DIR)/final
ECO_TRIAL_VIEWS := $(ECO_TRIAL_DIR)/views

.PHONY: eco-trial eco-trial-synth eco-trial-signoff eco-trial-faults eco-trial-fault-moved eco-trial-fault-miswired

eco-trial: $(ECO_TRIAL_FINAL)/par.gds $(ECO_TRIAL_DIR)/synth/par.v \
  $(addprefix $(ECO_TRIAL_VIEWS)/,par.lef par.pins par_func.sdc par_shift.sdc par_ss.lib par_tt.lib par_ff.lib)
	@grep -A3 '^timing' $(ECO_TRIAL_DIR)/eco/reports/eco_metal.rpt | tail -4

# The signed-off database is read by content, never made: a rule for it here would rebuild the flow.
define eco_trial_stamp
$(ECO_TRIAL_DIR)/$(1)/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -s $$$$file || { echo "eco-trial: no $$$$file"; exit 1; }; done
	@sha256sum $(2) | sed 's| .*/| |' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-trial $(1): inputs changed"; fi
endef

$(eval $(call eco_trial_stamp,synth,design.json $(RTL) $(ECO_TRIAL_PATCH) flow/par/synth.tcl flow/synth/abc.script))
$(eval $(call eco_trial_stamp,eco,$(ECO_TRIAL_BASE)/final/par.odb $(ECO_TRIAL_BASE)/final/par.spef \
  $(ECO_TRIAL_BASE)/kit/rules.tcl flow/par/eco_metal.tcl $(ECO_TRIAL_CHANGE) $(FLOW_COMMON) $(SDC)))

# SYNTHESIS OF THE CHANGED RTL
# The flow's own script, run in a copy of the sources with the patch applied.
eco-trial-synth: $(ECO_TRIAL_DIR)/synth/par.v
$(ECO_TRIAL_DIR)/synth/par.v: $(ECO_TRIAL_DIR)/synth/inputs.sha
	rm -rf $(ECO_TRIAL_DIR)/source
	mkdir -p $(ECO_TRIAL_DIR)/source
	cp --parents design.json $(RTL) flow/synth/abc.script $(ECO_TRIAL_DIR)/source/
	patch -d $(ECO_TRIAL_DIR)/source -p1 --no-backup-if-mismatch < $(ECO_TRIAL_PATCH)
	cd $(ECO_TRIAL_DIR)/source && PAR_BUILD=$(abspath $(ECO_TRIAL_DIR)) JOIN_DEPTH=$(JOIN_DEPTH) \
	  yosys -c $(CURDIR)/flow/par/synth.tcl > $(abspath $(ECO_TRIAL_DIR))/synth/yosys.log 2>&1 \
	  || { tail -20 $(ECO_TRIAL_DIR)/synth/yosys.log; exit 1; }
	@touch $@
	@cat $(ECO_TRIAL_DIR)/synth/stat.txt

# ECO AND FINAL STAGE
# Detailed routing runs on eight threads, as in the hold ECO and the flow's final stage.
$(ECO_TRIAL_DIR)/kit/rules.tcl: $(ECO_TRIAL_DIR)/eco/inputs.sha
	@mkdir -p $(@D)
	cp $(ECO_TRIAL_BASE)/kit/rules.tcl $@

$(ECO_TRIAL_DIR)/eco/par.odb: $(ECO_TRIAL_DIR)/eco/inputs.sha $(ECO_TRIAL_DIR)/kit/rules.tcl
	@start=$$(date +%s); rm -f $@; \
	PAR_BUILD=$(ECO_TRIAL_DIR) ECO_BASE=$(ECO_TRIAL_BASE) ECO_CHANGE=$(ECO_TRIAL_CHANGE) \
	  openroad -exit -no_init -threads 8 flow/par/eco_metal.tcl > $(ECO_TRIAL_DIR)/eco/eco.log 2>&1 \
	  || { tail -30 $(ECO_TRIAL_DIR)/eco/eco.log; exit 1; }; \
	echo "eco-trial: $$(( $$(date +%s) - start )) s at 8 threads" | tee $(ECO_TRIAL_DIR)/eco/runtime.txt
	@test -s $@ || { echo "eco-trial: no routed database"; exit 1; }

$(ECO_TRIAL_FINAL)/par.odb: $(ECO_TRIAL_DIR)/eco/par.odb flow/par/final.tcl flow/par/trunk_jogs.tcl $(FLOW_COMMON) $(SDC)
	@mkdir -p $(@D)
	PAR_BUILD=$(ECO_TRIAL_DIR) openroad -exit -no_init -threads 8 flow/par/final.tcl > $(ECO_TRIAL_FINAL)/final.log 2>&1 \
	  || { tail -30 $(ECO_TRIAL_FINAL)/final.log; exit 1; }

# GDS
# The command of the flow's gds target, on the trial's DEF.
$(ECO_TRIAL_FINAL)/par.gds: $(ECO_TRIAL_FINAL)/par.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_TRIAL_FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_TRIAL_FINAL)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=par -rd in_def=$(ECO_TRIAL_FINAL)/par.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(ECO_TRIAL_FINAL)/par.tmp.gds \
	  -rd tech_file=$(ECO_TRIAL_FINAL)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_TRIAL_FINAL)/gds.log 2>&1 \
	  || { grep -E 'ERROR|rror' $(ECO_TRIAL_FINAL)/gds.log | head -20; rm -f $(ECO_TRIAL_FINAL)/par.tmp.gds; exit 1; }
	@! grep -q '^\[ERROR\]' $(ECO_TRIAL_FINAL)/gds.log \
	  || { grep '^\[ERROR\]' $(ECO_TRIAL_FINAL)/gds.log | head; rm -f $(ECO_TRIAL_FINAL)/par.tmp.gds; exit 1; }
	mv $(ECO_TRIAL_FINAL)/par.tmp.gds $@

# VIEWS
# flow/scripts/views.tcl on the trial's final database, one session a view as in the flow.
define eco_trial_view
	@mkdir -p $(ECO_TRIAL_VIEWS)/work
	PAR_BUILD=$(ECO_TRIAL_DIR) VIEWS_PART=$(1) VIEWS_DIR=$(ECO_TRIAL_VIEWS) $(OPENROAD) flow/scripts/views.tcl \
	  > $(ECO_TRIAL_VIEWS)/work/$(1).log 2>&1 || { tail -20 $(ECO_TRIAL_VIEWS)/work/$(1).log; exit 1; }
	@! grep -E '^(\[ERROR|Error)' $(ECO_TRIAL_VIEWS)/work/$(1).log
	@for file in $(2); do test -s $$file || { echo "$$file: missing or empty"; exit 1; }; done
endef

$(ECO_TRIAL_VIEWS)/par.lef $(ECO_TRIAL_VIEWS)/par.pins &: $(ECO_TRIAL_FINAL)/par.odb flow/scripts/views.tcl
	@mkdir -p $(ECO_TRIAL_VIEWS)/work
	@rm -f $(ECO_TRIAL_VIEWS)/work/rules.rpt
	PAR_BUILD=$(ECO_TRIAL_DIR) FIGURES_DB=$(ECO_TRIAL_FINAL)/par.odb FIGURES_REPORT=$(ECO_TRIAL_VIEWS)/work/rules.rpt \
	  $(OPENROAD) flow/scripts/rule_figures.tcl > $(ECO_TRIAL_VIEWS)/work/rules.log 2>&1 \
	  || echo "eco-trial views: a rule figure misses its target, see $(ECO_TRIAL_VIEWS)/work/rules.rpt"
	@grep -q '^shapes on reserved tracks *0 ' $(ECO_TRIAL_VIEWS)/work/rules.rpt \
	  || { grep '^shapes on reserved' $(ECO_TRIAL_VIEWS)/work/rules.rpt; tail -5 $(ECO_TRIAL_VIEWS)/work/rules.log; exit 1; }
	$(call eco_trial_view,layout,$(ECO_TRIAL_VIEWS)/par.lef $(ECO_TRIAL_VIEWS)/par.pins)

$(ECO_TRIAL_VIEWS)/par_%.sdc: $(ECO_TRIAL_FINAL)/par.odb flow/scripts/views.tcl constraints/par_%.sdc
	$(call eco_trial_view,$*,$@)

$(ECO_TRIAL_VIEWS)/par_%.lib: $(ECO_TRIAL_FINAL)/par.odb flow/scripts/views.tcl constraints/par_func.sdc
	$(call eco_trial_view,$*,$@)

# SIGN-OFF
# rtl is left out: the trial's RTL is a patched copy, and design.json names the committed files.
eco-trial-signoff: $(ECO_TRIAL_FINAL)/par.gds $(ECO_TRIAL_DIR)/synth/par.v
	signoff validate $(ECO_TRIAL_CONFIG)
	signoff run $(ECO_TRIAL_CONFIG) $(ECO_TRIAL_VARS) -D final=$(ECO_TRIAL_FINAL) -j 8 \
	  --only frozen,equiv,routing,drc,slack \
	  --out $(ECO_TRIAL_DIR)/signoff 2>&1 | tee $(ECO_TRIAL_DIR)/signoff.log
	@tail -1 $(ECO_TRIAL_DIR)/signoff.log | grep -q '^SIGNOFF PARTIAL' \
	  && python3 flow/scripts/signoff_failures.py $(ECO_TRIAL_DIR)/signoff/report.json --pass frozen,equiv,routing,drc,slack

# FAULTS
# Each damages a copy of the trial's final database in a folder of its own, and passes only when the
# sign-off run fails on exactly the named check and item.
eco-trial-faults: eco-trial-fault-moved eco-trial-fault-miswired

define eco_trial_fault
	@rm -rf $(ECO_TRIAL_DIR)/faults/$(1)
	@mkdir -p $(ECO_TRIAL_DIR)/faults/$(1)/final
	ECO_FAULT=$(1) ECO_FAULT_IN=$(ECO_TRIAL_FINAL)/par.odb ECO_FAULT_OUT=$(ECO_TRIAL_DIR)/faults/$(1)/final/par.odb \
	  openroad -exit -no_init -threads 1 flow/scripts/eco_trial_fault.tcl > $(ECO_TRIAL_DIR)/faults/$(1)/fault.log 2>&1 \
	  || { tail -20 $(ECO_TRIAL_DIR)/faults/$(1)/fault.log; exit 1; }
	@grep '^fault' $(ECO_TRIAL_DIR)/faults/$(1)/fault.log
	signoff run $(ECO_TRIAL_CONFIG) $(ECO_TRIAL_VARS) -D final=$(ECO_TRIAL_DIR)/faults/$(1)/final -j 8 --only $(2) \
	  --out $(ECO_TRIAL_DIR)/faults/$(1)/signoff > $(ECO_TRIAL_DIR)/faults/$(1)/signoff.log 2>&1 || true
	@tail -3 $(ECO_TRIAL_DIR)/faults/$(1)/signoff.log
	python3 flow/scripts/signoff_failures.py $(ECO_TRIAL_DIR)/faults/$(1)/signoff/report.json --fails $(3)
endef

eco-trial-fault-moved: $(ECO_TRIAL_FINAL)/par.odb
	$(call eco_trial_fault,moved,frozen,frozen:base_layers)

eco-trial-fault-miswired: $(ECO_TRIAL_FINAL)/par.odb $(ECO_TRIAL_DIR)/synth/par.v
	$(call eco_trial_fault,miswired,equiv,equiv:registers)
