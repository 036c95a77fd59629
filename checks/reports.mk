# Own timing and layout reports of both levels: flat timing, SLVT share, utilization, clocks

REPORT_DIR      ?= $(BUILD)/h_reports
REPORT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
REPORT_TILE     := $(BUILD)/flow/tile/results/asap7/rce_tile/base
REPORT_ENGINE   := $(BUILD)/flow/engine/results/asap7/rce_engine/base

# Final layouts with their extracted SPEF, or with PARASITICS=placement the latest placed databases (the
# tile after its clock tree, the engine after placement), with netlists and SPEF estimated from placement
PARASITICS ?= spef
ifeq ($(PARASITICS),placement)
REPORT_TILE_ODB       ?= $(REPORT_TILE)/4_cts.odb
REPORT_ENGINE_ODB     ?= $(REPORT_ENGINE)/3_place.odb
REPORT_TILE_NETLIST   ?= $(REPORT_DIR)/placed/rce_tile.v
REPORT_TILE_SPEF      ?= $(REPORT_DIR)/placed/rce_tile.spef
REPORT_ENGINE_NETLIST ?= $(REPORT_DIR)/placed/rce_engine.v
REPORT_ENGINE_SPEF    ?= $(REPORT_DIR)/placed/rce_engine.spef
REPORT_PLACED         := $(REPORT_TILE_NETLIST) $(REPORT_ENGINE_NETLIST)
else
REPORT_TILE_ODB       ?= $(REPORT_TILE)/6_final.odb
REPORT_ENGINE_ODB     ?= $(REPORT_ENGINE)/6_final.odb
REPORT_TILE_NETLIST   ?= $(REPORT_TILE)/6_final.v
REPORT_TILE_SPEF      ?= $(REPORT_TILE)/6_final.spef
REPORT_ENGINE_NETLIST ?= $(REPORT_ENGINE)/6_final.v
REPORT_ENGINE_SPEF    ?= $(REPORT_ENGINE)/6_final.spef
REPORT_PLACED         :=
endif
REPORT_TILE_VIEW_slow ?= $(REPORT_TILE)/rce_tile_slow.lib
REPORT_TILE_VIEW_fast ?= $(REPORT_TILE)/rce_tile_fast.lib

# Mode files as sign-off reads them (constraints/rce_LEVEL.sdc and rce_LEVEL_shift.sdc). The flow's
# 6_final.sdc is the functional file without sign-off's case analysis, so it is not used here.
report_sdc = constraints/rce_$(1)$$( [ $(2) = shift ] && echo _shift ).sdc

# Limits: the specification's SLVT share, and the port-register skew that the port budgets assume
REPORT_SLVT_LIMIT_PCT ?= 32
REPORT_PORT_SKEW_PCT  ?= 5
REPORT_PORT_SKEW_PS   ?= 30

REPORT_MODES   := func shift
REPORT_CORNERS := slow fast
REPORT_LEVELS  ?= tile engine

report_env = RCE_ROOT=$(CURDIR) RCE_PLATFORM=$(REPORT_PLATFORM) RCE_LIBERTY_DIR=$(REPORT_DIR)/liberty \
  RCE_TILE_ODB=$(REPORT_TILE_ODB) RCE_ENGINE_ODB=$(REPORT_ENGINE_ODB) \
  RCE_TILE_NETLIST=$(REPORT_TILE_NETLIST) RCE_TILE_SPEF=$(REPORT_TILE_SPEF) \
  RCE_ENGINE_NETLIST=$(REPORT_ENGINE_NETLIST) RCE_ENGINE_SPEF=$(REPORT_ENGINE_SPEF)

.PHONY: flat-timing slvt-share utilization clock-report

# Placement parasitics
# They follow the chosen databases, not only their dates.
.PHONY: REPORT_FORCE
REPORT_FORCE:

$(REPORT_DIR)/placed/inputs.txt: REPORT_FORCE
	@mkdir -p $(dir $@)
	@text="$(abspath $(REPORT_TILE_ODB)) $(abspath $(REPORT_ENGINE_ODB)) $(abspath $(REPORT_TILE_VIEW_slow))"; \
	  [ "$$(cat $@ 2>/dev/null)" = "$$text" ] || echo "$$text" > $@

$(REPORT_DIR)/placed/rce_tile.v: $(REPORT_TILE_ODB) $(REPORT_DIR)/placed/inputs.txt checks/placed_parasitics.tcl
	@echo "placement parasitics of $<"
	@$(report_env) RCE_ODB=$< RCE_OUT=$(basename $@) RCE_TILE_VIEW=$(REPORT_TILE_VIEW_slow) \
	  openroad -no_init -exit -threads 4 checks/placed_parasitics.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }

