# Four-state reset check of the top

XCHECK_DIR := build/xcheck
XCHECK_BENCH := sim/lbist_top_xcheck_tb.sv
XCHECK_TIMEOUT ?= 900

# Take the RTL from the design file, so the list cannot drift
XCHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lbist_top.json"))["files"]))')
XCHECK_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv

.PHONY: xcheck xcheck-fault

# Icarus 13 cannot parse the fault package's '{default: '0} array initialisers, so a copy
# declares the four fault tables as packed arrays, which index the same way
$(XCHECK_DIR)/lbist_sram_fault_pkg.sv: rtl/models/lbist_sram_fault_pkg.sv
	mkdir -p $(XCHECK_DIR)
	sed "s/logic \[\([0-9]*\):0\] *\([a-z_]*\) \[256\] = '{default: '0};/logic [255:0][\1:0] \2 = '0;/" $< > $@
	if grep -q "default:" $@; then
	  echo "xcheck: the fault package no longer matches its rewrite"
	  exit 1
	fi

$(XCHECK_DIR)/xcheck.vvp: designs/lbist_top.json $(XCHECK_BENCH) $(XCHECK_DIR)/lbist_sram_fault_pkg.sv $(wildcard rtl/*/*.sv)
	iverilog -V 2>&1 | sed -n 1p
	echo "+timescale+1ns/1ps" > $(XCHECK_DIR)/xcheck.cf
	if ! iverilog -g2012 -c $(XCHECK_DIR)/xcheck.cf -s lbist_top_xcheck_tb -o $@ \
	    $(XCHECK_RTL) $(XCHECK_DIR)/lbist_sram_fault_pkg.sv $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/compile.log 2>&1; then
	  cat $(XCHECK_DIR)/compile.log
	  echo "xcheck: Icarus could not compile the top"
	  exit 1
	fi
	echo "xcheck: compiled, $$(grep -c warning $(XCHECK_DIR)/compile.log) warnings in $(XCHECK_DIR)/compile.log"

xcheck: $(XCHECK_DIR)/xcheck.vvp
	timeout $(XCHECK_TIMEOUT) vvp -n $< | tee $(XCHECK_DIR)/xcheck.log
	if grep -q '^ERROR' $(XCHECK_DIR)/xcheck.log || grep -q '^XCHECK FAIL' $(XCHECK_DIR)/xcheck.log \
	    || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then
	  echo "xcheck: failed, see $(XCHECK_DIR)/xcheck.log"
	  exit 1
	fi

# The check must fail when one reset is left unapplied
xcheck-fault: $(XCHECK_DIR)/xcheck.vvp
	timeout $(XCHECK_TIMEOUT) vvp -n $< +skip_reset=fabric | tee $(XCHECK_DIR)/xcheck_fault.log
	if grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck_fault.log; then
	  echo "xcheck-fault: the check passed with hresetn never applied"
	  exit 1
	fi
	grep '^XCHECK FAIL' $(XCHECK_DIR)/xcheck_fault.log
	grep -q 'UNKNOWN ahb_hreadyout' $(XCHECK_DIR)/xcheck_fault.log
	echo "xcheck-fault: the check failed with hresetn never applied, as it must"
