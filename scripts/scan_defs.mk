# Scan chain definitions of both levels, traced from the routed databases

SCAN_DEFS_DIR ?= build/handoff
SCAN_DEFS_LOG_DIR ?= build/checks/scan_defs
SCAN_DEFS_OPENROAD = openroad -exit -no_init -threads 2
TILE_FINAL_ODB ?= build/tile/results/asap7/lbist_tile/base/6_final.odb
TOP_FINAL_ODB ?= build/top/results/asap7/lbist_top/base/6_final.odb

# The TAP's falling-edge tdo register (DFFLQx4, whose scan twin has only QN), its trst_n flag and
# its tdo_en register (both asynchronous, with no scan twin in the library) stay off the chains.
SCAN_DEFS_TOP_UNCHAINED = u_tap/tdo$$_* u_tap/tdo_en_q$$_* u_tap/trst_hold$$_*

# Keep the log, show the progress and verdict lines
scan_defs_show = 2>&1 | tee $(1).log | grep -E '^(scan defs:|fault:|PASS|FAIL|Error|\[ERROR)'

.PHONY: scan-defs scan-defs-tile scan-defs-top scan-defs-fault

scan-defs: scan-defs-tile scan-defs-top

scan-defs-tile:
	@mkdir -p $(SCAN_DEFS_DIR)/tile $(SCAN_DEFS_LOG_DIR)
	SCAN_DEFS_LEVEL=tile SCAN_DEFS_CHAINS=16 SCAN_DEFS_DATABASE=$(TILE_FINAL_ODB) SCAN_DEFS_OUT=$(SCAN_DEFS_DIR)/tile \
	  $(SCAN_DEFS_OPENROAD) scripts/scan_defs.tcl $(call scan_defs_show,$(SCAN_DEFS_LOG_DIR)/tile)

# The top reads the tile's own table for the inside of every tile chain
scan-defs-top: scan-defs-tile
	@mkdir -p $(SCAN_DEFS_DIR)/top $(SCAN_DEFS_LOG_DIR)
	SCAN_DEFS_LEVEL=top SCAN_DEFS_CHAINS=16 SCAN_DEFS_DATABASE=$(TOP_FINAL_ODB) SCAN_DEFS_OUT=$(SCAN_DEFS_DIR)/top \
	  SCAN_DEFS_TILE_TABLE=$(SCAN_DEFS_DIR)/tile/lbist_tile_scan.txt SCAN_DEFS_UNCHAINED='$(SCAN_DEFS_TOP_UNCHAINED)' \
	  $(SCAN_DEFS_OPENROAD) scripts/scan_defs.tcl $(call scan_defs_show,$(SCAN_DEFS_LOG_DIR)/top)

# The generator must fail on a tile with a cut chain and two scan outputs swapped
scan-defs-fault:
	@mkdir -p $(SCAN_DEFS_LOG_DIR)
	FAULT_IN=$(TILE_FINAL_ODB) FAULT_OUT=$(SCAN_DEFS_LOG_DIR)/tile_fault.odb \
	  $(SCAN_DEFS_OPENROAD) tests/cases/scan_defs_fault.tcl $(call scan_defs_show,$(SCAN_DEFS_LOG_DIR)/fault_make)
	if SCAN_DEFS_LEVEL=tile SCAN_DEFS_CHAINS=16 SCAN_DEFS_DATABASE=$(SCAN_DEFS_LOG_DIR)/tile_fault.odb \
	    SCAN_DEFS_OUT=$(SCAN_DEFS_LOG_DIR)/fault $(SCAN_DEFS_OPENROAD) scripts/scan_defs.tcl > $(SCAN_DEFS_LOG_DIR)/check.log 2>&1; then
	  grep -E '^(PASS|FAIL)' $(SCAN_DEFS_LOG_DIR)/check.log
	  echo "scan-defs-fault: the generator passed a damaged database"
	  exit 1
	fi
	for expected in "does not end at a scan_out port" "not at a scan_in port" "is missing from every chain" \
	    "does not end at scan_out[6]"; do
	  if ! grep -m 1 -F "$$expected" $(SCAN_DEFS_LOG_DIR)/check.log; then
	    tail -20 $(SCAN_DEFS_LOG_DIR)/check.log
	    echo "scan-defs-fault: no line with '$$expected'"
	    exit 1
	  fi
	done
	grep -E '^FAIL: tile scan chain definitions' $(SCAN_DEFS_LOG_DIR)/check.log
	echo "scan-defs-fault: the generator failed the damaged database, as it must"
