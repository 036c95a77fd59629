# Physical design flow of rce_tile and rce_engine on ORFS
# Each stage keeps its database under build/flow/LEVEL and is rerun when its inputs or its own scripts
# change, so that a change restarts the flow at the stage it touches. A change means a change of content:
# a stage depends on a stamp under build/flow/stamps that holds the checksum of its source files and is
# rewritten only when that checksum changes, so that a fresh checkout over a kept build folder rebuilds
# nothing that it did not change.

FLOW_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RCE_ROOT  := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(RCE_ROOT)/build/flow
FLOW_SCRIPTS := $(RCE_ROOT)/flow/scripts

# Eight threads for every tool run, whatever the machine has, except the detailed routes: each runs alone
# in the sign-off build (checks/run_signoff.sh) and takes 14 of the machine's 15 cores. Thread counts stay
# pinned, since a run repeats exactly only at the same count. The detailed router itself wrote the same
# database byte for byte at 8 and 14 threads on b02's tile, in 25 minutes against 40 (run d14).
FLOW_CORES  := 8
ROUTE_CORES := 14

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on the command line.
# DFFHQx4 has no scan twin. RVT cells are loaded for the threshold-voltage ECO (vt_eco.tcl) only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(RCE_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)

TILE_RESULTS   := $(FLOW_BUILD)/tile/results/asap7/rce_tile/base
ENGINE_RESULTS := $(FLOW_BUILD)/engine/results/asap7/rce_engine/base

