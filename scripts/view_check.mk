# Liberty views against flat timing and sign-off

STA ?= sta
FLOW_HOME ?= /opt/orfs/flow
VIEW_CHECK_HANDOFF ?= build/handoff
VIEW_CHECK_OUT ?= build/view_check
VIEW_CHECK_TILE_VIEWS ?= build/tile/views
VIEW_CHECK_TOP_VIEWS ?= build/top/views
VIEW_CHECK_TILE_SIGNOFF ?= build/signoff/lbist_tile
VIEW_CHECK_TOP_SIGNOFF ?= build/signoff/lbist_top
VIEW_CHECK_CORNERS = slow typ fast
VIEW_CHECK_TIMEOUT ?= 1800

# Every port timed through the view must agree with the same port timed flat within this many ps.
# Both levels agreed within 1.6 ps in run top-route-4.
VIEW_CHECK_LIMIT_PS ?= 2

# The views sessions drop the driving cells, which sign-off keeps, so their slack may differ from
# sign-off's by that much (3.7 ps at the tile's scan outputs, SS).
VIEW_CHECK_SIGNOFF_LIMIT_PS ?= 5

# The top's view has no arc for its asynchronous resets, whose paths are bounded by set_max_delay to
# register pins inside the block, which write_timing_model leaves out
VIEW_CHECK_TOP_UNMODELLED = core_rst_n trst_n

VIEW_CHECK_RAMS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: view-check view-check-fault

# Time one level at one corner flat and through its view, then compare: level, corner, view,
# macros, output folder, sign-off arguments, clock slew at the level's clock port
define view_check_run
	echo "view-check: $(1) $(2)"
	mkdir -p $(5)
	export FLOW_HOME=$(FLOW_HOME) VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(5) VIEW_LIB=$(3) VIEW_CLOCK_SLEW=$(7) \
	  VIEW_MACROS="$(4)" VIEW_NETLIST=$(VIEW_CHECK_HANDOFF)/$(subst lbist_,,$(1))/$(1).v \
	  VIEW_SPEF=$(VIEW_CHECK_HANDOFF)/$(subst lbist_,,$(1))/$(1)_$(2).spef VIEW_SDC=constraints/$(1)_lbist.sdc
	for role in flat view; do
	  VIEW_ROLE=$$role timeout $(VIEW_CHECK_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/view_check.tcl \
	    > $(5)/$$role.log 2>&1 || { tail -5 $(5)/$$role.log; echo "FAIL: view-check: $(1) $(2) $$role session"; exit 1; }
	  grep "^view check" $(5)/$$role.log
	done
	$(PYTHON) scripts/view_check.py --level $(1) --corner $(2) --tables $(5) --limit $(VIEW_CHECK_LIMIT_PS) $(6)
endef

VIEW_CHECK_TILE_ARGS = --views $(VIEW_CHECK_TILE_VIEWS) --signoff $(VIEW_CHECK_TILE_SIGNOFF) \
  --signoff-limit $(VIEW_CHECK_SIGNOFF_LIMIT_PS)
VIEW_CHECK_TOP_ARGS = --views $(VIEW_CHECK_TOP_VIEWS) --signoff $(VIEW_CHECK_TOP_SIGNOFF) \
  --signoff-limit $(VIEW_CHECK_SIGNOFF_LIMIT_PS) --unmodelled "$(VIEW_CHECK_TOP_UNMODELLED)"
VIEW_CHECK_TILE_LIB = $(VIEW_CHECK_HANDOFF)/tile/lbist_tile_$$corner.lib
VIEW_CHECK_TOP_LIB = $(VIEW_CHECK_HANDOFF)/top/lbist_top_$$corner.lib

view-check:
	status=0
	# The tile's views are written with the clock edge that the top delivers, and their record says which
	tile_slew() { awk '$$1 == "clock_slew" { print $$2 }' $(VIEW_CHECK_TILE_VIEWS)/lbist_tile_$$1.slack; }
	for corner in $(VIEW_CHECK_CORNERS); do
	  ( $(call view_check_run,lbist_tile,$$corner,$(VIEW_CHECK_TILE_LIB),,$(VIEW_CHECK_OUT)/tile_$$corner,$(VIEW_CHECK_TILE_ARGS),$$(tile_slew $$corner)) ) || status=1
	  ( $(call view_check_run,lbist_top,$$corner,$(VIEW_CHECK_TOP_LIB),$(VIEW_CHECK_RAMS) $(VIEW_CHECK_TILE_LIB),$(VIEW_CHECK_OUT)/top_$$corner,$(VIEW_CHECK_TOP_ARGS),) ) || status=1
	done
	if [ $$status != 0 ]; then
	  echo "view-check: FAIL"
	  exit 1
	fi
	echo "view-check: PASS, both levels at SS, TT and FF"

# The check must fail on a tile view written as the views of runs tile-route-2 and top-route-3 were:
# extracted, but timed without the wires
VIEW_CHECK_FAULT = $(VIEW_CHECK_OUT)/fault

view-check-fault:
	rm -rf $(VIEW_CHECK_FAULT)
	mkdir -p $(VIEW_CHECK_FAULT)
	echo "view-check-fault: writing a tile view without wires"
	FLOW_HOME=$(FLOW_HOME) FAULT_ODB=$(TILE_RESULTS)/6_final.odb FAULT_LIB=$(VIEW_CHECK_FAULT)/lbist_tile_slow.lib \
	  timeout $(VIEW_CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads 2 tests/cases/view_check_fault.tcl \
	  > $(VIEW_CHECK_FAULT)/write.log 2>&1
	if ( $(call view_check_run,lbist_tile,slow,$(VIEW_CHECK_FAULT)/lbist_tile_slow.lib,,$(VIEW_CHECK_FAULT)/tile_slow,,) ) \
	    > $(VIEW_CHECK_FAULT)/check.log 2>&1; then
	  cat $(VIEW_CHECK_FAULT)/check.log
	  echo "view-check-fault: the check passed a view without wires"
	  exit 1
	fi
	grep "FAIL:\|largest" $(VIEW_CHECK_FAULT)/check.log | head -8
	grep -q "^FAIL: view check lbist_tile SS: .* setup: view" $(VIEW_CHECK_FAULT)/check.log
	echo "view-check-fault: the check failed the view without wires, as it must"
