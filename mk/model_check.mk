# MODEL CHECK
# The SS and FF timing models against flat timing of the final netlist and its parasitics, each corner
# in a flat OpenROAD session and a model session of its own. MODEL_CHECK_SS_LIB and MODEL_CHECK_FF_LIB
# point the check at other model files.

.PHONY: model-check

MODEL_CHECK_DIR := $(VIEWS)/check
MODEL_CHECK_SS_LIB ?= $(VIEWS)/par_ss.lib
MODEL_CHECK_FF_LIB ?= $(VIEWS)/par_ff.lib
MODEL_CHECK_CORNERS := SS FF

model-check: $(BUILD)/final/par.odb | $(MODEL_CHECK_SS_LIB) $(MODEL_CHECK_FF_LIB)
	@mkdir -p $(MODEL_CHECK_DIR)
	@rm -f $(MODEL_CHECK_DIR)/flat_*.tcl $(MODEL_CHECK_DIR)/model_check*.rpt; status=0; \
	for corner in $(MODEL_CHECK_CORNERS); do \
	  start=$$(date +%s); \
	  case $$corner in SS) lib=$(MODEL_CHECK_SS_LIB);; FF) lib=$(MODEL_CHECK_FF_LIB);; esac; \
	  MODEL_CHECK_PART=flat MODEL_CHECK_CORNER=$$corner MODEL_CHECK_DIR=$(MODEL_CHECK_DIR) \
	    $(OPENROAD) flow/scripts/model_check.tcl > $(MODEL_CHECK_DIR)/flat_$$corner.log 2>&1 \
	    || { status=1; grep -h "^Error\|^\[ERROR" $(MODEL_CHECK_DIR)/flat_$$corner.log; }; \
	  MODEL_CHECK_PART=model MODEL_CHECK_CORNER=$$corner MODEL_CHECK_DIR=$(MODEL_CHECK_DIR) MODEL_CHECK_LIB=$$lib \
	    sta -no_init -no_splash -exit -threads $(THREADS) flow/scripts/model_check.tcl \
	    > $(MODEL_CHECK_DIR)/model_$$corner.log 2>&1 \
	    || { status=1; grep -h "^Error\|^\[ERROR" $(MODEL_CHECK_DIR)/model_$$corner.log; }; \
	  test -s $(MODEL_CHECK_DIR)/model_check_$$corner.rpt || { status=1; echo "model-check: no report at $$corner"; }; \
	  echo "model-check $$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	cat $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/model_check_$(corner).rpt) \
	  > $(MODEL_CHECK_DIR)/model_check.rpt 2>/dev/null; \
	cat $(MODEL_CHECK_DIR)/model_check.rpt; \
	test $$status -eq 0
