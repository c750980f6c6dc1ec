THREADS ?= 4
JOIN_DEPTH ?= 8

# The machine's tool locations, for a shell that does not set them.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

BUILD := build/par
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_init -gui -threads $(THREADS)
PLATFORM := $(FLOW_HOME)/platforms/asap7
export PAR_BUILD := $(BUILD)

.DELETE_ON_ERROR:
.PHONY: all synth kit floorplan pdn gpl place figures images ci-flow ci-checks mode-endpoints mode-endpoints-selftest \
  floorplan-check FORCE

# Everything built so far: the flow ends at placement for now.
all: place

# CONTENT STAMPS
# The build folder outlives each checkout, so a stage follows the content of its inputs and not their
# dates. Each stamp is rewritten only when the hash of its inputs changes.
FLOW_COMMON := flow/lib/flow.tcl flow/par/setup.tcl

define stamp
$(BUILD)/$(1)/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/par_func.sdc constraints/par_shift.sdc
KIT_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/openRoad/make_tracks.tcl

$(eval $(call stamp,synth,design.json $(RTL) flow/par/synth.tcl flow/synth/abc.script,JOIN_DEPTH=$(JOIN_DEPTH)))
$(eval $(call stamp,kit,flow/scripts/kit_rules.tcl $(FLOW_COMMON) $(KIT_FILES)))
$(eval $(call stamp,floorplan,flow/par/floorplan.tcl flow/par/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pdn,flow/par/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stamp,gpl,flow/par/gpl.tcl flow/par/spares.tcl flow/scripts/scan_stitch.tcl $(FLOW_COMMON) $(SDC)))
$(eval $(call stamp,place,flow/par/place.tcl flow/par/scan_enable.tcl $(FLOW_COMMON) $(SDC),threads=1))

# STAGES
synth: $(BUILD)/synth/par.v
$(BUILD)/synth/par.v: $(BUILD)/synth/inputs.sha
	JOIN_DEPTH=$(JOIN_DEPTH) yosys -c flow/par/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/yosys.log; exit 1; }
	@touch $@

kit: $(BUILD)/kit/rules.tcl
$(BUILD)/kit/rules.tcl: $(BUILD)/kit/inputs.sha
	$(OPENROAD) flow/scripts/kit_rules.tcl > $(BUILD)/kit/kit.log 2>&1 || { tail -20 $(BUILD)/kit/kit.log; exit 1; }

define stage
$(1): $(BUILD)/$(1)/par.odb
$(BUILD)/$(1)/par.odb: $(BUILD)/$(1)/inputs.sha $(2)
	@start=$$$$(date +%s); \
	$(OPENROAD) flow/par/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s at $(THREADS) threads" | tee $(BUILD)/$(1)/runtime.txt
	@grep -h "^\[WARNING\|^\[ERROR" $(BUILD)/$(1)/$(1).log | sed 's/ at .*//; s/ (.*//' | cut -c1-160 | sort | uniq -c | sort -rn | head -15 || true
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/par.v $(BUILD)/kit/rules.tcl))
$(eval $(call stage,pdn,$(BUILD)/floorplan/par.odb))
$(eval $(call stage,gpl,$(BUILD)/pdn/par.odb))
# Placement and the clock tree run on one thread. On four threads the place stage gave three sets of
# cell orientations in four runs from one database, and the clock stage two different trees in five
# full rebuilds; three runs of both on one thread gave the same clock-stage database.
SAVED_OPENROAD := $(OPENROAD)
SAVED_THREADS := $(THREADS)
OPENROAD := openroad -exit -no_init -threads 1
THREADS := 1
$(eval $(call stage,place,$(BUILD)/gpl/par.odb))
OPENROAD := $(SAVED_OPENROAD)
THREADS := $(SAVED_THREADS)

# Every placed database is followed by its rule figures and pictures.
place: figures images

$(eval $(call stamp,figures,flow/scripts/rule_figures.tcl $(FLOW_COMMON)))
$(eval $(call stamp,images,flow/scripts/layout_images.tcl))