TILE_RTL   := $(wildcard $(RCE_ROOT)/rtl/common/*.sv $(RCE_ROOT)/rtl/tile/*.sv)
ENGINE_RTL := $(wildcard $(RCE_ROOT)/rtl/common/*.sv $(RCE_ROOT)/rtl/top/*.sv)
TILE_SDC   := $(wildcard $(RCE_ROOT)/constraints/rce_tile*.sdc)
ENGINE_SDC := $(wildcard $(RCE_ROOT)/constraints/rce_engine*.sdc)

SYNTH_SCRIPTS     := $(FLOW_SCRIPTS)/synth_keep.tcl $(FLOW_SCRIPTS)/synth_counts.tcl $(FLOW_SCRIPTS)/reports.tcl
CONSTRAINT_SCRIPTS := $(FLOW_SCRIPTS)/check_constraints.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_DIR)/orfs_steps.mk
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS)/grid.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/check_macros.tcl \
                     $(FLOW_SCRIPTS)/check_supply.tcl
PLACE_SCRIPTS     := $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/placed_checks.tcl \
                     $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/check_supply.tcl

.PHONY: tile-synth tile-constraints tile-floorplan tile-gplace tile-place tile-cts tile-grt tile-route tile-final
.PHONY: tile-abstract
.PHONY: engine-synth engine-constraints engine-floorplan engine-gplace engine-place engine-cts engine-grt
.PHONY: engine-route engine-final

# Tile
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-constraints: $(TILE_RESULTS)/1_4_constraints.ok
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-gplace: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-abstract: $(TILE_RESULTS)/rce_tile.lef

# ORFS reads a copy of SDC_FILE from its results folder. The flow therefore reads a one-line file that
# sources the functional SDC where it lies, so that the SDC's own relative sources still resolve. The
# file is rewritten only when the checkout has moved, which leaves its date alone otherwise.
$(FLOW_BUILD)/%/flow.sdc: FORCE
	@mkdir -p $(dir $@)
	@line="source $(RCE_ROOT)/constraints/rce_$(if $(filter tile,$*),tile,engine).sdc"; \
	  [ "$$(cat $@ 2>/dev/null)" = "$$line" ] || echo "$$line" > $@

.PHONY: FORCE
FORCE:

# $(call content,NAME,FILES): the stamp of a stage's source files, named NAME. The checksum covers the
# files' paths within the checkout and their content; a missing file stops the build.
STAMPS := $(FLOW_BUILD)/stamps
define content_rule
$(STAMPS)/$(1).sha1: FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; sum="$$$$(cd $(RCE_ROOT) && sha1sum $(sort $(patsubst $(RCE_ROOT)/%,%,$(2))) | sha1sum | cut -d' ' -f1)" \
	  || { echo "Stamp $(1): a source file is missing"; exit 1; }; \
	  [ "$$$$(cat $$@ 2>/dev/null)" = "$$$$sum" ] || echo "$$$$sum" > $$@
endef
content = $(eval $(call content_rule,$(1),$(2)))$(STAMPS)/$(1).sha1

$(TILE_RESULTS)/1_synth.odb: $(FLOW_BUILD)/tile/flow.sdc \
    $(call content,tile_1_synth,$(TILE_RTL) $(TILE_SDC) $(FLOW_DIR)/tile/config.mk $(SYNTH_SCRIPTS))
	$(call orfs,tile) clean_synth
	$(call orfs,tile) synth

$(TILE_RESULTS)/1_4_constraints.ok: $(TILE_RESULTS)/1_synth.odb \
    $(call content,tile_1_4_constraints,$(TILE_SDC) $(CONSTRAINT_SCRIPTS))
	$(call orfs,tile) rce-constraints

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_4_constraints.ok \
    $(call content,tile_2_floorplan,$(FLOORPLAN_SCRIPTS) $(FLOW_SCRIPTS)/tile_outline.tcl \
      $(FLOW_SCRIPTS)/tile_floorplan.tcl $(FLOW_SCRIPTS)/tile_pdn.tcl)
	$(call orfs,tile) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb \
    $(call content,tile_3_3_place_gp,$(PLACE_SCRIPTS) $(FLOW_SCRIPTS)/tile_pins.tcl $(FLOW_SCRIPTS)/tile_edge_keepout.tcl)
	$(call orfs,tile) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb \
    $(call content,tile_3_place,$(FLOW_SCRIPTS)/detail_checks.tcl $(FLOW_SCRIPTS)/place_repair.tcl)
	$(call orfs,tile) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb \
    $(call content,tile_4_cts,$(FLOW_DIR)/tile/cts.mk $(FLOW_SCRIPTS)/pre_cts.tcl \
      $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/gate_skew.tcl)
	$(call orfs,tile) do-4_1_cts do-4_cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb \
    $(call content,tile_5_1_grt,$(FLOW_DIR)/tile/route.mk $(FLOW_SCRIPTS)/tile_grt.tcl \
      $(FLOW_SCRIPTS)/tile_keepouts.tcl $(FLOW_SCRIPTS)/tile_hold.tcl)
	$(call orfs,tile) do-5_1_grt

$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb \
    $(call content,tile_5_2_route,$(FLOW_SCRIPTS)/tile_route.tcl)
	$(call orfs,tile) NUM_CORES=$(ROUTE_CORES) do-5_2_route

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_2_route.odb
	$(call orfs,tile) do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb \
    $(call content,tile_6_final,$(FLOW_SCRIPTS)/release_tree.tcl)
	$(call orfs,tile) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(call orfs,tile) do-gds

# The views come from the routed tile. CI, which stops the tile at placement, sets TILE_VIEW_STAGE = 3_place
# for the engine's early checks. The LEF's rule writes the timing views too (timing_model.tcl, one session
# a corner, at the clock transition of view_clock.mk).
TILE_VIEW_STAGE ?= 6_final
MODEL_SCRIPTS   := $(FLOW_SCRIPTS)/timing_model.tcl $(FLOW_SCRIPTS)/view_timing.tcl
include $(FLOW_DIR)/tile/view_clock.mk

$(TILE_RESULTS)/rce_tile.lef: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb \
    $(call content,tile_rce_tile,$(FLOW_SCRIPTS)/abstract.tcl $(MODEL_SCRIPTS) $(TILE_SDC) \
      $(FLOW_DIR)/tile/view_clock.mk $(FLOW_DIR)/orfs_steps.mk)
	$(call orfs,tile) rce-abstract RCE_VIEW_STAGE=$(TILE_VIEW_STAGE) $(TILE_VIEW_CLOCK_SLEWS)

# Engine
engine-synth: $(ENGINE_RESULTS)/1_synth.odb
engine-constraints: $(ENGINE_RESULTS)/1_4_constraints.ok
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-gplace: $(ENGINE_RESULTS)/3_3_place_gp.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb
engine-cts: $(ENGINE_RESULTS)/4_cts.odb
engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb
engine-route: $(ENGINE_RESULTS)/5_route.odb
engine-final: $(ENGINE_RESULTS)/6_final.gds

$(ENGINE_RESULTS)/1_synth.odb: $(FLOW_BUILD)/engine/flow.sdc $(TILE_RESULTS)/rce_tile.lef \
    $(call content,engine_1_synth,$(ENGINE_RTL) $(ENGINE_SDC) $(FLOW_DIR)/engine/config.mk $(SYNTH_SCRIPTS))
	$(call orfs,engine) clean_synth
	$(call orfs,engine) synth

$(ENGINE_RESULTS)/1_4_constraints.ok: $(ENGINE_RESULTS)/1_synth.odb \
    $(call content,engine_1_4_constraints,$(ENGINE_SDC) $(CONSTRAINT_SCRIPTS))
	$(call orfs,engine) rce-constraints

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_4_constraints.ok \
    $(call content,engine_2_floorplan,$(FLOORPLAN_SCRIPTS) $(FLOW_SCRIPTS)/engine_outline.tcl \
      $(FLOW_SCRIPTS)/engine_macros.tcl $(FLOW_SCRIPTS)/engine_pdn.tcl $(FLOW_SCRIPTS)/engine_bumps.tcl)
	$(call orfs,engine) do-floorplan
	@cmp -s $(ENGINE_RESULTS)/bumps.toml $(RCE_ROOT)/signoff/rce_engine.bumps.toml || { \
	  echo "The engine's bumps moved: copy $(ENGINE_RESULTS)/bumps.toml to signoff/rce_engine.bumps.toml"; exit 1; }

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/2_floorplan.odb \
    $(call content,engine_3_3_place_gp,$(PLACE_SCRIPTS) $(FLOW_SCRIPTS)/engine_pins.tcl \
      $(FLOW_SCRIPTS)/engine_regions.tcl)
	$(call orfs,engine) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb \
    $(call content,engine_3_place,$(FLOW_SCRIPTS)/detail_checks.tcl \
      $(FLOW_SCRIPTS)/engine_release_regions.tcl $(FLOW_SCRIPTS)/engine_place_repair.tcl)
	$(call orfs,engine) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb \
    $(call content,engine_4_cts,$(wildcard $(FLOW_DIR)/engine/cts.mk) $(wildcard \
      $(FLOW_SCRIPTS)/engine_cts*.tcl) $(FLOW_SCRIPTS)/engine_post_cts.tcl $(FLOW_SCRIPTS)/scan_order.tcl \
      $(FLOW_SCRIPTS)/gate_clones.tcl)
	$(call orfs,engine) do-4_1_cts do-4_cts
	@cmp -s $(ENGINE_RESULTS)/lockups.toml $(RCE_ROOT)/signoff/rce_engine.lockups.toml || { \
	  rm -f $@; \
	  echo "The engine's scan lockup latches changed: copy $(ENGINE_RESULTS)/lockups.toml to signoff/rce_engine.lockups.toml"; exit 1; }

$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb \
    $(call content,engine_5_1_grt,$(FLOW_DIR)/engine/route.mk $(FLOW_SCRIPTS)/engine_grt.tcl)
	$(call orfs,engine) do-5_1_grt

$(ENGINE_RESULTS)/5_2_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb
	$(call orfs,engine) NUM_CORES=$(ROUTE_CORES) do-5_2_route

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_2_route.odb
	$(call orfs,engine) do-5_3_fillcell do-5_route do-5_route.sdc

$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb \
    $(call content,engine_6_final,$(FLOW_SCRIPTS)/engine_final_rc.tcl $(FLOW_SCRIPTS)/release_tree.tcl)
	$(call orfs,engine) do-finish

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds
	$(call orfs,engine) do-gds

# Engine timing model for chip integration, from the routed engine with each tile copy timed by the
# tile's own model (build/views/rce_engine/tile), which carries what the tile's views leave out. The
# sessions go through the flow's plain run step, one a corner, so that the flow's own steps and settings
# stay as they are. ENGINE_MODEL_STAGE = 4_cts models an engine with estimated wires, for trials only.
ENGINE_MODEL_STAGE ?= 6_final
ENGINE_MODEL_DIR   := $(RCE_ROOT)/build/views/rce_engine
MODEL_CORNERS      := slow fast typical
ENGINE_MODELS      := $(foreach corner,$(MODEL_CORNERS),$(ENGINE_MODEL_DIR)/rce_engine_$(corner).lib)
TILE_MODELS        := $(foreach corner,$(MODEL_CORNERS),$(ENGINE_MODEL_DIR)/tile/rce_tile_$(corner).lib)
TILE_CLOCK_SLEWS   := $(foreach corner,$(MODEL_CORNERS),$(ENGINE_MODEL_DIR)/tile/clock_slew_$(corner).txt)

# The engine's flow has no typical corner; the model's sessions get one.
ENGINE_TYPICAL := 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TILE_RESULTS)/rce_tile_typical.lib'

# One session a corner of a level's run step: LEVEL, script, log name, settings; the lines the script
# prints about the model
model_sessions = @for corner in $(MODEL_CORNERS); do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(2) RUN_LOG_NAME_STEM=7_$(3)_$$corner \
	    RCE_MODEL_CORNER=$$corner $(4) > /dev/null \
	    || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/asap7/rce_$(1)/base/7_$(3)_$$corner.log; exit 1; }; \
	  grep -h "^View\|^Model\|^Tile clock" $(FLOW_BUILD)/$(1)/logs/asap7/rce_$(1)/base/7_$(3)_$$corner.log; \
	done

.PHONY: engine-model
engine-model: $(ENGINE_MODELS)

$(TILE_CLOCK_SLEWS) &: $(ENGINE_RESULTS)/$(ENGINE_MODEL_STAGE).odb $(TILE_RESULTS)/rce_tile.lef \
    $(call content,model_tile_clock,$(ENGINE_SDC) $(FLOW_SCRIPTS)/tile_clock_slew.tcl $(FLOW_DIR)/tile/view_clock.mk)
	$(call model_sessions,engine,tile_clock_slew.tcl,tile_clock,RCE_VIEW_STAGE=$(ENGINE_MODEL_STAGE) \
	  RCE_MODEL_CLOCK_SLEW_DIR=$(ENGINE_MODEL_DIR)/tile $(ENGINE_TYPICAL) $(TILE_VIEW_CLOCK_SLEWS))

$(TILE_MODELS) &: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_CLOCK_SLEWS) \
    $(call content,model_tile,$(TILE_SDC) $(MODEL_SCRIPTS))
	$(call model_sessions,tile,timing_model.tcl,model,RCE_VIEW_STAGE=$(TILE_VIEW_STAGE) \
	  RCE_MODEL_DIR=$(ENGINE_MODEL_DIR)/tile RCE_MODEL_CLOCK_SLEW_DIR=$(ENGINE_MODEL_DIR)/tile)

$(ENGINE_MODELS) &: $(ENGINE_RESULTS)/$(ENGINE_MODEL_STAGE).odb $(TILE_RESULTS)/rce_tile.lef $(TILE_MODELS) \
    $(call content,model_engine,$(ENGINE_SDC) $(MODEL_SCRIPTS))
	$(call model_sessions,engine,timing_model.tcl,model,RCE_VIEW_STAGE=$(ENGINE_MODEL_STAGE) \
	  RCE_MODEL_DIR=$(ENGINE_MODEL_DIR) RCE_MODEL_TILE_DIR=$(ENGINE_MODEL_DIR)/tile $(ENGINE_TYPICAL))

# Functional path summaries of the placed levels
.PHONY: tile-paths engine-paths
tile-paths:
	$(call orfs,tile) rce-paths RCE_STAGE=3_place
engine-paths:
	$(call orfs,engine) rce-paths RCE_STAGE=3_place
