# VIEWPORT CLAMP ECO ON THE BASE
# The change of release 1.2, mapped onto release 1.1's spare cells and routed in metal alone by
# flow/par/eco_metal.tcl on the final database of the base, which make builds as for 1.1. The rules
# stand only in a make whose BUILD is the base's, since the steps below run a make in the ECO's folder.

CLAMP_BASE ?= build/par
CLAMP_DIR ?= build/viewport_clamp
CLAMP_SOURCE ?= $(CLAMP_DIR)/source
CLAMP_CONFIG ?= signoff/par_viewport_clamp.toml
CLAMP_RTL := $(addprefix $(CLAMP_SOURCE)/,$(RTL))
CLAMP_CHANGE := eco/viewport_clamp/viewport_clamp.eco
CLAMP_FINAL := $(CLAMP_DIR)/final
CLAMP_VIEWS := $(CLAMP_DIR)/views
CLAMP_VIEW_FILES := $(addprefix $(CLAMP_VIEWS)/,par.lef par.pins par_func.sdc par_shift.sdc par_ss.lib par_tt.lib \
  par_ff.lib par.spares par.gds par.v par.spef)

.PHONY: clamp-layout clamp-views

ifneq ($(BUILD),$(CLAMP_DIR))

clamp-layout: $(CLAMP_FINAL)/par.gds
	@sed -n '/^spare cells used/,/^nets routed/p' $(CLAMP_DIR)/eco/reports/eco_metal.rpt | head -80

# The base is read by content, never made here: a rule for it would rebuild the flow.
$(CLAMP_DIR)/eco/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(CLAMP_BASE)/final/par.odb $(CLAMP_BASE)/final/par.spef $(CLAMP_BASE)/kit/rules.tcl; do \
	  test -s $$file || { echo "clamp: no $$file, build the base first"; exit 1; }; done
	@sha256sum $(CLAMP_BASE)/final/par.odb $(CLAMP_BASE)/final/par.spef $(CLAMP_BASE)/kit/rules.tcl flow/par/eco_metal.tcl \
	  $(CLAMP_CHANGE) $(FLOW_COMMON) $(SDC) | sed 's| .*/| |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "clamp eco: inputs changed"; fi

$(CLAMP_DIR)/kit/rules.tcl: $(CLAMP_DIR)/eco/inputs.sha
	@mkdir -p $(@D)
	cp $(CLAMP_BASE)/kit/rules.tcl $@

# ECO AND FINAL STAGE
# Detailed routing runs on eight threads, as in the flow's own ECO and final stage.
$(CLAMP_DIR)/eco/par.odb: $(CLAMP_DIR)/eco/inputs.sha $(CLAMP_DIR)/kit/rules.tcl
	@start=$$(date +%s); rm -f $@; \
	PAR_BUILD=$(CLAMP_DIR) ECO_BASE=$(CLAMP_BASE) ECO_CHANGE=$(CLAMP_CHANGE) \
	  openroad -exit -no_init -threads 8 flow/par/eco_metal.tcl > $(CLAMP_DIR)/eco/eco.log 2>&1 \
	  || { tail -30 $(CLAMP_DIR)/eco/eco.log; exit 1; }; \
	echo "clamp eco: $$(( $$(date +%s) - start )) s at 8 threads" | tee $(CLAMP_DIR)/eco/runtime.txt
	@test -s $@ || { echo "clamp eco: no routed database"; exit 1; }

$(CLAMP_FINAL)/par.odb: $(CLAMP_DIR)/eco/par.odb flow/par/final.tcl flow/par/trunk_jogs.tcl $(FLOW_COMMON) $(SDC)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	PAR_BUILD=$(CLAMP_DIR) openroad -exit -no_init -threads 8 flow/par/final.tcl > $(CLAMP_FINAL)/final.log 2>&1 \
	  || { tail -30 $(CLAMP_FINAL)/final.log; exit 1; }; \
	echo "clamp final: $$(( $$(date +%s) - start )) s at 8 threads" | tee $(CLAMP_FINAL)/runtime.txt

