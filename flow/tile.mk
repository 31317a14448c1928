# Tile flow through placement

FLOW_HOME ?= /opt/orfs/flow

TILE_WORK = $(CURDIR)/build/tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/lbist_tile/base
TILE_STAMPS = $(TILE_WORK)/stamps
TILE_SETTINGS = $(CURDIR)/flow/tile
TILE_SCRIPTS = $(CURDIR)/flow/scripts

# The platform sets its own DONT_USE_CELLS, so the list must come from the command line.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_SETTINGS)/config.mk WORK_HOME=$(TILE_WORK) \
	NUM_CORES=8 'DONT_USE_CELLS=$(TILE_DONT_USE)'

TILE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# Run one of the project's own scripts with the flow's settings: script, log name, corner
tile_run = $(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2) $(if $(3),CORNERS=$(3))

# Inputs of each stage
# The tile has no test clock mux, so the mux's cell model is left out of its inputs. Synthesis reads
# the model with the other cells and leaves the tile's netlist as it is without it.
TILE_CELLS = $(filter-out flow/cells/lbist_clock_mux.sv,$(sort $(wildcard flow/cells/*.sv)))
TILE_SYNTH_INPUTS = rtl/pkg/lbist_pkg.sv $(sort $(wildcard rtl/tile/*.sv)) $(TILE_CELLS) \
	constraints/lbist_tile_lbist.sdc flow/tile/config.mk flow/tile/synth.mk
TILE_FLOORPLAN_INPUTS = flow/tile/floorplan.mk flow/scripts/tile_floorplan.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/tile_pdn.tcl flow/scripts/tile_pins.tcl
TILE_GPL_INPUTS = flow/tile/place.mk flow/scripts/scan_stitch.tcl \
	flow/scripts/tile_checks.tcl constraints/lbist_tile_shift.sdc
TILE_PLACE_INPUTS = flow/scripts/scan_enable.tcl flow/scripts/tile_report.tcl flow/scripts/tile_image.py
TILE_ABSTRACT_INPUTS = flow/scripts/tile_abstract.tcl

TILE_STAGES = synth floorplan gpl place abstract
TILE_VIEWS = $(addprefix $(TILE_RESULTS)/lbist_tile,.lef _slow.lib _fast.lib _typ.lib)

# Run a stage only when its result is missing or the hash of its inputs, chained to the previous
# stage's, differs from the one stored beside the results. A rerun first clears the stamps of the
# later stages and the abstract views.
# Arguments: stage, previous stage, inputs, result, ORFS clean targets, commands
define tile_stage
	@mkdir -p $(TILE_STAMPS)
	@hash=$$( { $(if $(2),cat $(TILE_STAMPS)/$(2).hash;) cat $(3); echo '$(TILE_DONT_USE)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "tile $(1): inputs unchanged, keeping its results"; \
	else \
	  echo "tile $(1): inputs changed, running the stage"; \
	  rm -f $(foreach stage,$(call tile_from,$(1),$(TILE_STAGES)),$(TILE_STAMPS)/$(stage).hash) $(TILE_VIEWS); \
	  $(if $(5),$(TILE_ORFS) $(5) &&) \
	  start=$$(date +%s) && \
	  $(6) && \
	  echo $$hash > $(TILE_STAMPS)/$(1).hash && \
	  echo "tile $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Stages from the one named on
tile_from = $(if $(filter $(1),$(firstword $(2))),$(2),$(call tile_from,$(1),$(wordlist 2,99,$(2))))

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-abstract

tile-synth:
	$(call tile_stage,synth,,$(TILE_SYNTH_INPUTS),$(TILE_RESULTS)/1_synth.odb,clean_synth clean_floorplan clean_place, \
	  $(TILE_ORFS) synth && \
	  $(call tile_run,tile_synth_report.tcl,tile_synth_report,slow))

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,synth,$(TILE_FLOORPLAN_INPUTS),$(TILE_RESULTS)/2_floorplan.odb,clean_floorplan clean_place, \
	  $(TILE_ORFS) do-floorplan)

tile-gpl: tile-floorplan
	$(call tile_stage,gpl,floorplan,$(TILE_GPL_INPUTS),$(TILE_RESULTS)/3_3_place_gp.odb,clean_place, \
	  $(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(call tile_run,tile_checks.tcl,tile_checks_lbist,slow) TILE_MODE=lbist && \
	  $(call tile_run,tile_checks.tcl,tile_checks_shift,slow) TILE_MODE=shift)

tile-place: tile-gpl
	$(call tile_stage,place,gpl,$(TILE_PLACE_INPUTS),$(TILE_RESULTS)/3_place.odb,, \
	  $(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call tile_run,tile_report.tcl,tile_report,slow) && \
	  klayout -zz -r $(TILE_SCRIPTS)/tile_image.py -rd def_file=$(TILE_RESULTS)/3_place.def \
	    -rd lefs="$(TILE_LEFS)" -rd picture=$(TILE_WORK)/lbist_tile_placed.png)

tile-abstract: tile-place
	$(call tile_stage,abstract,place,$(TILE_ABSTRACT_INPUTS),$(TILE_RESULTS)/lbist_tile_typ.lib,, \
	  $(call tile_run,tile_abstract.tcl,tile_abstract_slow,slow) && \
	  $(call tile_run,tile_abstract.tcl,tile_abstract_fast,fast) && \
	  $(call tile_run,tile_abstract.tcl,tile_abstract_typ,typ))

# Global route of the placed tile for congestion and pin access along the cluster edge (outside CI)
.PHONY: tile-groute-check
tile-groute-check: tile-place
	$(call tile_run,tile_groute.tcl,tile_groute,slow)

# Tile flow from the clock tree to GDS (outside CI)

# The routed stages read their own settings, each of which includes the ones before it.
TILE_CTS_ORFS = $(TILE_ORFS) DESIGN_CONFIG=$(TILE_SETTINGS)/cts.mk
TILE_ROUTE_ORFS = $(TILE_ORFS) DESIGN_CONFIG=$(TILE_SETTINGS)/route.mk
tile_route_run = $(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2)

TILE_CTS_INPUTS = flow/tile/cts.mk flow/scripts/tile_cts_wires.tcl flow/scripts/tile_cts.tcl
TILE_ROUTE_INPUTS = flow/tile/route.mk flow/scripts/tile_route_check.tcl
TILE_FINAL_INPUTS = flow/scripts/tile_final_report.tcl flow/scripts/tile_image.py
TILE_ROUTED_STAGES = cts route final

# As tile_stage, but a stage also runs again when its result is older than the one that it starts
# from, and it leaves the abstract views alone.
# Arguments: stage, previous stage, inputs, result, previous result, ORFS clean targets, commands
define tile_routed_stage
	@mkdir -p $(TILE_STAMPS)
	@hash=$$( { cat $(TILE_STAMPS)/$(2).hash $(3); echo '$(TILE_DONT_USE)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ $(4) -nt $(5) ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "tile $(1): inputs unchanged, keeping its results"; \
	else \
	  echo "tile $(1): inputs changed, running the stage"; \
	  rm -f $(foreach stage,$(call tile_from,$(1),$(TILE_ROUTED_STAGES)),$(TILE_STAMPS)/$(stage).hash); \
	  $(TILE_ROUTE_ORFS) $(6) && \
	  start=$$(date +%s) && \
	  $(7) && \
	  echo $$hash > $(TILE_STAMPS)/$(1).hash && \
	  echo "tile $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: tile-cts tile-route tile-final tile-views

tile-cts: tile-place
	$(call tile_routed_stage,cts,place,$(TILE_CTS_INPUTS),$(TILE_RESULTS)/4_cts.odb,$(TILE_RESULTS)/3_place.odb, \
	  clean_cts clean_route clean_finish, \
	  $(TILE_CTS_ORFS) do-cts)

# Detailed routing starts only after the check of the global route passes.
tile-route: tile-cts
	$(call tile_routed_stage,route,cts,$(TILE_ROUTE_INPUTS),$(TILE_RESULTS)/5_route.odb,$(TILE_RESULTS)/4_cts.odb, \
	  clean_route clean_finish, \
	  $(TILE_ROUTE_ORFS) do-5_1_grt && \
	  $(call tile_route_run,tile_route_check.tcl,tile_route_check) && \
	  $(TILE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

tile-final: tile-route
	$(call tile_routed_stage,final,route,$(TILE_FINAL_INPUTS),$(TILE_RESULTS)/6_final.gds,$(TILE_RESULTS)/5_route.odb, \
	  clean_finish, \
	  $(TILE_ROUTE_ORFS) do-finish do-gds && \
	  $(call tile_route_run,tile_final_report.tcl,tile_final_report) && \
	  klayout -zz -r $(TILE_SCRIPTS)/tile_image.py -rd def_file=$(TILE_RESULTS)/6_final.def \
	    -rd lefs="$(TILE_LEFS)" -rd picture=$(TILE_WORK)/lbist_tile_routed.png)

# Views of the routed tile for the top: each corner in a session of its own, from the constraints
# without set_driving_cell
TILE_VIEWS_DIR = $(TILE_WORK)/views
TILE_VIEWS_INPUTS = flow/scripts/tile_views.tcl constraints/lbist_tile_lbist.sdc
TILE_ROUTED_VIEWS = $(addprefix $(TILE_VIEWS_DIR)/lbist_tile,.lef .gds _slow.lib _fast.lib _typ.lib)

tile-views: tile-final
	@hash=$$( { cat $(TILE_STAMPS)/final.hash $(TILE_VIEWS_INPUTS); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(TILE_VIEWS_DIR)/lbist_tile_typ.lib ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/views.hash 2>/dev/null)" ]; then \
	  echo "tile views: inputs unchanged, keeping them"; \
	else \
	  rm -f $(TILE_ROUTED_VIEWS) $(TILE_STAMPS)/views.hash && \
	  for corner in slow fast typ; do \
	    $(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$$corner \
	      CORNERS=$$corner TILE_VIEWS_DIR=$(TILE_VIEWS_DIR) || exit 1; \
	  done && \
	  echo $$hash > $(TILE_STAMPS)/views.hash; \
	fi
