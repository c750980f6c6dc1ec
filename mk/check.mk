# CI CHECKS
# The test command that the README names. Each step must pass; the last
# line counts the steps.

CHECK_OUT := build/check

.PHONY: check check-function check-model check-flow check-early check-floorplan

check:
	@mkdir -p $(CHECK_OUT)
	@pass=0; fail=0; \
	for step in check-function check-model check-flow check-early check-floorplan; do \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "$$step: passed"; pass=$$((pass+1)); \
	    else \
	        echo "$$step: FAILED"; fail=$$((fail+1)); \
	    fi; \
	done; \
	echo "check: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

check-function: bench-source
	signoff run signoff/par.toml --only lock,design,bench,coverage,mutants -j 12 --out $(CHECK_OUT)/function

check-model:
	python3 model/test_par_model.py

# The 1.15 GHz grade runs beside the base as a second make job.
check-flow:
	$(MAKE) -j 2 --output-sync=recurse ci-flow grade-ci-flow
	tests/eco_stage_selftest.sh
	ECO_STAGE=par_1150/flow/par/eco_stage.sh tests/eco_stage_selftest.sh
	$(MAKE) --no-print-directory drc-windows-selftest

check-early:
	signoff run signoff/par.toml --early build/par/place/par.odb --out $(CHECK_OUT)/early
	$(MAKE) --no-print-directory grade-early

check-floorplan:
	$(MAKE) floorplan-check
	$(MAKE) spare-check spare-check-selftest SPARE_STAGE=place
	$(MAKE) --no-print-directory mode-endpoints-selftest
	$(MAKE) --no-print-directory grade-floorplan-check
	$(MAKE) --no-print-directory grade-spare-check grade-spare-check-selftest SPARE_STAGE=place
