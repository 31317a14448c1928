# Flat timing of the strip

STA ?= sta
FLOW_HOME ?= /opt/orfs/flow
FLAT_TILE ?= build/signoff/lbist_tile
FLAT_TOP ?= build/signoff/lbist_top
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v

# The top's parasitics are required. With FLAT_TOP_PARASITICS=none an unrouted top can be timed
# while the flow is brought up, and every run then fails.
FLAT_TOP_PARASITICS ?= $(FLAT_TOP)/parasitics
FLAT_OUT ?= build/flat_timing
FLAT_MODES = lbist mbist tap shift capture
FLAT_CORNERS = SS FF
FLAT_TIMEOUT ?= 1800

# A copy whose SPEF went to another instance leaves about 22,000 loaded nets bare (22,037 with the tile
# of run tile-route-1), and that tile's own extraction leaves none inside a copy. A few stray nets
# pass, a missed copy does not.
FLAT_LIMIT ?= 20

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_TILE=$(FLAT_TILE) FLAT_TOP=$(FLAT_TOP) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_LIMIT=$(FLAT_LIMIT)

.PHONY: flat-timing flat-timing-fault

# Run the check once: script, mode, corner, output folder, extra environment. The status file keeps its exit code.
define flat_run
	mkdir -p $(4)
	{ status=0; $(FLAT_ENV) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) $(5) timeout $(FLAT_TIMEOUT) \
	  $(STA) -no_init -no_splash -exit $(1) > $(4).log 2>&1 || status=$$?; echo $$status > $(4).status; } &
endef

# Both corners of a mode run side by side, so at most two sessions run at a time.
flat-timing:
	rm -rf $(addprefix $(FLAT_OUT)/,$(FLAT_MODES) summary.txt)
	mkdir -p $(FLAT_OUT)
	for mode in $(FLAT_MODES); do
	  for corner in $(FLAT_CORNERS); do
	    echo "flat-timing: $$mode $$corner"
	    $(call flat_run,scripts/flat_timing.tcl,$$mode,$$corner,$(FLAT_OUT)/$$mode/$$corner)
	  done
	  wait
	done

	# Collect every run into one table
	summary=$(FLAT_OUT)/summary.txt
	failed=0
	printf '%-8s %-6s %10s %12s %10s %12s %13s %7s  %s\n' mode corner setup_ps setup_tns_ps hold_ps \
	  unannotated sdc_warnings result "worst setup path; worst hold path" > $$summary
	for mode in $(FLAT_MODES); do
	  for corner in $(FLAT_CORNERS); do
	    out=$(FLAT_OUT)/$$mode/$$corner
	    result=PASS
	    if [ "$$(cat $$out.status 2>/dev/null)" != 0 ]; then result=FAIL; fi
	    for report in result.txt annotation.rpt sdc.log setup.rpt hold.rpt; do
	      if [ ! -s $$out/$$report ]; then
	        echo "FAIL: $$mode $$corner: no $$report"
	        result=FAIL
	      fi
	    done
	    declare -A value=()
	    for key in setup_wns setup_tns hold_wns unannotated sdc_warnings setup_from setup_to hold_from hold_to failures; do
	      value[$$key]=$$(awk -v key=$$key '$$1 == key { print $$2 }' $$out/result.txt 2>/dev/null || true)
	      if [ -z "$${value[$$key]}" ]; then
	        value[$$key]=none
	        result=FAIL
	      fi
	    done
	    if [ "$${value[failures]}" != 0 ]; then result=FAIL; fi
	    if [ $$result = FAIL ]; then failed=1; fi
	    printf '%-8s %-6s %10s %12s %10s %12s %13s %7s  %s\n' $$mode $$corner $${value[setup_wns]} $${value[setup_tns]} \
	      $${value[hold_wns]} $${value[unannotated]} $${value[sdc_warnings]} $$result \
	      "$${value[setup_from]} -> $${value[setup_to]}; $${value[hold_from]} -> $${value[hold_to]}" >> $$summary
	  done
	done
	cat $$summary
	grep -h "^FAIL:" $(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(mode)/*.log) || true
	if [ $$failed = 1 ]; then
	  echo "flat-timing: FAIL, see $$summary"
	  exit 1
	fi
	echo "flat-timing: PASS in every mode at SS and FF"

# The check must fail when one copy's parasitics go astray, when a path inside a copy is too slow and
# when the session that finds the port budgets' reference fails
FLAT_FAULT_OUT = $(FLAT_OUT)/fault

flat-timing-fault:
	rm -rf $(FLAT_FAULT_OUT)
	mkdir -p $(FLAT_FAULT_OUT)
	for fault in path slack reference; do
	  echo "flat-timing-fault: $$fault"
	  $(call flat_run,tests/cases/flat_timing_fault.tcl,lbist,SS,$(FLAT_FAULT_OUT)/$$fault,FLAT_FAULT=$$fault)
	done
	wait
	for fault in path slack reference; do
	  out=$(FLAT_FAULT_OUT)/$$fault
	  grep "^FAIL:" $$out.log || true
	  if [ "$$(cat $$out.status)" = 0 ]; then
	    echo "flat-timing-fault: the check passed with the $$fault fault"
	    exit 1
	  fi
	done
	if ! grep -q "^FAIL: u_tile5 has [0-9]* nets without parasitics" $(FLAT_FAULT_OUT)/path.log; then
	  echo "flat-timing-fault: the check did not find the copy without parasitics"
	  exit 1
	fi
	if ! grep -q "^FAIL: setup slack -[0-9.]* ps in mode lbist at SS, from u_tile3/.* to u_tile3/" $(FLAT_FAULT_OUT)/slack.log; then
	  echo "flat-timing-fault: the check did not find the slow path inside u_tile3"
	  exit 1
	fi
	if ! grep -q "^FAIL: the port reference session failed" $(FLAT_FAULT_OUT)/reference.log; then
	  echo "flat-timing-fault: the check did not stop on the failed port reference session"
	  exit 1
	fi
	echo "flat-timing-fault: the check failed all three faults, as it must"
