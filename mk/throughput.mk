# THROUGHPUT SWEEP
# The testbench stays as the specification gives it, so the sweep test is a patch applied to a copy of
# the bench source.

.PHONY: throughput

THROUGHPUT_DIR ?= build/throughput
THROUGHPUT_PATCH := tests/cases/throughput/sweep.patch
THROUGHPUT_BATCHES := 4 8 12 16 32 64
THROUGHPUT_SEEDS := 1 2 3
THROUGHPUT_ORDERS := random dealt blocks blocks-same blocks-random
THROUGHPUT_TIMEOUT := 300

# The flop of par_sync comes from the kit's Liberty. read_liberty leaves clock gates out, so the gate
# of par_icg comes from the scan simulation's cell models.
THROUGHPUT_LIBERTY := $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
THROUGHPUT_MODELS := $(THROUGHPUT_DIR)/cells.v tests/scan/kit_cells.sv $(wildcard sim/*.v)

THROUGHPUT_VERILATOR := verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench --top-module par_tb -o bench

throughput: bench-source
	@rm -rf $(THROUGHPUT_DIR)/tb $(THROUGHPUT_DIR)/obj $(THROUGHPUT_DIR)/runs
	@mkdir -p $(THROUGHPUT_DIR)/runs

# patched bench
	@cp -r $(BENCH_DIR)/tb $(THROUGHPUT_DIR)/tb
	@patch -d $(THROUGHPUT_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -i $(abspath $(THROUGHPUT_PATCH)) \
	  < /dev/null || { echo "throughput: $(THROUGHPUT_PATCH) does not apply to $(BENCH_DIR)/tb"; exit 1; }

# simulator
	@yosys -q -p "read_liberty -ignore_miss_func $(THROUGHPUT_LIBERTY); hierarchy -top DFFHQNx1_ASAP7_75t_L; \
	  write_verilog -noattr $(THROUGHPUT_DIR)/cells.v" > $(THROUGHPUT_DIR)/yosys.log 2>&1 \
	  || { tail -20 $(THROUGHPUT_DIR)/yosys.log; exit 1; }
	@start=$$(date +%s); \
	$(THROUGHPUT_VERILATOR) --Mdir $(THROUGHPUT_DIR)/obj -GJOIN_DEPTH=$(JOIN_DEPTH) -I$(THROUGHPUT_DIR)/tb -Irtl \
	  $(THROUGHPUT_MODELS) $(RTL) $(THROUGHPUT_DIR)/tb/par_tb_port_check.sv $(THROUGHPUT_DIR)/tb/par_tb.sv \
	  > $(THROUGHPUT_DIR)/verilator.log 2>&1 || { tail -20 $(THROUGHPUT_DIR)/verilator.log; exit 1; }; \
	$(MAKE) --no-print-directory -C $(THROUGHPUT_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(THROUGHPUT_DIR)/compile.log 2>&1 || { grep -m 20 -i error $(THROUGHPUT_DIR)/compile.log; exit 1; }; \
	echo "throughput: bench built in $$(( $$(date +%s) - start )) s at JOIN_DEPTH $(JOIN_DEPTH)"

# runs
	@start=$$(date +%s); failed=0; runs=0; table=$(THROUGHPUT_DIR)/throughput.txt; \
	{ echo "JOIN_DEPTH $(JOIN_DEPTH)"; echo; printf '%-13s %5s %4s %11s %7s\n' order batch seed prims/cycle cycles; } > $$table; \
	for order in $(THROUGHPUT_ORDERS); do \
	  case $$order in *random) seeds="$(THROUGHPUT_SEEDS)";; *) seeds=1;; esac; \
	  for batch in $(THROUGHPUT_BATCHES); do \
	    for seed in $$seeds; do \
	      log=$(THROUGHPUT_DIR)/runs/$$order.$$batch.$$seed.log; runs=$$((runs + 1)); \
	      timeout $(THROUGHPUT_TIMEOUT) $(THROUGHPUT_DIR)/obj/bench +verilator+seed+$$seed +test=sweep \
	        +batch=$$batch +order=$$order +seed=$$seed > $$log 2>&1; status=$$?; \
	      figure=$$(sed -n "s/^FIGURE sweep batch=$$batch order=$$order prims_per_cycle \([0-9.]*\)$$/\1/p" $$log); \
	      cycles=$$(sed -n 's/^test sweep: \([0-9]*\) cycles$$/\1/p' $$log); \
	      if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && [ -n "$$figure" ]; then \
	        printf '%-13s %5s %4s %11s %7s\n' $$order $$batch $$seed $$figure $$cycles >> $$table; \
	      else \
	        failed=$$((failed + 1)); \
	        if [ $$status -eq 124 ]; then error="timed out after $(THROUGHPUT_TIMEOUT) s"; \
	        else error=$$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' $$log || echo "status $$status, no FIGURE line"); fi; \
	        printf '%-13s %5s %4s %11s %7s  %s\n' $$order $$batch $$seed FAIL - "$$error" >> $$table; \
	        echo "throughput: +test=sweep +batch=$$batch +order=$$order +seed=$$seed failed: $$error"; \
	      fi; \
	    done; \
	  done; \
	done; \
	lowest=$$(awk '$$4 ~ /^[0-9.]+$$/ && (!($$1 in low) || $$4 < low[$$1]) {low[$$1] = $$4 + 0; at[$$1] = "batch " $$2 " seed " $$3} \
	  END {n = split("$(THROUGHPUT_ORDERS)", orders); for (k = 1; k <= n; k++) if (orders[k] in low) \
	    printf "%-13s %11.3f  %s\n", orders[k], low[orders[k]], at[orders[k]]}' $$table); \
	test -z "$$lowest" || { echo; echo "lowest per order"; echo "$$lowest"; } >> $$table; \
	test $$failed -eq 0 || echo "$$failed of $$runs runs failed" >> $$table; \
	cat $$table; \
	echo "throughput: $$runs runs in $$(( $$(date +%s) - start )) s, $$failed failed"; \
	test $$failed -eq 0
