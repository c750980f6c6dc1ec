# SCAN SHIFT SIMULATION
# Shifts every chain of a stitched netlist through Verilator, with cells from the kit's Liberty.
# SCAN_CHAINS is the chain file that flow/scripts/scan_stitch.tcl writes in its stage folder.

SCAN_OUT ?= build/scan
SCAN_NETLIST ?= $(BUILD)/final/par.v
SCAN_CHAINS ?= $(BUILD)/gpl/chains.txt
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_*.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef)
SCAN_SOURCES := tests/scan/kit_cells.sv $(wildcard sim/*.v)
SCAN_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module par_scan_tb

.PHONY: scan-sim scan-sim-selftest scan-cells xcheck xcheck-rtl xcheck-netlist xcheck-selftest

# Clock gates and cells with supply pins alone, which read_liberty leaves out.
scan-cells:
	python3 tests/scan/kit_cells.py tests/scan/kit_cells.sv $(SCAN_LIBS) $(SCAN_LEFS)

$(SCAN_OUT)/cells.v: $(SCAN_LIBS) $(SCAN_LEFS) tests/scan/kit_cells.py tests/scan/kit_cells.sv
	@mkdir -p $(@D)
	@test $(words $(SCAN_LIBS)) -eq 10 || { echo "scan-sim: found $(words $(SCAN_LIBS)) of 10 Liberty files in $(SCAN_LIB_DIR)"; exit 1; }
	@test $(words $(SCAN_LEFS)) -eq 2 || { echo "scan-sim: found $(words $(SCAN_LEFS)) of 2 cell LEF files"; exit 1; }
	python3 tests/scan/kit_cells.py $(@D)/kit_cells.sv $(SCAN_LIBS) $(SCAN_LEFS)
	@cmp -s $(@D)/kit_cells.sv tests/scan/kit_cells.sv \
	  || { echo "scan-sim: tests/scan/kit_cells.sv differs from the kit, run make scan-cells"; exit 1; }
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBS); write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# The netlist and chain file are followed by content, since a netlist from another build folder
# can be older than the simulator built from the last one.
$(SCAN_OUT)/netlist.sha: FORCE
	@mkdir -p $(@D)
	@test -s $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan-sim: no chain file $(SCAN_CHAINS)"; exit 1; }
	@sha256sum $(SCAN_NETLIST) $(SCAN_CHAINS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every scan flop of the netlist must be listed in the chain file, and only the two synchroniser
# stages may stay plain flops, besides the spare flops, which are on no chain.
$(SCAN_OUT)/lengths.hex: $(SCAN_OUT)/netlist.sha
	@flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' $(SCAN_NETLIST)); \
	plain=$$(grep -E '^ *DFF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(SCAN_NETLIST) | grep -cvE ' spare_[0-9]+_dff_[0-9]+ '); \
	spares=$$(grep -cE '^ *DFF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ spare_[0-9]+_dff_[0-9]+ ' $(SCAN_NETLIST)); \
	listed=$$(grep -c . $(SCAN_CHAINS)); \
	test "$$flops" -eq "$$listed" || { echo "scan-sim: $$flops scan flops in $(SCAN_NETLIST), $$listed in $(SCAN_CHAINS)"; exit 1; }; \
	test "$$plain" -eq 2 || { echo "scan-sim: $$plain flops in $(SCAN_NETLIST) are not scan flops or spares"; exit 1; }; \
	echo "scan-sim: $$flops scan flops, 2 synchroniser flops, $$spares spare flops"
	awk '{count[$$1]++} END {for (k = 0; k < 32; k++) printf "%x\n", count[k]}' $(SCAN_CHAINS) > $@

define scan_build
	@mkdir -p $(@D)
	$(SCAN_VERILATOR) -Mdir $(@D) -o par_scan_tb $(SCAN_OUT)/cells.v $(SCAN_SOURCES) $(1) tests/scan/par_scan_tb.sv \
	  > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }
endef

define scan_run
	@$(1)/obj/par_scan_tb +lengths=$(SCAN_OUT)/lengths.hex > $(1)/scan-sim.log 2>&1; echo $$? > $(1)/status
	@grep -E 'FAIL|passed' $(1)/scan-sim.log
endef

$(SCAN_OUT)/obj/par_scan_tb: $(SCAN_OUT)/cells.v $(SCAN_OUT)/netlist.sha $(SCAN_SOURCES) tests/scan/par_scan_tb.sv
	$(call scan_build,$(SCAN_NETLIST))

scan-sim: $(SCAN_OUT)/obj/par_scan_tb $(SCAN_OUT)/lengths.hex
	$(call scan_run,$(SCAN_OUT))
	@test "$$(cat $(SCAN_OUT)/status)" -eq 0 && grep -qE '^32 passed, 0 failed$$' $(SCAN_OUT)/scan-sim.log

# The same run on a copy of the netlist with one flop cut out of chain 7.
SCAN_BROKEN := $(SCAN_OUT)/selftest

$(SCAN_BROKEN)/par.v: $(SCAN_OUT)/netlist.sha tests/scan/break_chain.py
	@mkdir -p $(@D)
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@

$(SCAN_BROKEN)/obj/par_scan_tb: $(SCAN_OUT)/cells.v $(SCAN_BROKEN)/par.v $(SCAN_SOURCES) tests/scan/par_scan_tb.sv
	$(call scan_build,$(SCAN_BROKEN)/par.v)

scan-sim-selftest: $(SCAN_BROKEN)/obj/par_scan_tb $(SCAN_OUT)/lengths.hex
	$(call scan_run,$(SCAN_BROKEN))
	@test "$$(cat $(SCAN_BROKEN)/status)" -ne 0 && grep -qE '^31 passed, 1 failed$$' $(SCAN_BROKEN)/scan-sim.log \
	  && grep -qE '^FAIL chain 7 ' $(SCAN_BROKEN)/scan-sim.log \
	  || { echo "scan-sim-selftest: the broken chain was not caught"; exit 1; }
	@echo "scan-sim-selftest: the broken chain failed, as it must"

# FOUR-STATE RESET CHECK
# Icarus on the RTL, with the kit's own behavioural models for the cells inside the wrappers, and on
# the final netlist, with the scan simulation's models from the kit's Liberty.

XCHECK_OUT := build/xcheck
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MODELS := $(wildcard sim/*.v) tests/xcheck/kit_cells.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_NETLIST_MODELS := $(wildcard sim/*.v) $(SCAN_OUT)/cells.v tests/scan/kit_cells.sv

# The kit's models draw "sorry: ifnone" notes from iverilog, so its output goes to a log.
define xcheck_run
	@mkdir -p $(1)
	iverilog -g2012 -o $(1)/par_xcheck_tb -s par_xcheck_tb $(2) tests/xcheck/par_xcheck_tb.sv \
	  > $(1)/iverilog.log 2>&1 || { grep -v 'sorry: ifnone' $(1)/iverilog.log; exit 1; }
	@vvp -n $(1)/par_xcheck_tb > $(1)/xcheck.log 2>&1; echo $$? > $(1)/status
	@grep -E 'FAIL|passed' $(1)/xcheck.log
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_run,$(XCHECK_OUT)/rtl,$(XCHECK_RTL) $(XCHECK_MODELS))
	@test "$$(cat $(XCHECK_OUT)/rtl/status)" -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(XCHECK_OUT)/rtl/xcheck.log

xcheck-netlist: $(SCAN_OUT)/cells.v $(SCAN_OUT)/netlist.sha
	$(call xcheck_run,$(XCHECK_OUT)/netlist,$(SCAN_NETLIST) $(XCHECK_NETLIST_MODELS))
	@test "$$(cat $(XCHECK_OUT)/netlist/status)" -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(XCHECK_OUT)/netlist/xcheck.log

# The same runs on a copy of the RTL in which ras_valid of the bank writers has no reset, and on a
# copy of the netlist in which the flop behind ras0_valid holds its own value.
XCHECK_MUTANT := $(XCHECK_OUT)/selftest

xcheck-selftest: $(SCAN_OUT)/cells.v $(SCAN_OUT)/netlist.sha
	@rm -rf $(XCHECK_MUTANT) && mkdir -p $(XCHECK_MUTANT)/rtl $(XCHECK_MUTANT)/netlist
	cp $(XCHECK_RTL) $(XCHECK_MUTANT)/rtl/
	sed -i "/^ *ras_valid <= 1'b0;\$$/d" $(XCHECK_MUTANT)/rtl/par_bank.sv
	@! cmp -s rtl/par_bank.sv $(XCHECK_MUTANT)/rtl/par_bank.sv \
	  || { echo "xcheck-selftest: no reset of ras_valid found in rtl/par_bank.sv"; exit 1; }
	$(call xcheck_run,$(XCHECK_MUTANT)/rtl,$(addprefix $(XCHECK_MUTANT)/,$(XCHECK_RTL)) $(XCHECK_MODELS))
	@test "$$(cat $(XCHECK_MUTANT)/rtl/status)" -ne 0 && grep -qE '^FAIL ras0_valid ' $(XCHECK_MUTANT)/rtl/xcheck.log \
	  || { echo "xcheck-selftest: the missing reset in the RTL was not caught"; exit 1; }
	python3 tests/xcheck/drop_reset.py $(SCAN_NETLIST) $(XCHECK_MUTANT)/netlist/par.v ras0_valid
	$(call xcheck_run,$(XCHECK_MUTANT)/netlist,$(XCHECK_MUTANT)/netlist/par.v $(XCHECK_NETLIST_MODELS))
	@test "$$(cat $(XCHECK_MUTANT)/netlist/status)" -ne 0 && grep -qE '^FAIL ras0_valid ' $(XCHECK_MUTANT)/netlist/xcheck.log \
	  || { echo "xcheck-selftest: the missing reset in the netlist was not caught"; exit 1; }
	@echo "xcheck-selftest: both missing resets failed, as they must"