# GDS
# The command of the flow's gds target, on the ECO's DEF.
$(CLAMP_FINAL)/par.gds: $(CLAMP_FINAL)/par.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(CLAMP_FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(CLAMP_FINAL)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=par -rd in_def=$(CLAMP_FINAL)/par.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(CLAMP_FINAL)/par.tmp.gds \
	  -rd tech_file=$(CLAMP_FINAL)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(CLAMP_FINAL)/gds.log 2>&1 \
	  || { grep -E 'ERROR|rror' $(CLAMP_FINAL)/gds.log | head -20; rm -f $(CLAMP_FINAL)/par.tmp.gds; exit 1; }
	@! grep -q '^\[ERROR\]' $(CLAMP_FINAL)/gds.log \
	  || { grep '^\[ERROR\]' $(CLAMP_FINAL)/gds.log | head; rm -f $(CLAMP_FINAL)/par.tmp.gds; exit 1; }
	mv $(CLAMP_FINAL)/par.tmp.gds $@

# VIEWS
# flow/scripts/views.tcl on the ECO's final database, one session a view as in the flow. The spare
# list is written from the final database, so it names each used spare and the net that it drives.
define clamp_view
	@mkdir -p $(CLAMP_VIEWS)/work
	PAR_BUILD=$(CLAMP_DIR) VIEWS_PART=$(1) VIEWS_DIR=$(CLAMP_VIEWS) $(OPENROAD) flow/scripts/views.tcl \
	  > $(CLAMP_VIEWS)/work/$(1).log 2>&1 || { tail -20 $(CLAMP_VIEWS)/work/$(1).log; exit 1; }
	@! grep -E '^(\[ERROR|Error)' $(CLAMP_VIEWS)/work/$(1).log
	@for file in $(2); do test -s $$file || { echo "$$file: missing or empty"; exit 1; }; done
endef

clamp-views: $(CLAMP_VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "$$file: missing or empty"; exit 1; }; done

$(CLAMP_VIEWS)/par.gds $(CLAMP_VIEWS)/par.v $(CLAMP_VIEWS)/par.spef: $(CLAMP_VIEWS)/%: $(CLAMP_FINAL)/% $(CLAMP_FINAL)/par.gds
	@mkdir -p $(@D)
	cp $< $@

$(CLAMP_VIEWS)/par.lef $(CLAMP_VIEWS)/par.pins &: $(CLAMP_FINAL)/par.odb flow/scripts/views.tcl flow/scripts/rule_figures.tcl
	@mkdir -p $(CLAMP_VIEWS)/work
	@rm -f $(CLAMP_VIEWS)/work/rules.rpt
	PAR_BUILD=$(CLAMP_DIR) FIGURES_DB=$(CLAMP_FINAL)/par.odb FIGURES_REPORT=$(CLAMP_VIEWS)/work/rules.rpt \
	  $(OPENROAD) flow/scripts/rule_figures.tcl > $(CLAMP_VIEWS)/work/rules.log 2>&1 \
	  || echo "clamp views: a rule figure misses its target, see $(CLAMP_VIEWS)/work/rules.rpt"
	@grep -q '^shapes on reserved tracks *0 ' $(CLAMP_VIEWS)/work/rules.rpt \
	  || { grep '^shapes on reserved' $(CLAMP_VIEWS)/work/rules.rpt; tail -5 $(CLAMP_VIEWS)/work/rules.log; exit 1; }
	$(call clamp_view,layout,$(CLAMP_VIEWS)/par.lef $(CLAMP_VIEWS)/par.pins)

$(CLAMP_VIEWS)/par_%.sdc: $(CLAMP_FINAL)/par.odb flow/scripts/views.tcl constraints/par_%.sdc
	$(call clamp_view,$*,$@)

$(CLAMP_VIEWS)/par_%.lib: $(CLAMP_FINAL)/par.odb flow/scripts/views.tcl constraints/par_func.sdc
	$(call clamp_view,$*,$@)

$(CLAMP_VIEWS)/par.spares: $(CLAMP_FINAL)/par.odb flow/scripts/spare_view.tcl
	@mkdir -p $(CLAMP_VIEWS)/work
	PAR_BUILD=$(CLAMP_DIR) SPARE_DB=$< SPARE_LIST=$(CLAMP_BASE)/gpl/spares.txt SPARE_VIEW=$@.tmp \
	  $(OPENROAD) flow/scripts/spare_view.tcl > $(CLAMP_VIEWS)/work/spares.log 2>&1 \
	  || { tail -20 $(CLAMP_VIEWS)/work/spares.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# MASKS OF THE CHANGE
# The layers whose shapes differ from the base's GDS. Standard cells, macros and every layer below the
# first metal must be the base's. The self-test shifts one inverter in a copy and must see the check fail.
.PHONY: clamp-masks clamp-masks-selftest
clamp-masks: $(CLAMP_FINAL)/par.gds
	@mkdir -p $(CLAMP_FINAL)/reports
	$(PYTHON_EXE) flow/scripts/gds_layers.py $(CLAMP_BASE)/final/par.gds $< $(CLAMP_FINAL)/reports/masks.rpt

clamp-masks-selftest: $(CLAMP_FINAL)/par.gds
	@mkdir -p $(CLAMP_DIR)/masks_selftest
	$(PYTHON_EXE) tests/masks/move_instance.py $< $(CLAMP_DIR)/masks_selftest/par.gds
	@if $(PYTHON_EXE) flow/scripts/gds_layers.py $(CLAMP_BASE)/final/par.gds $(CLAMP_DIR)/masks_selftest/par.gds \
	  $(CLAMP_DIR)/masks_selftest/masks.rpt > /dev/null; then \
	  echo "clamp-masks-selftest: the moved inverter was not caught"; exit 1; fi
	@grep -E '^  2 instances of INVx[^ ]* added, removed or moved$$' $(CLAMP_DIR)/masks_selftest/masks.rpt \
	  || { cat $(CLAMP_DIR)/masks_selftest/masks.rpt; echo "clamp-masks-selftest: the check failed, but not on the moved inverter"; exit 1; }
	@echo "clamp-masks-selftest: the moved inverter failed the check, as it must"

# The spare check of the ECO holds each used spare to the stage's list of its nets. Its self-test
# gives one used spare a wrong net in a copy of that list and must see the check fail on it.
.PHONY: clamp-spare-used-selftest
clamp-spare-used-selftest: $(CLAMP_FINAL)/par.odb
	@rm -rf $(CLAMP_DIR)/spare_used_selftest && mkdir -p $(CLAMP_DIR)/spare_used_selftest
	awk 'NR == 1 {sub(/Y=[^ ]+/, "Y=spare_wrong_net")} {print}' $(CLAMP_DIR)/eco/spares_used.txt \
	  > $(CLAMP_DIR)/spare_used_selftest/spares_used.txt
	@if SPARE_DB=$< SPARE_LIST=$(CLAMP_BASE)/gpl/spares.txt SPARE_USED=$(CLAMP_DIR)/spare_used_selftest/spares_used.txt \
	  SPARE_REPORT=$(CLAMP_DIR)/spare_used_selftest/spares.rpt $(OPENROAD) flow/scripts/spare_check.tcl \
	  > $(CLAMP_DIR)/spare_used_selftest/check.log 2>&1; then \
	  echo "clamp-spare-used-selftest: the wrong net was not caught"; exit 1; fi
	@grep -E '^  spare_[0-9]+_[a-z0-9_]+/Y: on .*, the ECO gave it spare_wrong_net$$' $(CLAMP_DIR)/spare_used_selftest/spares.rpt \
	  || { tail -5 $(CLAMP_DIR)/spare_used_selftest/check.log; echo "clamp-spare-used-selftest: the check failed, but not on the wrong net"; exit 1; }
	@echo "clamp-spare-used-selftest: the wrong net failed the check, as it must"

# PICTURE OF THE CHANGE
.PHONY: clamp-image
clamp-image: $(CLAMP_FINAL)/images/changed_nets.png
$(CLAMP_FINAL)/images/changed_nets.png: $(CLAMP_FINAL)/par.odb flow/scripts/eco_image.tcl
	IMAGES_DB=$< IMAGES_USED=$(CLAMP_DIR)/eco/spares_used.txt IMAGES_DIR=$(@D) $(OPENROAD_GUI) flow/scripts/eco_image.tcl \
	  > $(CLAMP_FINAL)/eco_image.log 2>&1 || { tail -20 $(CLAMP_FINAL)/eco_image.log; exit 1; }
	@! grep -E '^(\[ERROR|Error)' $(CLAMP_FINAL)/eco_image.log

# DRC WINDOWS OF THE CHANGE
# The windows of the check's grid that hold a shape of the change, against the windows that the given
# sign-off runs drew (DRC_DRAWS: their --out folders). A listing, not a check: it names the windows
# that no run drew. Its self-test (in make check) writes small layouts and must see an undrawn window.
.PHONY: clamp-drc-windows drc-windows-selftest
DRC_DRAWS ?= build/signoff/par_viewport_clamp
clamp-drc-windows: $(CLAMP_FINAL)/par.gds
	@mkdir -p $(CLAMP_FINAL)/reports
	$(PYTHON_EXE) flow/scripts/drc_windows.py $(CLAMP_BASE)/final/par.gds $< $(DRC_DRAWS) \
	  > $(CLAMP_FINAL)/reports/drc_windows.rpt
	@sed -n '1,2p;/^windows with a change/,$$p' $(CLAMP_FINAL)/reports/drc_windows.rpt

# SIGN-OFF OF THE CHANGED BLOCK
# Only a full pass signs the change off. SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv.
.PHONY: clamp-signoff-run
clamp-signoff-run: clamp-source clamp-synth
	signoff validate $(CLAMP_CONFIG)
	signoff run $(CLAMP_CONFIG) -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(CLAMP_DIR)/signoff.log
	@tail -1 $(CLAMP_DIR)/signoff.log | grep -q '^SIGNOFF PASS'

# THE PROJECT'S STEPS ON THE CHANGED BLOCK
# The report steps of the base run again in a make of their own with BUILD pointed at the ECO's folder.
# The final database is taken as made, and the placed database and chain list are the base's, which the
# ECO leaves unchanged (frozen base_layers). The floorplan checks read only the placed database, so they
# run on the base alone.
CLAMP_STEPS := model-check scan-sim xcheck route-clock-report route-figures scan-en-timing route-images vt-share \
  spare-check spare-check-selftest pins-check pins-check-selftest

$(CLAMP_DIR)/gpl:
	@mkdir -p $(CLAMP_DIR)
	ln -sfn $(abspath $(CLAMP_BASE)/gpl) $@

.PHONY: $(addprefix clamp-,$(CLAMP_STEPS))
$(addprefix clamp-,$(CLAMP_STEPS)): clamp-%: $(CLAMP_FINAL)/par.odb $(CLAMP_DIR)/gpl
	SPARE_USED=$(CLAMP_DIR)/eco/spares_used.txt $(MAKE) --no-print-directory BUILD=$(CLAMP_DIR) \
	  -o $(CLAMP_FINAL)/par.odb -o $(CLAMP_DIR)/gpl/par.odb -o $(CLAMP_DIR)/kit/rules.tcl \
	  SCAN_OUT=$(CLAMP_DIR)/scan XCHECK_OUT=$(CLAMP_DIR)/xcheck XCHECK_RTL="$(CLAMP_RTL)" $*

# MAKE SIGNOFF
# After the base and its steps: the base held to release 1.1, the ECO and its sign-off, then the
# project's steps on the changed block.
SIGNOFF_LOGS += $(CLAMP_DIR)/signoff.log
SIGNOFF_STEPS += clamp-base-check clamp-base-check-selftest clamp-layout clamp-masks clamp-masks-selftest \
  clamp-views clamp-signoff-run $(addprefix clamp-,$(CLAMP_STEPS)) clamp-spare-used-selftest clamp-image

endif

# The listing's self-test needs no build.
drc-windows-selftest:
	$(PYTHON_EXE) tests/drc_windows_selftest.py build/check/drc_windows
