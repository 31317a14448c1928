# LBIST test-point controller

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: help vectors vectors-check bench mutants early ci signoff clean-signoff

help:
	@echo "Targets: vectors vectors-check bench mutants tile-synth tile-floorplan tile-gpl tile-place"
	@echo "         tile-abstract top-synth top-floorplan top-place early check-floorplan check-top-floorplan ci"

# Model outputs
VECTOR_CASES := $(sort $(wildcard tests/cases/tile_*.json tests/cases/top_*.json))

vectors:
	for case in $(VECTOR_CASES); do
	  name=$${case%.json}
	  kind=session
	  if grep -q '"faults"' $$case; then kind=mbist; fi
	  echo "model: $$kind $$case"
	  $(PYTHON) model/lbist_model.py $$kind $$case $$name
	done

vectors-check: vectors
	git diff --exit-code -- tests/cases
	echo "vectors: model outputs match the committed files"

# Function checks of both levels
bench:
	$(SIGNOFF) run signoff/lbist_tile.toml --only lock,design,bench --out build/signoff/bench-tile
	$(SIGNOFF) run signoff/lbist_top.toml --only lock,design,bench --out build/signoff/bench-top

mutants:
	$(SIGNOFF) run signoff/lbist_tile.toml --only mutants --out build/signoff/mutants-tile
	$(SIGNOFF) run signoff/lbist_top.toml --only mutants --out build/signoff/mutants-top

-include flow/tile.mk
-include flow/top.mk
-include $(sort $(wildcard scripts/*.mk sim/*.mk))

# Floorplan and scan targets of the placed tile, after global placement (CI) or detailed placement
TILE_RESULT_DIR = build/tile/results/asap7/lbist_tile/base
TILE_CHECK_ENV = CHECK_LEVEL=tile CHECK_FLOORPLAN=$(TILE_RESULT_DIR)/2_floorplan.odb \
	CHECK_CONFIG="flow/tile/config.mk flow/tile/synth.mk flow/tile/floorplan.mk flow/tile/place.mk" \
	CHECK_CHAINS=build/tile/scan/lbist_tile_chains.txt

.PHONY: check-floorplan check-floorplan-gpl check-floorplan-fault check-floorplan-fault-gpl

check-floorplan: tile-place
	$(TILE_CHECK_ENV) CHECK_PLACED=$(TILE_RESULT_DIR)/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-gpl: tile-gpl
	$(TILE_CHECK_ENV) CHECK_PLACED=$(TILE_RESULT_DIR)/3_3_place_gp.odb openroad -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a damaged copy: a flop in the keep-out and a cut chain
define floorplan_fault
	mkdir -p build/check-fault
	FAULT_IN=$(1) FAULT_OUT=build/check-fault/tile_bad.odb openroad -exit -no_init tests/cases/floorplan_fault.tcl
	if $(TILE_CHECK_ENV) CHECK_PLACED=build/check-fault/tile_bad.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl > build/check-fault/check.log 2>&1; then
	  cat build/check-fault/check.log
	  echo "check-floorplan-fault: the check passed a damaged floorplan"
	  exit 1
	fi
	grep "FAIL:" build/check-fault/check.log
	grep -q "lies in the keep-out" build/check-fault/check.log
	grep -q "does not end at scan_out" build/check-fault/check.log
	echo "check-floorplan-fault: the check failed the damaged floorplan, as it must"
endef

check-floorplan-fault: tile-place
	$(call floorplan_fault,$(TILE_RESULT_DIR)/3_place.odb)

check-floorplan-fault-gpl: tile-gpl
	$(call floorplan_fault,$(TILE_RESULT_DIR)/3_3_place_gp.odb)

# Floorplan targets of the top, on its floorplan database with the flow's routing layers
TOP_FLOORPLAN_ODB = $(TOP_RESULTS)/2_floorplan.odb

.PHONY: check-top-floorplan check-top-floorplan-fault

check-top-floorplan: top-floorplan
	@mkdir -p $(CHECKS_DIR)
	$(checks_orfs_setup)
	CHECK_DATABASE=$(TOP_FLOORPLAN_ODB) \
	  CHECK_MIN_ROUTING_LAYER="$$(orfs_value $$top_config print-MIN_ROUTING_LAYER | xargs)" \
	  CHECK_MAX_ROUTING_LAYER="$$(orfs_value $$top_config print-MAX_ROUTING_LAYER | xargs)" \
	  $(CHECKS_OPENROAD) scripts/check_top_floorplan.tcl $(call checks_show,top_floorplan)

# The damaged copy has one SRAM turned, one tile off the M4 tracks, one tile moved east and hclk on
# the wrong edge, and the check is given M8 as the top routing layer
check-top-floorplan-fault: top-floorplan
	@mkdir -p $(CHECKS_DIR)
	FAULT_IN=$(TOP_FLOORPLAN_ODB) FAULT_OUT=$(CHECKS_DIR)/top_floorplan_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/top_floorplan_fault.tcl $(call checks_show,top_floorplan_fault_make)
	$(call checks_expect_fail,top_floorplan_fault,CHECK_DATABASE=$(CHECKS_DIR)/top_floorplan_fault.odb \
	  CHECK_MIN_ROUTING_LAYER=M2 CHECK_MAX_ROUTING_LAYER=M8 \
	  $(CHECKS_OPENROAD) scripts/check_top_floorplan.tcl,^FAIL top floorplan: 9 of 12 checks failed$$)
	for line in '^FAIL: routing layers: the flow routes signals on M2 to M8, not M2 to M7$$' \
	  '^FAIL: tile rows: .*u_tile6 at y 0.600, not 0.576' \
	  '^FAIL: spine channel: .*11.976 um between u_tile6 and u_tile2' \
	  '^FAIL: plain channels: u_tile0 to u_tile1 is 12.536 um' \
	  '^FAIL: SRAM pins: .*u_map_ram1/u_macro has its pins on the east' \
	  '^FAIL: M4 tracks: .*u_tile6/' \
	  '^FAIL: centre block ports: .*hclk on the south edge, not north'; do
	  grep -qE "$$line" $(CHECKS_DIR)/top_floorplan_fault.log || { echo "top_floorplan_fault: no line $$line"; exit 1; }
	done
	echo "top_floorplan_fault: the turned SRAM, both moved tiles, the moved port and the routing layer are each reported"

# The checks that CI runs, in one command
.PHONY: ci
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command at each, and the project's own
# checks on the routed levels (outside CI, hours)
signoff:
	scripts/signoff.sh
