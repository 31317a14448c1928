# Strip top flow

FLOW_HOME ?= /opt/orfs/flow

TOP_WORK ?= build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/lbist_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/lbist_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CORES ?= 8

# Tile views: those of the routed tile once they exist, else the placed tile's abstract, else the
# interim ones made from its database
TOP_TILE_VIEWS = build/tile/views
ifeq ($(wildcard $(TOP_TILE_VIEWS)/lbist_tile_typ.lib),)
TOP_TILE_VIEWS = build/tile/results/asap7/lbist_tile/base
endif
ifeq ($(wildcard $(TOP_TILE_VIEWS)/lbist_tile.lef),)
TOP_TILE_VIEWS = $(TOP_WORK)/tile_interim
endif

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs from the project's root, where the constraints find the files that they source.
TOP_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) 'DONT_USE_CELLS=$(TOP_DONT_USE)' TOP_TILE_VIEWS=$(TOP_TILE_VIEWS)

# Run one of the project's own scripts with the flow's settings: script, log name, corner
top_run = $(TOP_ORFS) run RUN_SCRIPT=flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2) $(if $(3),CORNERS=$(3))

# Stage inputs, hashed by content
TOP_SYNTH_INPUTS = rtl/pkg/lbist_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/tile/*.sv flow/cells/*.sv constraints/lbist_top_*.sdc)) \
  flow/top/config.mk flow/scripts/top_synth_canonicalize.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_TILE_VIEWS)/lbist_tile.lef $(TOP_TILE_VIEWS)/lbist_tile_slow.lib \
  $(TOP_TILE_VIEWS)/lbist_tile_fast.lib flow/scripts/top_strip.tcl flow/scripts/top_outline.tcl \
  flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl flow/scripts/top_pdn_check.tcl $(sort $(wildcard flow/scripts/scan_*.tcl))
TOP_PLACE_INPUTS = flow/scripts/top_mouth.tcl flow/scripts/top_global_place.tcl flow/scripts/scan_enable.tcl flow/scripts/top_resize.tcl
TOP_REPORT_INPUTS = flow/scripts/top_timing.tcl flow/scripts/top_image.tcl
TOP_GROUTE_INPUTS = flow/scripts/top_groute.tcl
TOP_IR_INPUTS = flow/scripts/top_ir.tcl

.PHONY: top-synth top-floorplan top-place top-groute-check top-ir top-tile-interim top-stamps

# Rewrite a stage's stamp only when the hash of its inputs changes, so a touched file reruns nothing
define top_stamp
$(TOP_STAMPS)/$(1).sha: top-stamps $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth.sha))
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan.sha))
$(eval $(call top_stamp,report,$(TOP_REPORT_INPUTS),$(TOP_STAMPS)/place.sha))
$(eval $(call top_stamp,groute,$(TOP_GROUTE_INPUTS),$(TOP_STAMPS)/place.sha))
$(eval $(call top_stamp,ir,$(TOP_IR_INPUTS),$(TOP_STAMPS)/place.sha))

# Synthesis, with the tile as a black box
top-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@sed -n '/design hierarchy/,+5p' $(TOP_REPORTS)/synth_stat.txt

# Floorplan: outline, macros, pins, taps, grid and the scan flop swap
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# The flop swap recreates every flop, which drops the pins that the crossing exceptions and case
# analysis name, so the later stages read the committed constraints again.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan
	cp constraints/lbist_top_lbist.sdc $(TOP_RESULTS)/2_floorplan.sdc

# Placement: global placement, chain stitching, repair and detailed placement, then timing and a picture
top-place: $(TOP_REPORTS)/placed_timing.rpt

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

$(TOP_REPORTS)/placed_timing.rpt: $(TOP_STAMPS)/report.sha $(TOP_RESULTS)/3_place.odb
	$(call top_run,top_timing.tcl,top_timing,slow)
	$(call top_run,top_image.tcl,top_image,slow) OR_ARGS=-gui
	@sed -n '1,8p' $@

# Global route of the placed top, for congestion only
top-groute-check: $(TOP_REPORTS)/spine_tracks.rpt

$(TOP_REPORTS)/spine_tracks.rpt: $(TOP_STAMPS)/groute.sha $(TOP_RESULTS)/3_place.odb
	$(call top_run,top_groute.tcl,top_groute,slow)
	@cat $@

# Static IR drop of the placed top, fed at the bumps
top-ir: $(TOP_REPORTS)/ir_drop.rpt

$(TOP_REPORTS)/ir_drop.rpt: $(TOP_STAMPS)/ir.sha $(TOP_RESULTS)/3_place.odb
	$(call top_run,top_ir.tcl,top_ir)
	@cat $@

# Interim tile views from the tile flow's latest database, until its abstract exists
top-tile-interim:
	$(call top_run,top_tile_interim.tcl,top_tile_interim_slow,slow) TOP_TILE_CORNER=slow
	$(call top_run,top_tile_interim.tcl,top_tile_interim_fast,fast) TOP_TILE_CORNER=fast

# Clock tree, routing and GDS of the strip (outside CI)
# The route stages read the top's own layer capacities in place of the platform's (the floorplan
# keeps the platform's, which placement reads).
TOP_GRT_LAYERS = flow/scripts/top_grt_layers.tcl
TOP_ROUTE_ORFS = $(TOP_ORFS) DESIGN_CONFIG=flow/top/route.mk FASTROUTE_TCL=$(TOP_GRT_LAYERS) \
  PRE_GLOBAL_ROUTE_TCL=$(TOP_GRT_LAYERS)
top_route_run = $(TOP_ROUTE_ORFS) run RUN_SCRIPT=flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2)

TOP_CTS_INPUTS = flow/top/route.mk flow/scripts/top_cts_pre.tcl flow/scripts/top_cts.tcl flow/scripts/name_check.tcl
TOP_ROUTE_INPUTS = $(TOP_GRT_LAYERS) flow/scripts/top_grt_balance.tcl flow/scripts/top_grt_repair.tcl flow/scripts/top_grt_mbist.tcl flow/scripts/top_grt_capture.tcl flow/scripts/top_route_check.tcl
TOP_FINAL_INPUTS = flow/scripts/top_final_pre.tcl flow/scripts/top_final_report.tcl $(TOP_TILE_VIEWS)/lbist_tile.gds

$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place.sha))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS),$(TOP_STAMPS)/cts.sha))
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS),$(TOP_STAMPS)/eco.sha))

.PHONY: top-cts top-route top-final

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha $(TOP_RESULTS)/3_place.odb
	$(TOP_ROUTE_ORFS) clean_cts clean_route clean_finish
	$(TOP_ROUTE_ORFS) do-cts
	@cat $(TOP_REPORTS)/top_cts.rpt

# Global route, the tile clock balance with the flow's lbist-mode repair on its result, the
# mbist-mode setup repair, then the capture-mode hold repair. Detailed routing starts only after the check of the global route passes.
top-route: $(TOP_RESULTS)/5_route_routed.odb

$(TOP_RESULTS)/5_route_routed.odb: $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/4_cts.odb
	$(TOP_ROUTE_ORFS) clean_route clean_finish
	$(TOP_ROUTE_ORFS) do-5_1_grt
	mv $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_flow.odb
	$(call top_route_run,top_grt_balance.tcl,top_grt_balance)
	@cat $(TOP_REPORTS)/top_grt_balance.rpt
	$(call top_route_run,top_grt_repair.tcl,top_grt_repair)
	@cat $(TOP_REPORTS)/top_grt_repair.rpt
	$(call top_route_run,top_grt_mbist.tcl,top_grt_mbist)
	@cat $(TOP_REPORTS)/top_grt_mbist.rpt
	$(call top_route_run,top_grt_capture.tcl,top_grt_capture)
	@cat $(TOP_REPORTS)/top_grt_capture.rpt
	$(call top_route_run,top_route_check.tcl,top_route_check)
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha $(TOP_RESULTS)/5_eco.odb
	$(TOP_ROUTE_ORFS) clean_finish
	$(TOP_ROUTE_ORFS) do-finish do-gds
	$(call top_route_run,top_final_report.tcl,top_final_report)
	$(call top_run,top_image.tcl,top_image_routed,slow) OR_ARGS=-gui TOP_IMAGE_STAGE=routed

# The scripted ECO stage on the routed database, with its own databases and report, in rounds
# (flow/scripts/top_eco.tcl): round 1 moves the tile columns against the top's registers and
# repairs slew, setup and hold in one route (5_route_routed.odb to 5_eco1.odb); each later round
# repairs setup and hold again on the extracted wires of the round before (5_eco1.odb to
# 5_eco2.odb and on), and writes its input unchanged when nothing lies under its aims.
# Every round's result is extracted and timed in every mode at SS and FF before the stage decides
# what follows, so no route leaves the stage that no timing has read: a round that routed every
# wire (round 1 always, a later one as its last attempt) or left a negative slack in any mode is
# followed by another, up to round 4; the stage ends after a round that routed only what it
# changed and left no negative slack, or that wrote its input unchanged. After round 4 the timing
# of its result is in the report as for every round. The last round's database is 5_eco.odb, and
# the final stage takes it as 5_route.odb.
# Each extraction runs in a session of its own (top_eco_extract.tcl).
# The tile columns and the hold endpoints are timed in every mode at SS and FF, one session each
# and ten at once (top_eco_measure.tcl): round 1 chooses the columns from those tables, and the
# later rounds also mend the hold endpoints of the modes other than lbist. Round 1 also weighs the
# spine skew of every tile, with the tile's spine-edge insertion read by the clock check
# (scripts/check_clocks.tcl) on the tile's views at SS and FF.
TOP_ECO_INPUTS = flow/scripts/top_eco.tcl flow/scripts/top_eco_columns.tcl flow/scripts/top_eco_route.tcl \
  flow/scripts/top_eco_extract.tcl flow/scripts/top_eco_parasitics.tcl flow/scripts/top_eco_measure.tcl \
  scripts/clock_arrivals.tcl scripts/check_clocks.tcl constraints/lbist_tile_lbist.sdc \
  constraints/lbist_top_lbist.sdc constraints/lbist_top_mbist.sdc constraints/lbist_top_tap.sdc \
  constraints/lbist_top_shift.sdc constraints/lbist_top_capture.sdc constraints/lbist_top_ports.sdc \
  constraints/lbist_top_clocks.sdc constraints/lbist_top_functional.sdc
TOP_ECO_MODES = lbist mbist tap shift capture
TOP_ECO_TABLES = $(TOP_RESULTS)/eco_columns
TOP_ECO_TILE_CLOCKS = $(TOP_RESULTS)/eco_tile_clocks
TOP_ECO_DONE = $(TOP_RESULTS)/eco_done
$(eval $(call top_stamp,eco,$(TOP_ECO_INPUTS),$(TOP_STAMPS)/route.sha))
top_eco_extract = $(TOP_ROUTE_ORFS) run RUN_SCRIPT=flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=$(1) \
  ECO_EXTRACT_ODB=$(TOP_RESULTS)/$(2) ECO_EXTRACT_SPEF=$(TOP_RESULTS)/$(3) $(4)
top_eco_round_once = $(TOP_ROUTE_ORFS) run RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=top_eco$(1) \
  ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_SPEF=$(3) ECO_OUTPUT=$(4) ECO_TABLES=$(TOP_ECO_TABLES)$(1) ECO_REROUTE_ALL=$(5) \
  ECO_TILE_CLOCKS=$(TOP_ECO_TILE_CLOCKS) ECO_COLUMNS_AGAIN=$${columns_again:-0}
# Round 1 moves every column's clock and adds cells along the whole strip, and its incremental
# detailed route stopped on pins without an access point (DRT-1231) three times on run
# top-route-10, so it routes every wire again from the guides (ECO_REROUTE_ALL=1). A later round
# routes only what it changed. If that route finds pins without an access point, the round lists
# their nets and fails, and runs once more from its input with those nets' wires taken off too; if
# that fails as well, it runs with every wire routed again from the guides. Such a round changed
# every wire after its own timing was read (run top-route-10: hold at SS moved from its aim to
# -12.9 ps in flat timing), so another round follows it (top-eco below).
# Arguments: round, input, its parasitics, output. Writes $(TOP_RESULTS)/$(4).full after a route
# of every wire; the round itself writes $(4).unchanged when it changed nothing.
top_eco_round = rm -f $(TOP_RESULTS)/$(4).access $(TOP_RESULTS)/$(4).full $(TOP_RESULTS)/$(4).unchanged && \
  if [ $(1) = 1 ]; then \
    $(call top_eco_round_once,$(1),$(2),$(3),$(4),1) && touch $(TOP_RESULTS)/$(4).full; \
  elif ! $(call top_eco_round_once,$(1),$(2),$(3),$(4),0); then \
    if [ ! -s $(TOP_RESULTS)/$(4).access ]; then echo "top eco: round $(1) failed"; exit 1; fi; \
    echo "top eco: round $(1) again, with the wires of the listed nets taken off"; \
    if ! $(call top_eco_round_once,$(1),$(2),$(3),$(4),0); then \
      if [ ! -s $(TOP_RESULTS)/$(4).access ]; then echo "top eco: round $(1) failed"; exit 1; fi; \
      echo "top eco: round $(1) again, every wire routed again from the guides"; \
      $(call top_eco_round_once,$(1),$(2),$(3),$(4),1) && touch $(TOP_RESULTS)/$(4).full; \
    fi; \
  fi
top_eco_measure = rm -rf $(3) && mkdir -p $(3) && pids= && \
  for mode in $(TOP_ECO_MODES); do for corner in slow fast; do \
    $(TOP_ROUTE_ORFS) run RUN_SCRIPT=flow/scripts/top_eco_measure.tcl RUN_LOG_NAME_STEM=top_eco_measure_$(notdir $(3))_$${mode}_$$corner \
      ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=$(1) ECO_SPEF=$(2) ECO_TABLES=$(3) > /dev/null & \
    pids="$$pids $$!"; done; done; \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
  if [ $$status != 0 ]; then echo "top eco: a column timing session failed (logs top_eco_measure_*)"; exit 1; fi
# The worst setup and hold of a database in every mode at both corners, from its tables, into the
# report (argument: label, tables); the shell variable negative counts the negative figures
top_eco_timed = negative=0; \
  for table in $(2)/*_slow.txt $(2)/*_fast.txt; do \
    setup=; hold=; read -r setup hold < <(awk '$$1 == "worst" { print $$3, $$5 }' $$table) || true; \
    if [ -z "$$hold" ]; then echo "top eco: no worst slack line in $$table"; exit 1; fi; \
    printf '  %-8s %-14s setup %8.1f, hold %7.1f\n' $(1) $$(basename $$table .txt) $$setup $$hold | tee -a $(TOP_REPORTS)/top_eco.rpt; \
    if awk -v s=$$setup -v h=$$hold 'BEGIN { exit !(s < 0 || h < 0) }'; then negative=$$((negative + 1)); fi; \
  done

.PHONY: top-eco
top-eco: $(TOP_RESULTS)/5_eco.odb

$(TOP_RESULTS)/5_eco.odb: $(TOP_STAMPS)/eco.sha $(TOP_RESULTS)/5_route_routed.odb
	# A stage that was stopped keeps the steps that it finished on the same inputs and routed database
	key=$$(cat $(TOP_STAMPS)/eco.sha <(sha256sum < $(TOP_RESULTS)/5_route_routed.odb) | sha256sum | cut -d' ' -f1)
	if [ "$$(cat $(TOP_ECO_DONE)/key 2> /dev/null)" = "$$key" ]; then
	  echo "top eco: inputs unchanged, resuming after the finished steps: $$(ls $(TOP_ECO_DONE) | grep -v '^key$$' | xargs)"
	  rm -f $@
	else
	  rm -rf $@ $(TOP_RESULTS)/5_eco[1-9].* $(TOP_REPORTS)/top_eco.rpt $(TOP_ECO_TILE_CLOCKS) $(TOP_ECO_DONE)
	  mkdir -p $(TOP_ECO_DONE)
	  echo $$key > $(TOP_ECO_DONE)/key
	fi
	finished() { [ -f $(TOP_ECO_DONE)/$$1 ]; }
	mark() { touch $(TOP_ECO_DONE)/$$1; }

	# Read the tile's spine-edge insertion at SS and FF by the clock check on the tile's views
	$(checks_orfs_setup)
	mkdir -p $(TOP_ECO_TILE_CLOCKS)
	tile_lefs="$$(orfs_value $$tile_config print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS)"
	for corner in SS FF; do
	  finished tile_clocks_$$corner && continue
	  case $$corner in SS) side=slow ;; FF) side=fast ;; esac
	  CHECK_LEVEL=tile CHECK_CORNER=$$corner CHECK_DESIGN=$(TOP_TILE_VIEWS)/lbist_tile.v \
	    CHECK_SPEF=$(TOP_TILE_VIEWS)/lbist_tile_$$side.spef \
	    CHECK_LIBS="$$(orfs_value $$tile_config $$(library_list $$corner))" CHECK_LEFS="$$tile_lefs" \
	    CHECK_SDC=constraints/lbist_tile_lbist.sdc CHECK_REPORT=$(TOP_ECO_TILE_CLOCKS)/clocks_tile_$$corner.rpt \
	    FLOW_HOME=$(FLOW_HOME) $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(TOP_ECO_TILE_CLOCKS)/clocks_tile_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_ECO_TILE_CLOCKS)/clocks_tile_$$corner.log; echo "top eco: the tile's clock check failed at $$corner"; exit 1; }
	  grep "^check_clocks tile $$corner: [0-9]* spine-edge" $(TOP_ECO_TILE_CLOCKS)/clocks_tile_$$corner.log
	  mark tile_clocks_$$corner
	done

	# Round 1 on the routed database
	finished extract0 || { $(call top_eco_extract,top_eco_extract,5_route_routed.odb,5_route_routed.spef) && mark extract0; }
	finished measure1 || { $(call top_eco_measure,5_route_routed.odb,5_route_routed.spef,$(TOP_ECO_TABLES)1) && mark measure1; }
	finished round1 || { $(call top_eco_round,1,5_route_routed.odb,5_route_routed.spef,5_eco1.odb) && mark round1; }

	# Time each round's result in every mode, then decide on another round
	round=1
	while true; do
	  if [ -f $(TOP_RESULTS)/5_eco$$round.odb.unchanged ]; then
	    echo "  round $$round wrote its input unchanged: its input's timing stands" | tee -a $(TOP_REPORTS)/top_eco.rpt
	    break
	  fi
	  next=$$((round + 1))
	  finished extract$$round || { $(call top_eco_extract,top_eco_extract$$round,5_eco$$round.odb,5_eco$$round.spef,ECO_EXTRACT_REPORT=$(TOP_REPORTS)/top_eco.rpt ECO_EXTRACT_LABEL=round$$round) && mark extract$$round; } || exit 1
	  if ! finished measure$$next; then
	    $(call top_eco_measure,5_eco$$round.odb,5_eco$$round.spef,$(TOP_ECO_TABLES)$${next}) || exit 1
	    echo "round $$round result, timed in every mode:" >> $(TOP_REPORTS)/top_eco.rpt
	    mark measure$$next
	  fi
	  $(call top_eco_timed,round$$round,$(TOP_ECO_TABLES)$${next})
	  if [ ! -f $(TOP_RESULTS)/5_eco$$round.odb.full ] && [ $$negative = 0 ]; then break; fi
	  if [ $$round -ge 4 ]; then
	    echo "top eco: round $$round $$( [ -f $(TOP_RESULTS)/5_eco$$round.odb.full ] && echo 'routed every wire' || echo 'left negative slack'), and no round followed it; its timing is above" | tee -a $(TOP_REPORTS)/top_eco.rpt
	    break
	  fi
	  # A round after a route of every wire chooses the tile columns again
	  columns_again=0
	  if [ -f $(TOP_RESULTS)/5_eco$$round.odb.full ]; then columns_again=1; fi
	  finished round$$next || { $(call top_eco_round,$$next,5_eco$$round.odb,5_eco$$round.spef,5_eco$$next.odb) && mark round$$next; } || exit 1
	  round=$$next
	done
	cp $(TOP_RESULTS)/5_eco$$round.odb $@
	$(call top_eco_extract,top_eco_after,5_eco.odb,5_eco.spef,ECO_EXTRACT_REPORT=$(TOP_REPORTS)/top_eco.rpt ECO_EXTRACT_LABEL=after)
	@cat $(TOP_REPORTS)/top_eco.rpt
	cp $@ $(TOP_RESULTS)/5_route.odb

# Hand-off views of both levels, collected in one folder
HANDOFF_DIR = build/handoff
TOP_VIEWS_DIR = $(TOP_WORK)/views
TILE_SIGNOFF = build/signoff/lbist_tile
TILE_MODES = lbist shift
TOP_MODES = lbist mbist tap shift capture

.PHONY: top-views handoff

# Views of the routed top, each corner in a session of its own on the tile's views of the same
# corner, then the constraints of every mode written out whole
top-views: top-final
	for corner in slow fast typ; do
	  $(TOP_ROUTE_ORFS) run RUN_SCRIPT=flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=top_views_$$corner \
	    CORNERS=$$corner TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
	    'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TOP_RAM_LIBS) $(TOP_TILE_VIEWS)/lbist_tile_typ.lib'
	done
	for mode in $(TOP_MODES); do
	  $(TOP_ROUTE_ORFS) run RUN_SCRIPT=flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=top_sdc_$$mode \
	    VIEWS_MODE_SDC=constraints/lbist_top_$$mode.sdc VIEWS_SPEF=$(TOP_VIEWS_DIR)/lbist_top_slow.spef \
	    VIEWS_SDC_OUT=$(TOP_VIEWS_DIR)/lbist_top_$$mode.sdc
	done

# Both levels from their final databases. The tile's views must come from the database that its
# sign-off passed, and the top's views are written on exactly those.
handoff: tile-views top-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/top

	# Check the tile's views against its sign-off
	if [ "$$(realpath $(TOP_TILE_VIEWS))" != "$$(realpath $(TILE_VIEWS_DIR))" ]; then
	  echo "FAIL: handoff: the top reads the tile views in $(TOP_TILE_VIEWS), not $(TILE_VIEWS_DIR)"
	  exit 1
	fi
	$(PYTHON) scripts/handoff_tile_check.py $(TILE_SIGNOFF)/report.json $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS_DIR)

	# Tile
	for corner in slow typ fast; do
	  cp $(TILE_VIEWS_DIR)/lbist_tile_$$corner.lib $(TILE_VIEWS_DIR)/lbist_tile_$$corner.spef $(HANDOFF_DIR)/tile/
	done
	cp $(TILE_VIEWS_DIR)/lbist_tile.{gds,lef,v} $(TILE_VIEWS_DIR)/lbist_tile_pg.v $(HANDOFF_DIR)/tile/
	cp $(TILE_WORK)/scan/lbist_tile_chains.txt $(HANDOFF_DIR)/tile/
	for mode in $(TILE_MODES); do
	  $(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=tile_sdc_$$mode \
	    VIEWS_MODE_SDC=$(CURDIR)/constraints/lbist_tile_$$mode.sdc VIEWS_SPEF=$(TILE_VIEWS_DIR)/lbist_tile_slow.spef \
	    VIEWS_SDC_OUT=$(abspath $(HANDOFF_DIR))/tile/lbist_tile_$$mode.sdc
	done

	# Top
	for corner in slow typ fast; do
	  cp $(TOP_VIEWS_DIR)/lbist_top_$$corner.lib $(TOP_VIEWS_DIR)/lbist_top_$$corner.spef $(HANDOFF_DIR)/top/
	done
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/top/lbist_top.gds
	cp $(TOP_VIEWS_DIR)/lbist_top.{lef,v} $(TOP_VIEWS_DIR)/lbist_top_pg.v $(HANDOFF_DIR)/top/
	cp $(foreach mode,$(TOP_MODES),$(TOP_VIEWS_DIR)/lbist_top_$(mode).sdc) $(HANDOFF_DIR)/top/
	cp $(TOP_WORK)/scan/lbist_top_chains.txt $(HANDOFF_DIR)/top/
	$(MAKE) --no-print-directory scan-defs SCAN_DEFS_DIR=$(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/top
