# Hand-off views of both levels, taken from the routed databases into build/views/LEVEL

VIEWS_DIR    := $(RCE_ROOT)/build/views
VIEW_CORNERS := slow fast typical
VIEW_MODES   := func shift
VIEW_CORES   := 2

TILE_VIEWS_DIR   := $(VIEWS_DIR)/rce_tile
ENGINE_VIEWS_DIR := $(VIEWS_DIR)/rce_engine

TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS_DIR)/rce_tile,.gds .lef .v .spef \
  $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
ENGINE_VIEW_FILES := $(addprefix $(ENGINE_VIEWS_DIR)/rce_engine,.gds .lef .v .spef $(VIEW_MODES:%=_%.sdc))

# Timing model of the engine
# These three files are written by the engine-model target, straight into the engine's views folder. Nothing
# here writes them; views only asks for the target and then checks that every file is there.
ENGINE_MODEL_LIBS := $(VIEW_CORNERS:%=$(ENGINE_VIEWS_DIR)/rce_engine_%.lib)

.PHONY: views tile-views engine-views
views: tile-views engine-views engine-model
	@for file in $(TILE_VIEW_FILES) $(ENGINE_VIEW_FILES) $(ENGINE_MODEL_LIBS); do \
	  [ -s $$file ] || { echo "Views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "Views: $(words $(TILE_VIEW_FILES)) files in $(TILE_VIEWS_DIR), $(words $(ENGINE_VIEW_FILES) $(ENGINE_MODEL_LIBS)) in $(ENGINE_VIEWS_DIR)"

tile-views: $(TILE_VIEW_FILES)
engine-views: $(ENGINE_VIEW_FILES)

# Layout, netlist and parasitics of the final stage
# 6_final.v and 6_final.spef are written by the final report together with 6_final.odb. The engine's
# 6_final.gds already holds the tile's layout, merged in by the flow.
define final_views
$(2)/$(3).gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(3).v: $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final.v $$@

$(2)/$(3).spef: $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final.spef $$@
endef
$(eval $(call final_views,$(TILE_RESULTS),$(TILE_VIEWS_DIR),rce_tile))
$(eval $(call final_views,$(ENGINE_RESULTS),$(ENGINE_VIEWS_DIR),rce_engine))

# Tile abstract and timing views
# They must come from the routed tile, whatever stage the engine's early checks take them from.
$(TILE_VIEWS_DIR)/rce_tile.lef $(VIEW_CORNERS:%=$(TILE_VIEWS_DIR)/rce_tile_%.lib) &: $(TILE_RESULTS)/rce_tile.lef
	$(if $(filter-out 6_final,$(TILE_VIEW_STAGE)),$(error The tile's views are taken from $(TILE_VIEW_STAGE), not from 6_final))
	@mkdir -p $(TILE_VIEWS_DIR)
	cp $< $(TILE_VIEWS_DIR)/rce_tile.lef
	for corner in $(VIEW_CORNERS); do cp $(TILE_RESULTS)/rce_tile_$$corner.lib $(TILE_VIEWS_DIR)/ || exit 1; done

# Own sessions in the environment of a level, through the flow's generic run target
# $(1) level, $(2) script, $(3) log name; the rest of the line passes the script's variables.
view_session = $(call orfs,$(1)) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(2) RUN_LOG_NAME_STEM=$(3)
view_log = $(FLOW_BUILD)/$(1)/logs/asap7/rce_$(1)/base/$(2).log

# Engine abstract
$(ENGINE_VIEWS_DIR)/rce_engine.lef: $(ENGINE_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/engine_abstract.tcl \
    $(FLOW_SCRIPTS)/grid.tcl
	@mkdir -p $(@D)
	@$(call view_session,engine,engine_abstract.tcl,7_engine_abstract) RCE_VIEW_STAGE=6_final \
	  RCE_ABSTRACT_LEF=$@ > /dev/null || { tail -n 30 $(call view_log,engine,7_engine_abstract); exit 1; }
	@grep "^Abstract" $(call view_log,engine,7_engine_abstract)

# Constraints of each mode, one session a mode
# The functional mode is the level's SDC without a suffix, as sign-off names it.
define mode_views
$(VIEW_MODES:%=$(2)/rce_$(1)_%.sdc) &: $(3)/6_final.odb $(4) $(FLOW_SCRIPTS)/view_sdc.tcl
	@mkdir -p $(2)
	@for mode in $(VIEW_MODES); do \
	  sdc=$(RCE_ROOT)/constraints/rce_$(1)$$$$( [ $$$$mode = func ] || echo _$$$$mode ).sdc; \
	  $(call view_session,$(1),view_sdc.tcl,7_view_sdc_$$$$mode) RCE_VIEW_STAGE=6_final \
	    RCE_VIEW_MODE=$$$$mode RCE_VIEW_SDC=$$$$sdc \
	    RCE_VIEW_FILE=$(2)/rce_$(1)_$$$$mode.sdc > /dev/null \
	    || { tail -n 30 $(call view_log,$(1),7_view_sdc_$$$$mode); exit 1; }; \
	  grep "^View SDC" $(call view_log,$(1),7_view_sdc_$$$$mode); \
	done
endef
$(eval $(call mode_views,tile,$(TILE_VIEWS_DIR),$(TILE_RESULTS),$(TILE_SDC)))
$(eval $(call mode_views,engine,$(ENGINE_VIEWS_DIR),$(ENGINE_RESULTS),$(ENGINE_SDC)))
