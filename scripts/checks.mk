# Layout checks outside sign-off

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR = build/checks
CHECKS_OPENROAD = openroad -exit -no_init -threads 2

TILE_FINAL_ODB ?= build/tile/results/asap7/lbist_tile/base/6_final.odb
TILE_FLOORPLAN_ODB ?= build/tile/results/asap7/lbist_tile/base/2_floorplan.odb
TOP_FINAL_ODB ?= build/top/results/asap7/lbist_top/base/6_final.odb

# Clock figures come from the sign-off export: the netlist and one SPEF per corner. Leave a
# SPEF folder empty to run on a placed database, which then fails for want of parasitics.
TILE_CLOCK_DESIGN ?= build/signoff/lbist_tile/layout/final.v
TILE_CLOCK_SPEF_DIR ?= build/signoff/lbist_tile/parasitics
TOP_CLOCK_DESIGN ?= build/signoff/lbist_top/layout/final.v
TOP_CLOCK_SPEF_DIR ?= build/signoff/lbist_top/parasitics
CHECK_CORNERS ?= SS FF

# Keep the log, show the progress and verdict lines
checks_show = 2>&1 | tee $(CHECKS_DIR)/$(1).log | grep -E '^(check_|fault:|PASS|FAIL|Error|\[ERROR)'

# Read flow settings as the ORFS makefile resolves them
define checks_orfs_setup
	orfs_value() {
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f $(FLOW_HOME)/Makefile "$$@" \
	    | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' '
	}
	tile_config="DESIGN_CONFIG=flow/tile/config.mk"
	top_config="DESIGN_CONFIG=flow/top/config.mk TOP_TILE_VIEWS=$(TOP_TILE_VIEWS)"
	library_list() { case $$1 in SS) echo print-SLOW_LIB_FILES ;; FF) echo print-FAST_LIB_FILES ;; esac; }
endef

# A check must fail on a damaged copy with the line given: name, check command, expected line
define checks_expect_fail
	if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then
	  grep -E '^(check_|PASS|FAIL)' $(CHECKS_DIR)/$(1).log || true
	  echo "$(1): the check passed a damaged input"
	  exit 1
	fi
	if ! grep -E "$(3)" $(CHECKS_DIR)/$(1).log; then
	  tail -20 $(CHECKS_DIR)/$(1).log
	  echo "$(1): the check failed, but not with the expected line"
	  exit 1
	fi
	echo "$(1): the check failed the damaged input, as it must"
endef

.PHONY: layout-checks layout-checks-fault check-slvt check-utilization check-channels check-clocks \
	check-cluster-ports check-slvt-fault check-utilization-fault check-channels-fault check-clocks-fault \
	check-cluster-ports-fault

layout-checks: check-slvt check-utilization check-channels check-clocks check-cluster-ports

layout-checks-fault: check-slvt-fault check-utilization-fault check-channels-fault check-clocks-fault \
	check-cluster-ports-fault

# SLVT share of logic cells at each level
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	status=0
	CHECK_LEVEL=tile CHECK_DATABASE=$(TILE_FINAL_ODB) \
	  $(CHECKS_OPENROAD) scripts/check_slvt.tcl $(call checks_show,slvt_tile) || status=1
	CHECK_LEVEL=top CHECK_DATABASE=$(TOP_FINAL_ODB) \
	  $(CHECKS_OPENROAD) scripts/check_slvt.tcl $(call checks_show,slvt_top) || status=1
	exit $$status

check-slvt-fault:
	@mkdir -p $(CHECKS_DIR)
	FAULT_IN=$(TILE_FINAL_ODB) FAULT_OUT=$(CHECKS_DIR)/tile_slvt_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/slvt_fault.tcl $(call checks_show,slvt_fault_make)
	$(call checks_expect_fail,slvt_fault,CHECK_LEVEL=tile CHECK_DATABASE=$(CHECKS_DIR)/tile_slvt_fault.odb \
	  $(CHECKS_OPENROAD) scripts/check_slvt.tcl,^FAIL: tile SLVT share)

