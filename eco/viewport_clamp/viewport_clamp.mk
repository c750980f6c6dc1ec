# VIEWPORT CLAMP ECO
# Release 1.2 changes the input units in metal alone. The committed RTL, bench and model stay those of
# release 1.1, and the patches below are applied to a copy of them in $(CLAMP_SOURCE).

CLAMP_DIR := build/viewport_clamp
CLAMP_SOURCE := $(CLAMP_DIR)/source
CLAMP_DESIGN := $(CLAMP_DIR)/design.json
CLAMP_SYNTH := $(CLAMP_DIR)/synth/par.v
CLAMP_PATCHES := $(addprefix eco/viewport_clamp/,par_input.patch model.patch bench.patch)
CLAMP_CONFIG := signoff/par_viewport_clamp.toml

.PHONY: clamp-source clamp-synth clamp-base-check clamp-base-check-selftest

# The project's steps run on the ECO in a make whose BUILD is the ECO's folder, where these rules
# would stand beside the flow's own for the same files.
ifneq ($(BUILD),$(CLAMP_DIR))

# CHANGED COPY
# The bench takes the RAM models from the configuration's macro entries, so sim/ is not copied.
CLAMP_COPIED := design.json $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py model/murphi/*) flow/synth/abc.script

$(CLAMP_DIR)/source.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(CLAMP_COPIED) $(CLAMP_PATCHES) flow/scripts/design_copy.py; do \
	  test -s $$file || { echo "clamp-source: no $$file"; exit 1; }; \
	done
	@sha256sum $(CLAMP_COPIED) $(CLAMP_PATCHES) flow/scripts/design_copy.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "clamp-source: inputs changed"; fi

# A hunk that needs fuzz fails here, since it would mean that the patch was not made on release 1.1.
clamp-source: $(CLAMP_DESIGN)
$(CLAMP_DESIGN): $(CLAMP_DIR)/source.sha
	rm -rf $(CLAMP_SOURCE) $@
	mkdir -p $(CLAMP_SOURCE)
	cp --parents $(CLAMP_COPIED) $(CLAMP_SOURCE)/
	@for patch in $(CLAMP_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -d $(CLAMP_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $$(realpath $$patch) < /dev/null \
	    || { echo "clamp-source: $$patch does not apply to release 1.1"; exit 1; }; \
	done
	python3 flow/scripts/design_copy.py $(CLAMP_SOURCE) $@

# SYNTHESIS OF THE CHANGED COPY
# The flow's own script, run in the copy as the ECO trial runs it.
$(CLAMP_DIR)/synth/inputs.sha: $(CLAMP_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(addprefix $(CLAMP_SOURCE)/,design.json $(RTL) flow/synth/abc.script) flow/par/synth.tcl \
	  && echo 'JOIN_DEPTH=$(JOIN_DEPTH)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "clamp-synth: inputs changed"; fi

clamp-synth: $(CLAMP_SYNTH)
$(CLAMP_SYNTH): $(CLAMP_DIR)/synth/inputs.sha
	cd $(CLAMP_SOURCE) && PAR_BUILD=$(abspath $(CLAMP_DIR)) JOIN_DEPTH=$(JOIN_DEPTH) \
	  yosys -c $(CURDIR)/flow/par/synth.tcl > $(abspath $(CLAMP_DIR))/synth/yosys.log 2>&1 \
	  || { tail -20 $(abspath $(CLAMP_DIR))/synth/yosys.log; exit 1; }
	@touch $@
	@cat $(CLAMP_DIR)/synth/stat.txt

# BASE OF THE ECO
# The change is drawn on release 1.1's final database. The base folder must hold that release's DEF
# and netlist, as the sums record them, and views equal to the committed ones.
CLAMP_BASE ?= $(BUILD)
CLAMP_BASE_SUMS := eco/viewport_clamp/base.sha256
CLAMP_BASE_FILES := final/par.def final/par.v
CLAMP_BASE_VIEWS := $(sort par.lef par.pins par.spares par_ss.lib par_tt.lib par_ff.lib par_func.sdc par_shift.sdc \
  $(notdir $(wildcard views/par_*.lib views/par_*.sdc)))

clamp-base-check:
	@test "$$(grep -v '^#' $(CLAMP_BASE_SUMS) | awk '{print $$2}' | sort | xargs)" = "$(sort $(CLAMP_BASE_FILES))" \
	  || { echo "clamp-base-check: $(CLAMP_BASE_SUMS) must give the sums of $(CLAMP_BASE_FILES)"; exit 1; }
	@status=0; \
	( cd $(CLAMP_BASE) && sha256sum --check --strict $(CURDIR)/$(CLAMP_BASE_SUMS) ) || status=1; \
	for view in $(CLAMP_BASE_VIEWS); do \
	  if cmp $(CLAMP_BASE)/views/$$view views/$$view; then echo "views/$$view: OK"; else status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "clamp-base-check: $(CLAMP_BASE) is not the base of release 1.1"; exit 1; fi; \
	echo "clamp-base-check: $(CLAMP_BASE) is the base of release 1.1"

# The self-test moves one cell of an input unit by a site in a copy of the base's DEF. The check must
# then fail on that file alone.
CLAMP_BASE_SELFTEST := $(CLAMP_DIR)/base_selftest

clamp-base-check-selftest:
	@rm -rf $(CLAMP_BASE_SELFTEST) && mkdir -p $(CLAMP_BASE_SELFTEST)/final $(CLAMP_BASE_SELFTEST)/views
	cp $(CLAMP_BASE)/final/par.v $(CLAMP_BASE_SELFTEST)/final/
	cp $(addprefix $(CLAMP_BASE)/views/,$(CLAMP_BASE_VIEWS)) $(CLAMP_BASE_SELFTEST)/views/
	awk '!moved && /^    - u_input0\./ && match($$0, /PLACED \( [0-9]+/) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 9); $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH); \
	  moved = 1; print > "$(CLAMP_BASE_SELFTEST)/moved.txt" } {print}' \
	  $(CLAMP_BASE)/final/par.def > $(CLAMP_BASE_SELFTEST)/final/par.def
	@test -s $(CLAMP_BASE_SELFTEST)/moved.txt || { echo "clamp-base-check-selftest: no cell of u_input0 was moved"; exit 1; }
	@sed 's/^ *- /moved /' $(CLAMP_BASE_SELFTEST)/moved.txt
	@if $(MAKE) --no-print-directory clamp-base-check CLAMP_BASE=$(CLAMP_BASE_SELFTEST) \
	  > $(CLAMP_BASE_SELFTEST)/check.log 2>&1; then \
	  cat $(CLAMP_BASE_SELFTEST)/check.log; echo "clamp-base-check-selftest: the moved cell was not caught"; exit 1; fi
	@cat $(CLAMP_BASE_SELFTEST)/check.log
	@grep -q '^final/par.def: FAILED$$' $(CLAMP_BASE_SELFTEST)/check.log \
	  && test $$(grep -c ': OK$$' $(CLAMP_BASE_SELFTEST)/check.log) -eq $$(( $(words $(CLAMP_BASE_FILES) $(CLAMP_BASE_VIEWS)) - 1 )) \
	  || { echo "clamp-base-check-selftest: the check failed, but not on final/par.def alone"; exit 1; }
	@echo "clamp-base-check-selftest: the moved cell failed the check, as it must"

endif
