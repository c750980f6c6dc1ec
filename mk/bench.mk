# TESTBENCH WITH THE VIEWPORT CLAMP CASES
# The clamp's cases are kept as a patch to the testbench, which stays as the specification gives it.
# The patched copy is what the sign-off configurations and the netlist simulations run. A file of the
# copy is rewritten only when its content changes.

BENCH_DIR := build/bench
BENCH_FILES := tb/par_tb_port_check.sv tb/par_tb.sv tb/par_tb_gate_check.sv
BENCH_PATCH := eco/viewport_clamp/bench.patch

.PHONY: bench-source
bench-source:
	@mkdir -p $(BENCH_DIR)/staged/tb $(BENCH_DIR)/tb
	@cp $(BENCH_FILES) $(BENCH_DIR)/staged/tb/
	@patch -d $(BENCH_DIR)/staged -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$(BENCH_PATCH) < /dev/null \
	  || { echo "bench-source: $(BENCH_PATCH) does not apply to the testbench"; exit 1; }
	@rsync -rc --out-format='bench-source: %n' $(BENCH_DIR)/staged/tb/ $(BENCH_DIR)/tb/
	@rm -rf $(BENCH_DIR)/staged