# Tile utilization at the floorplan, with the routed figures beside it
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	CHECK_FLOORPLAN=$(TILE_FLOORPLAN_ODB) CHECK_DATABASE=$(TILE_FINAL_ODB) \
	  $(CHECKS_OPENROAD) scripts/check_utilization.tcl $(call checks_show,utilization)

check-utilization-fault:
	@mkdir -p $(CHECKS_DIR)
	FAULT_IN=$(TILE_FLOORPLAN_ODB) FAULT_OUT=$(CHECKS_DIR)/tile_utilization_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/utilization_fault.tcl $(call checks_show,utilization_fault_make)
	$(call checks_expect_fail,utilization_fault,CHECK_FLOORPLAN=$(CHECKS_DIR)/tile_utilization_fault.odb \
	  CHECK_DATABASE=$(TILE_FINAL_ODB) $(CHECKS_OPENROAD) scripts/check_utilization.tcl,^FAIL: tile utilization at the floorplan)

# Plain channels between tiles at the top
check-channels:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DATABASE=$(TOP_FINAL_ODB) $(CHECKS_OPENROAD) scripts/check_channels.tcl $(call checks_show,channels)

check-channels-fault:
	@mkdir -p $(CHECKS_DIR)
	FAULT_IN=$(TOP_FINAL_ODB) FAULT_OUT=$(CHECKS_DIR)/top_channel_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/channel_fault.tcl $(call checks_show,channel_fault_make)
	$(call checks_expect_fail,channel_fault,CHECK_DATABASE=$(CHECKS_DIR)/top_channel_fault.odb \
	  $(CHECKS_OPENROAD) scripts/check_channels.tcl,^FAIL: channel u_tile0 to u_tile1)

# Cluster ports wired straight to their own tile's pins, which carry the tile's boundary buffers
check-cluster-ports:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DATABASE=$(TOP_FINAL_ODB) $(CHECKS_OPENROAD) scripts/check_cluster_ports.tcl $(call checks_show,cluster_ports)

# The damaged copy has a buffer on one port net, two ports swapped between tiles and one port left open
check-cluster-ports-fault:
	@mkdir -p $(CHECKS_DIR)
	FAULT_IN=$(TOP_FINAL_ODB) FAULT_OUT=$(CHECKS_DIR)/top_cluster_port_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/cluster_port_fault.tcl $(call checks_show,cluster_port_fault_make)
	$(call checks_expect_fail,cluster_port_fault,CHECK_DATABASE=$(CHECKS_DIR)/top_cluster_port_fault.odb \
	  $(CHECKS_OPENROAD) scripts/check_cluster_ports.tcl,^FAIL: 4 of 13320 cluster ports miswired: 1 unconnected. 2 on a wrong pin. 1 sharing)
	for line in '^FAIL: net cluster2_cp_out\[10\] of port cluster2_cp_out\[10\] holds fault_buffer/A, u_tile2/cp_out\[10\]$$' \
	  '^FAIL: port cluster1_obs_in\[3\] reaches u_tile6/obs_in\[3\], not u_tile1/obs_in\[3\]$$' \
	  '^FAIL: port cluster6_obs_in\[3\] reaches u_tile1/obs_in\[3\], not u_tile6/obs_in\[3\]$$' \
	  '^FAIL: port cluster5_chan_se is not connected to its tile$$'; do
	  grep -qE "$$line" $(CHECKS_DIR)/cluster_port_fault.log || { echo "cluster_port_fault: no line $$line"; exit 1; }
	done
	echo "cluster_port_fault: the buffer, both swapped ports and the open port are each reported"