figures: $(BUILD)/place/reports/rules.rpt
$(BUILD)/place/reports/rules.rpt: $(BUILD)/place/par.odb $(BUILD)/figures/inputs.sha
	FIGURES_DB=$< FIGURES_REPORT=$@ $(OPENROAD) flow/scripts/rule_figures.tcl > $(BUILD)/place/figures.log 2>&1 \
	  || { cat $(BUILD)/place/figures.log | tail -20; exit 1; }
	@cat $@

images: $(BUILD)/place/images/layout.png
$(BUILD)/place/images/layout.png: $(BUILD)/place/par.odb $(BUILD)/images/inputs.sha
	IMAGES_DB=$< IMAGES_DIR=$(@D) $(OPENROAD_GUI) flow/scripts/layout_images.tcl > $(BUILD)/place/images.log 2>&1 \
	  || { tail -20 $(BUILD)/place/images.log; exit 1; }

# CI
# The flow through global placement, held to its constraints, macros and supplies in both modes. The
# legalised database follows, since the early sign-off run reads it.
ci-flow: ci-checks place mode-endpoints
ci-checks: $(BUILD)/gpl/par.odb
	@for mode in func shift; do \
	  rm -f $(BUILD)/gpl/reports/ci_checks_$$mode.rpt; \
	  CHECK_MODE=$$mode CHECK_DB=$< CHECK_DIR=$(BUILD)/gpl/reports $(OPENROAD) flow/scripts/ci_checks.tcl \
	    > $(BUILD)/gpl/ci_checks_$$mode.log 2>&1; status=$$?; \
	  cat $(BUILD)/gpl/reports/ci_checks_$$mode.rpt 2>/dev/null || tail -20 $(BUILD)/gpl/ci_checks_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Shift mode must time every endpoint that functional mode times, each committed SDC read as it stands.
# The self-test holds scan_en at 1 in a copy of the shift SDC, which leaves the registers behind the
# clock gates untimed, and must see the check fail.
ENDPOINTS_OUT := $(BUILD)/place/endpoints

define mode_endpoints
	@rm -rf $(1) && mkdir -p $(1)
	@for mode in func shift; do \
	  ENDPOINTS_MODE=$$mode ENDPOINTS_DB=$(BUILD)/place/par.odb ENDPOINTS_DIR=$(1) $(2) $(OPENROAD) \
	    flow/scripts/mode_endpoints.tcl > $(1)/$$mode.log 2>&1; echo $$? > $(1)/status_$$mode; \
	  grep -hE '^mode (func|shift) ' $(1)/$$mode.log; \
	  test "$$(cat $(1)/status_$$mode)" -eq 0 || break; \
	done
	@cat $(1)/mode_endpoints.rpt 2>/dev/null || tail -n 20 $(1)/func.log $(1)/shift.log
endef

mode-endpoints: $(BUILD)/place/par.odb
	$(call mode_endpoints,$(ENDPOINTS_OUT))
	@test "$$(cat $(ENDPOINTS_OUT)/status_shift)" -eq 0 && grep -q '^mode endpoints: PASS$$' $(ENDPOINTS_OUT)/mode_endpoints.rpt

mode-endpoints-selftest: $(BUILD)/place/par.odb
	@mkdir -p $(ENDPOINTS_OUT)_selftest
	{ cat $(firstword $(filter %shift.sdc,$(SDC))); echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	  > $(ENDPOINTS_OUT)_selftest.sdc
	$(call mode_endpoints,$(ENDPOINTS_OUT)_selftest,PAR_SHIFT_SDC=$(CURDIR)/$(ENDPOINTS_OUT)_selftest.sdc)
	@test "$$(cat $(ENDPOINTS_OUT)_selftest/status_shift)" -ne 0 \
	  && grep -qE '^timed in func, not in shift [1-9][0-9]* \(registers [1-9]' $(ENDPOINTS_OUT)_selftest/mode_endpoints.rpt \
	  || { echo "mode-endpoints-selftest: the untimed registers were not caught"; exit 1; }
	@echo "mode-endpoints-selftest: scan_en held at 1 failed the check, as it must"

floorplan-check: $(BUILD)/place/par.odb
	$(OPENROAD) flow/scripts/floorplan_check.tcl > $(BUILD)/place/floorplan_check.log 2>&1 \
	  || { tail -30 $(BUILD)/place/floorplan_check.log; exit 1; }
	@cat $(BUILD)/place/reports/floorplan_check.rpt

-include mk/*.mk
