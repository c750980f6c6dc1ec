# SPEED GRADE AT 1.15 GHZ
# par_1150 is the block's RTL implemented again at 869 ps. Its build folder holds a copy of flow/ and
# constraints/ with the grade's files from par_1150/ laid over at the same paths, and the flow's own
# make runs in that copy, so that every stage sources the grade's setup and its stamps hash the copy.

GRADE_DIR ?= build/par_1150
GRADE_SOURCE ?= par_1150
GRADE_ABS := $(CURDIR)/$(GRADE_DIR)
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_CONFIG := signoff/par_1150.toml
GRADE_PERIOD_NS := 0.869
GRADE_LINKS := Makefile mk rtl tests sim tb model eco signoff views

.PHONY: grade-tree grade-early grade-signoff-run

# The grade's stages run in a make of their own inside the copy, where these rules must not stand.
ifndef GRADE_INSIDE

# Seven threads at most where the base uses eight, so that both builds fit the machine's 15 cores.
GRADE_THREADS := 7
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) GRADE_INSIDE=1 BUILD=$(GRADE_ABS) \
  ROUTE_THREADS=$(GRADE_THREADS) SCAN_OUT=$(GRADE_ABS)/scan XCHECK_OUT=$(GRADE_ABS)/xcheck

# COPY OF THE FLOW
# A file of the copy is written only when its content changes, since the flow's reports follow their
# scripts by date. The netlist is the base's synthesis, which the flow's synthesis in the copy would
# repeat: it is taken over when its content changes, and kept newer than the copy's synthesis stamp,
# so that no make inside the copy synthesizes again.
grade-tree: $(GRADE_DIR)/design.json $(BUILD)/synth/par.v
	@mkdir -p $(GRADE_TREE) $(GRADE_DIR)/staged
	@rm -rf $(GRADE_DIR)/staged/*
	@cp -r flow constraints $(GRADE_DIR)/staged/
	@cp -r $(GRADE_SOURCE)/flow $(GRADE_SOURCE)/constraints $(GRADE_DIR)/staged/
	@rsync -rlc --delete --out-format='grade-tree: %n' $(GRADE_DIR)/staged/flow $(GRADE_DIR)/staged/constraints $(GRADE_TREE)/
	@for link in $(GRADE_LINKS); do ln -sfn $(CURDIR)/$$link $(GRADE_TREE)/$$link; done
	@ln -sfn $(CURDIR)/build $(GRADE_TREE)/build
	@ln -sfn $(GRADE_ABS)/design.json $(GRADE_TREE)/design.json
	@$(GRADE_MAKE) $(GRADE_ABS)/synth/inputs.sha
	@cmp -s $(BUILD)/synth/par.v $(GRADE_DIR)/synth/par.v || { cp $(BUILD)/synth/par.v $(GRADE_DIR)/synth/par.v; echo "grade: netlist taken from $(BUILD)/synth/par.v"; }
	@test $(GRADE_DIR)/synth/par.v -nt $(GRADE_DIR)/synth/inputs.sha || touch $(GRADE_DIR)/synth/par.v

# The block's design, with the grade's clock.
$(GRADE_DIR)/design.json: design.json flow/scripts/design_clock.py
	@mkdir -p $(@D)
	python3 flow/scripts/design_clock.py $< $@ $(GRADE_PERIOD_NS) par_1150/flow/par/setup.tcl par_1150/constraints/par_func.sdc

# STAGES AND STEPS
# Any target of the flow, made in the copy: make grade-place, grade-final, grade-views and so on.
grade-%: grade-tree
	+$(GRADE_MAKE) $*

# The pin check reads release 1.0's views from git, which the copy is not.
grade-pins-check grade-pins-check-selftest: $(GRADE_DIR)/pins_check/base.lef $(GRADE_DIR)/pins_check/base.pins
$(GRADE_DIR)/pins_check/base.lef $(GRADE_DIR)/pins_check/base.pins &:
	@mkdir -p $(GRADE_DIR)/pins_check
	git show $(PINS_BASE):views/par.lef > $(GRADE_DIR)/pins_check/base.lef
	git show $(PINS_BASE):views/par.pins > $(GRADE_DIR)/pins_check/base.pins

# SIGN-OFF
grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/place/par.odb --out $(CHECK_OUT)/grade_early

# Only a full pass signs the grade off. SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv.
grade-signoff-run: bench-source
	signoff validate $(GRADE_CONFIG)
	signoff run $(GRADE_CONFIG) -j 7 $(SIGNOFF_FLAGS) 2>&1 | tee $(GRADE_DIR)/signoff.log
	@tail -1 $(GRADE_DIR)/signoff.log | grep -q '^SIGNOFF PASS'

# The windows of the DRC check's grid that none of the given sign-off runs drew (GRADE_DRC_DRAWS: their
# --out folders). The grade is a new layout, so every window of its die counts.
.PHONY: grade-drc-windows
GRADE_DRC_DRAWS ?= build/signoff/par_1150
grade-drc-windows:
	@mkdir -p $(GRADE_DIR)/final/reports
	$(PYTHON_EXE) flow/scripts/drc_windows.py - $(GRADE_DIR)/final/par.gds $(GRADE_DRC_DRAWS) \
	  > $(GRADE_DIR)/final/reports/drc_windows.rpt
	@sed -n '1,2p;/^windows not drawn/,$$p' $(GRADE_DIR)/final/reports/drc_windows.rpt

# The listing's self-test writes small layouts and needs no build.
.PHONY: drc-windows-selftest
drc-windows-selftest:
	$(PYTHON_EXE) tests/drc_windows_selftest.py build/check/drc_windows

# MAKE SIGNOFF
# The grade's layout is built beside the base's as a second make job, each routing on its own pinned
# thread count. The grade's sign-off and the project's steps on it follow the base's steps.
GRADE_STEPS := views model-check scan-sim xcheck route-clock-report route-figures scan-en-timing route-images \
  floorplan-check start-utilisation vt-share spare-check spare-check-selftest pins-check pins-check-selftest

.PHONY: layouts
layouts:
	$(MAKE) -j 2 --output-sync=recurse layout grade-layout

SIGNOFF_CLEAN += $(GRADE_DIR)
SIGNOFF_LOGS += $(GRADE_DIR)/signoff.log
SIGNOFF_STEPS := layouts $(SIGNOFF_STEPS) grade-views grade-signoff-run $(addprefix grade-,$(filter-out views,$(GRADE_STEPS)))

endif
