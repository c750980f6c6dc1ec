# PINS AND OUTLINE OF RELEASE 1.0
# Release 1.1 keeps the pin shapes, the pin order and the outline of release 1.0 (commit 8faea6d).
# The check compares the abstract's pin sections and outline and the pin-order file, built ones by
# default or PINS_VIEWS=views for the committed ones. The self-test moves one pin in a copy.

.PHONY: pins-check pins-check-selftest

PINS_BASE := 8faea6d
PINS_VIEWS ?= $(VIEWS)
PINS_OUT := $(BUILD)/pins_check

$(PINS_OUT)/base.lef $(PINS_OUT)/base.pins &:
	@mkdir -p $(PINS_OUT)
	git show $(PINS_BASE):views/par.lef > $(PINS_OUT)/base.lef
	git show $(PINS_BASE):views/par.pins > $(PINS_OUT)/base.pins

pins-check: $(PINS_OUT)/base.lef $(PINS_OUT)/base.pins $(PINS_VIEWS)/par.lef $(PINS_VIEWS)/par.pins
	python3 flow/scripts/compare_pins.py $(PINS_OUT)/base.lef $(PINS_VIEWS)/par.lef $(PINS_OUT)/base.pins $(PINS_VIEWS)/par.pins

pins-check-selftest: $(PINS_OUT)/base.lef $(PINS_OUT)/base.pins $(PINS_VIEWS)/par.lef $(PINS_VIEWS)/par.pins
	awk '/^  PIN attr0_free$$/ {pin = 1} pin && /^ *RECT / && !done {sub(/RECT +[0-9.]+/, "RECT 1.000"); done = 1} {print}' \
	  $(PINS_VIEWS)/par.lef > $(PINS_OUT)/moved.lef
	@if python3 flow/scripts/compare_pins.py $(PINS_OUT)/base.lef $(PINS_OUT)/moved.lef $(PINS_OUT)/base.pins \
	  $(PINS_VIEWS)/par.pins > $(PINS_OUT)/selftest.log; then \
	  cat $(PINS_OUT)/selftest.log; echo "pins-check-selftest: the moved pin was not caught"; exit 1; fi
	@grep -q '^  pin attr0_free differs$$' $(PINS_OUT)/selftest.log \
	  || { cat $(PINS_OUT)/selftest.log; echo "pins-check-selftest: the check failed, but not on the moved pin"; exit 1; }
	@echo "pins-check-selftest: the moved pin failed the check, as it must"