$(REPORT_DIR)/placed/rce_engine.v: $(REPORT_ENGINE_ODB) $(REPORT_DIR)/placed/inputs.txt checks/placed_parasitics.tcl
	@echo "placement parasitics of $<"
	@$(report_env) RCE_ODB=$< RCE_OUT=$(basename $@) RCE_TILE_VIEW=$(REPORT_TILE_VIEW_slow) \
	  openroad -no_init -exit -threads 4 checks/placed_parasitics.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }

# Flat timing, with each level alone beside it, one session a mode, corner and scope
# Every session runs even when one fails, so that the summary sees them all.
flat-timing: $(REPORT_PLACED)
	@mkdir -p $(REPORT_DIR)/flat
	@rm -f $(REPORT_DIR)/flat/*.result
	@for mode in $(REPORT_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    for scope in tile top flat; do \
	      view=$$( [ $$corner = slow ] && echo $(REPORT_TILE_VIEW_slow) || echo $(REPORT_TILE_VIEW_fast) ); \
	      $(report_env) RCE_SCOPE=$$scope RCE_MODE=$$mode RCE_CORNER=$$corner RCE_TILE_VIEW=$$view \
	        RCE_TILE_SDC=$(call report_sdc,tile,$$mode) RCE_ENGINE_SDC=$(call report_sdc,engine,$$mode) \
	        RCE_RESULT=$(REPORT_DIR)/flat/$$scope-$$mode-$$corner.result \
	        RCE_TOP_RESULT=$(REPORT_DIR)/flat/top-$$mode-$$corner.result \
	        sta -no_init -threads 4 -exit checks/flat_timing.tcl \
	        > $(REPORT_DIR)/flat/$$scope-$$mode-$$corner.log 2>&1; \
	      tail -n 1 $(REPORT_DIR)/flat/$$scope-$$mode-$$corner.log; \
	    done; \
	  done; \
	done
	@tclsh checks/flat_timing_summary.tcl $(REPORT_DIR)/flat | tee $(REPORT_DIR)/flat-timing.txt; \
	  exit $${PIPESTATUS[0]}

# SLVT share and utilization, without OpenROAD's banner
report_banner := "^\(OpenROAD\|Features\|This program\|Components\|\[INFO ORD\)"

slvt-share:
	@mkdir -p $(REPORT_DIR)
	@$(report_env) RCE_SLVT_LIMIT_PCT=$(REPORT_SLVT_LIMIT_PCT) \
	  openroad -no_init -exit -threads 4 checks/slvt_share.tcl 2>&1 | grep -v $(report_banner) \
	  | tee $(REPORT_DIR)/slvt-share.txt; exit $${PIPESTATUS[0]}

utilization:
	@mkdir -p $(REPORT_DIR)
	@$(report_env) openroad -no_init -exit -threads 4 checks/utilization.tcl 2>&1 | grep -v $(report_banner) \
	  | tee $(REPORT_DIR)/utilization.txt; exit $${PIPESTATUS[0]}

# Clock latency, skew, port-register skew and clock slew, one session a level, mode and corner
# REPORT_LEVELS=tile reports the tile alone, while the top has no tree yet.
clock-report: $(REPORT_PLACED)
	@mkdir -p $(REPORT_DIR)/clock
	@rm -f $(REPORT_DIR)/clock/*.result
	@for level in $(REPORT_LEVELS); do \
	  for mode in $(REPORT_MODES); do \
	    for corner in $(REPORT_CORNERS); do \
	      netlist=$$( [ $$level = tile ] && echo $(REPORT_TILE_NETLIST) || echo $(REPORT_ENGINE_NETLIST) ); \
	      spef=$$( [ $$level = tile ] && echo $(REPORT_TILE_SPEF) || echo $(REPORT_ENGINE_SPEF) ); \
	      view=$$( [ $$corner = slow ] && echo $(REPORT_TILE_VIEW_slow) || echo $(REPORT_TILE_VIEW_fast) ); \
	      $(report_env) RCE_LEVEL=$$level RCE_MODE=$$mode RCE_CORNER=$$corner RCE_NETLIST=$$netlist \
	        RCE_SPEF=$$spef RCE_SDC=$(call report_sdc,$$level,$$mode) RCE_TILE_VIEW=$$view \
	        RCE_PORT_SKEW_PCT=$(REPORT_PORT_SKEW_PCT) RCE_PORT_SKEW_PS=$(REPORT_PORT_SKEW_PS) \
	        RCE_RESULT=$(REPORT_DIR)/clock/$$level-$$mode-$$corner.result \
	        sta -no_init -threads 4 -exit checks/clock_report.tcl \
	        > $(REPORT_DIR)/clock/$$level-$$mode-$$corner.log 2>&1; \
	      tail -n 1 $(REPORT_DIR)/clock/$$level-$$mode-$$corner.log; \
	    done; \
	  done; \
	done
	@tclsh checks/clock_summary.tcl $(REPORT_DIR)/clock $(REPORT_LEVELS) | tee $(REPORT_DIR)/clock-report.txt; \
	  exit $${PIPESTATUS[0]}