# Clock insertion and skew, one corner per session: the tile first, whose report the top reads
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	$(checks_orfs_setup)
	tile_lefs="$$(orfs_value $$tile_config print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS)"
	top_lefs="$$(orfs_value $$top_config print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS)"
	status=0
	for corner in $(CHECK_CORNERS); do
	  CHECK_LEVEL=tile CHECK_CORNER=$$corner CHECK_DESIGN=$(TILE_CLOCK_DESIGN) \
	    CHECK_SPEF=$(if $(TILE_CLOCK_SPEF_DIR),$(TILE_CLOCK_SPEF_DIR)/$$corner.spef) \
	    CHECK_LIBS="$$(orfs_value $$tile_config $$(library_list $$corner))" CHECK_LEFS="$$tile_lefs" \
	    CHECK_SDC=constraints/lbist_tile_lbist.sdc CHECK_REPORT=$(CHECKS_DIR)/clocks_tile_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(CHECKS_OPENROAD) scripts/check_clocks.tcl $(call checks_show,clocks_tile_$$corner) || status=1
	done
	for corner in $(CHECK_CORNERS); do
	  CHECK_LEVEL=top CHECK_CORNER=$$corner CHECK_DESIGN=$(TOP_CLOCK_DESIGN) \
	    CHECK_SPEF=$(if $(TOP_CLOCK_SPEF_DIR),$(TOP_CLOCK_SPEF_DIR)/$$corner.spef) \
	    CHECK_LIBS="$$(orfs_value $$top_config $$(library_list $$corner))" CHECK_LEFS="$$top_lefs" \
	    CHECK_SDC=constraints/lbist_top_lbist.sdc CHECK_TILE_REPORT=$(CHECKS_DIR)/clocks_tile_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(CHECKS_OPENROAD) scripts/check_clocks.tcl $(call checks_show,clocks_top_$$corner) || status=1
	done
	exit $$status

# The tile's check must fail on a tree branch slowed by a delay cell, and the top's on a tile
# whose spine-edge registers arrive 300 ps later than the top's tree was built for
check-clocks-fault:
	@mkdir -p $(CHECKS_DIR)
	$(checks_orfs_setup)
	tile_lefs="$$(orfs_value $$tile_config print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS)"
	top_lefs="$$(orfs_value $$top_config print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS)"
	FAULT_IN=$(TILE_CLOCK_DESIGN) FAULT_LEFS="$$tile_lefs" FAULT_OUT=$(CHECKS_DIR)/tile_clock_fault.v \
	  $(CHECKS_OPENROAD) tests/cases/clock_fault.tcl $(call checks_show,clock_fault_make)
	export CHECK_CORNER=SS FLOW_HOME=$(FLOW_HOME)
	$(call checks_expect_fail,clock_fault_tile,CHECK_LEVEL=tile CHECK_DESIGN=$(CHECKS_DIR)/tile_clock_fault.v \
	  CHECK_SPEF=$(if $(TILE_CLOCK_SPEF_DIR),$(TILE_CLOCK_SPEF_DIR)/SS.spef) \
	  CHECK_LIBS="$$(orfs_value $$tile_config print-SLOW_LIB_FILES)" CHECK_LEFS="$$tile_lefs" \
	  CHECK_SDC=constraints/lbist_tile_lbist.sdc CHECK_REPORT=$(CHECKS_DIR)/clocks_tile_fault.rpt \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl,^FAIL: tile core_clk skew)
	FAULT_IN=$(CHECKS_DIR)/clocks_tile_fault.rpt FAULT_OUT=$(CHECKS_DIR)/clocks_tile_late.rpt \
	  $(CHECKS_OPENROAD) tests/cases/clock_report_fault.tcl $(call checks_show,clock_report_fault_make)
	$(call checks_expect_fail,clock_fault_top,CHECK_LEVEL=top CHECK_DESIGN=$(TOP_CLOCK_DESIGN) \
	  CHECK_SPEF=$(if $(TOP_CLOCK_SPEF_DIR),$(TOP_CLOCK_SPEF_DIR)/SS.spef) \
	  CHECK_LIBS="$$(orfs_value $$top_config print-SLOW_LIB_FILES)" CHECK_LEFS="$$top_lefs" \
	  CHECK_SDC=constraints/lbist_top_lbist.sdc CHECK_TILE_REPORT=$(CHECKS_DIR)/clocks_tile_late.rpt \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl,^FAIL: u_tile[0-7] spine skew)
