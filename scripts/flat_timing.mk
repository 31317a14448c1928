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

# Hold at every tile input: the top timed on the tiles' views, as sign-off times it, against the
# tables that flat timing writes (tile_inputs.txt in each run's folder). The specification's
# clocking section asks that the two agree within about 6 ps.
TILE_INPUT_HOLD_OUT ?= build/tile_input_hold
TILE_INPUT_HOLD_LIMIT_PS ?= 6
TILE_INPUT_HOLD_TILE_VIEWS ?= build/tile/views
TILE_INPUT_HOLD_FLAT ?= $(FLAT_OUT)

.PHONY: tile-input-hold tile-input-hold-fault

# One session: mode, corner, output folder, tile view corner (slow or fast)
define tile_input_hold_run
	mkdir -p $(3)
	{ status=0; FLOW_HOME=$(FLOW_HOME) HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_OUT=$(3) \
	  HOLD_TOP_NETLIST=$(FLAT_TOP_NETLIST) HOLD_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef \
	  HOLD_TILE_LIB=$(TILE_INPUT_HOLD_TILE_VIEWS)/lbist_tile_$(4).lib timeout $(FLAT_TIMEOUT) \
	  $(STA) -no_init -no_splash -exit scripts/tile_input_hold.tcl > $(3).log 2>&1 || status=$$?; \
	  echo $$status > $(3).status; } &
endef

tile-input-hold:
	rm -rf $(TILE_INPUT_HOLD_OUT)
	mkdir -p $(TILE_INPUT_HOLD_OUT)
	for mode in $(FLAT_MODES); do
	  echo "tile-input-hold: $$mode"
	  $(call tile_input_hold_run,$$mode,SS,$(TILE_INPUT_HOLD_OUT)/$$mode/SS,slow)
	  $(call tile_input_hold_run,$$mode,FF,$(TILE_INPUT_HOLD_OUT)/$$mode/FF,fast)
	  wait
	done
	for mode in $(FLAT_MODES); do
	  for corner in $(FLAT_CORNERS); do
	    if [ "$$(cat $(TILE_INPUT_HOLD_OUT)/$$mode/$$corner.status)" != 0 ]; then
	      tail -5 $(TILE_INPUT_HOLD_OUT)/$$mode/$$corner.log
	      echo "tile-input-hold: the session of $$mode at $$corner failed"
	    fi
	  done
	done
	$(PYTHON) scripts/tile_input_hold.py --flat $(TILE_INPUT_HOLD_FLAT) --views $(TILE_INPUT_HOLD_OUT) \
	  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --limit $(TILE_INPUT_HOLD_LIMIT_PS) \
	  --summary $(TILE_INPUT_HOLD_OUT)/summary.txt

# The comparison must fail when the top is timed at SS on the tiles' fast views
tile-input-hold-fault:
	rm -rf $(TILE_INPUT_HOLD_OUT)/fault
	$(call tile_input_hold_run,lbist,SS,$(TILE_INPUT_HOLD_OUT)/fault/lbist/SS,fast)
	wait
	if [ "$$(cat $(TILE_INPUT_HOLD_OUT)/fault/lbist/SS.status)" != 0 ]; then
	  tail -5 $(TILE_INPUT_HOLD_OUT)/fault/lbist/SS.log
	  echo "tile-input-hold-fault: the session failed, so the comparison was not tried"
	  exit 1
	fi
	if $(PYTHON) scripts/tile_input_hold.py --flat $(TILE_INPUT_HOLD_FLAT) --views $(TILE_INPUT_HOLD_OUT)/fault \
	    --modes lbist --corners SS --limit $(TILE_INPUT_HOLD_LIMIT_PS) --summary $(TILE_INPUT_HOLD_OUT)/fault/summary.txt; then
	  echo "tile-input-hold-fault: the comparison passed with the fast tile views at SS"
	  exit 1
	fi
	grep -q "^FAIL: lbist SS: [0-9]* pins differ by more than" $(TILE_INPUT_HOLD_OUT)/fault/summary.txt || {
	  echo "tile-input-hold-fault: the comparison failed, but not on the differences"; exit 1; }
	echo "tile-input-hold-fault: the fast views at SS fail the comparison, as they must"
