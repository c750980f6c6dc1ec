# SPARE CELLS
# The spares of a database are held to the list that the global-placement stage wrote as it placed
# them. The self-test moves one spare by a site in a copy of the database and must see the check fail.

.PHONY: spare-check spare-check-selftest

SPARE_STAGE ?= final
SPARE_SELFTEST := $(BUILD)/spare_selftest

spare-check: $(BUILD)/$(SPARE_STAGE)/par.odb $(BUILD)/gpl/par.odb
	@mkdir -p $(BUILD)/$(SPARE_STAGE)/reports
	SPARE_DB=$< SPARE_LIST=$(BUILD)/gpl/spares.txt SPARE_REPORT=$(BUILD)/$(SPARE_STAGE)/reports/spares.rpt \
	  $(OPENROAD) flow/scripts/spare_check.tcl > $(BUILD)/$(SPARE_STAGE)/spare_check.log 2>&1 \
	  || { tail -25 $(BUILD)/$(SPARE_STAGE)/spare_check.log; exit 1; }
	@cat $(BUILD)/$(SPARE_STAGE)/reports/spares.rpt

spare-check-selftest: $(BUILD)/$(SPARE_STAGE)/par.odb $(BUILD)/gpl/par.odb
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	echo 'read_db $<; set inst [[ord::get_db_block] findInst spare_00_nand2_0]; \
	  lassign [$$inst getLocation] x y; $$inst setPlacementStatus PLACED; \
	  $$inst setLocation [expr {$$x + 54}] $$y; $$inst setPlacementStatus FIRM; write_db $(SPARE_SELFTEST)/par.odb' \
	  > $(SPARE_SELFTEST)/move.tcl
	$(OPENROAD) $(SPARE_SELFTEST)/move.tcl > $(SPARE_SELFTEST)/move.log 2>&1 || { tail -5 $(SPARE_SELFTEST)/move.log; exit 1; }
	@if SPARE_DB=$(SPARE_SELFTEST)/par.odb SPARE_LIST=$(BUILD)/gpl/spares.txt SPARE_REPORT=$(SPARE_SELFTEST)/spares.rpt \
	  $(OPENROAD) flow/scripts/spare_check.tcl > $(SPARE_SELFTEST)/check.log 2>&1; then \
	  echo "spare-check-selftest: the moved spare was not caught"; exit 1; fi
	@grep -q '^  spare_00_nand2_0: at ' $(SPARE_SELFTEST)/spares.rpt \
	  || { echo "spare-check-selftest: the check failed, but not on the moved spare"; tail -5 $(SPARE_SELFTEST)/check.log; exit 1; }
	@echo "spare-check-selftest: the moved spare failed the check, as it must"
