# Static IR drop of every tile placement and the top, over both power-virus runs

IR_DIR        := $(BUILD)/checks/ir
IR_TILE_ODB   ?= $(BUILD)/flow/tile/results/asap7/rce_tile/base/6_final.odb
IR_ENGINE_ODB ?= $(BUILD)/flow/engine/results/asap7/rce_engine/base/6_final.odb
IR_BUMPS      ?= $(dir $(IR_ENGINE_ODB))bumps.toml
IR_RUNS       := workload workload_high

# Power at TT, 0.70 V, as sign-off computes it, and 1.25 times that for the drop
IR_SUPPLY_V := 0.70
IR_SCALE    := 1.25
IR_BUDGETS  := --tile-budget 1.0 --top-budget 2.0 --budget 3.0

# Side of the bump pad on its M9 strap, and the M8 and M9 resistance that sign-off takes
IR_BUMP_UM        ?= 10
IR_M89_RESISTANCE := 0.01

IR_ENV = FLOW_HOME=$(FLOW_HOME) IR_SCALE=$(IR_SCALE) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_BUMP_UM=$(IR_BUMP_UM) \
  IR_M89_RESISTANCE=$(IR_M89_RESISTANCE) IR_RUNS='$(IR_RUNS)' IR_BUMPS=$(IR_BUMPS)

# openroad with four threads, its log kept with its time and memory, and the log's tail shown when it fails
ir_openroad = env $(IR_ENV) $(2) /usr/bin/time -f '$(3): %e s, %M kB' \
  openroad -no_init -exit -threads 4 checks/$(1).tcl > $(IR_DIR)/$(3).log 2>&1 \
  || { tail -n 20 $(IR_DIR)/$(3).log; exit 1; }

.PHONY: ir-report IR_FORCE
.SECONDARY: $(foreach run,$(IR_RUNS),$(IR_DIR)/$(run).vcd $(IR_DIR)/$(run).saif)
IR_FORCE:

# The results follow the chosen inputs, not only their dates.
$(IR_DIR)/inputs.txt: IR_FORCE
	@mkdir -p $(IR_DIR)
	@text="$(abspath $(IR_TILE_ODB)) $(abspath $(IR_ENGINE_ODB))"; \
	  [ "$$(cat $@ 2>/dev/null)" = "$$text" ] || echo "$$text" > $@

$(IR_DIR)/bumps.txt: IR_FORCE
	@mkdir -p $(IR_DIR)
	@text="$(abspath $(IR_BUMPS)) $(IR_BUMP_UM)"; [ "$$(cat $@ 2>/dev/null)" = "$$text" ] || echo "$$text" > $@

# Bench with a waveform of its measurement window
$(IR_DIR)/sim/Vrce_engine_tb: $(RTL_FILES) $(TB_FILES) sim/asap7_icg.v checks/ir_dump.sv
	mkdir -p $(IR_DIR)/sim
	verilator --binary --timing --trace-vcd -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps --top-module rce_engine_tb --Mdir $(IR_DIR)/sim \
	  -o Vrce_engine_tb sim/asap7_icg.v $(RTL_FILES) $(TB_FILES) checks/ir_dump.sv > $(IR_DIR)/sim.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/sim.log; exit 1; }

$(IR_DIR)/%.vcd: $(IR_DIR)/sim/Vrce_engine_tb
	$< +test=$* +seed=$(SEED) +period_ns=0.888 +ir_vcd=$@ > $(IR_DIR)/$*.log 2>&1 || true
	@grep -qx 'BENCH PASS' $(IR_DIR)/$*.log && ! grep -q 'BENCH FAIL' $(IR_DIR)/$*.log \
	  || { tail -n 5 $(IR_DIR)/$*.log; rm -f $@; exit 1; }

# Register and port names of both levels, then each run's activity in those names
$(IR_DIR)/tile_cells.tsv: $(IR_TILE_ODB) $(IR_DIR)/inputs.txt checks/ir_cells.tcl checks/ir_corner.tcl
	$(call ir_openroad,ir_cells,IR_ODB=$(IR_TILE_ODB) IR_CELLS=$@,tile_cells)

$(IR_DIR)/engine_cells.tsv: $(IR_ENGINE_ODB) $(IR_DIR)/inputs.txt checks/ir_cells.tcl checks/ir_corner.tcl
	$(call ir_openroad,ir_cells,IR_ODB=$(IR_ENGINE_ODB) IR_CELLS=$@,engine_cells)

$(IR_DIR)/%.saif: $(IR_DIR)/%.vcd $(IR_DIR)/engine_cells.tsv $(IR_DIR)/tile_cells.tsv checks/ir_activity.py
	python3 checks/ir_activity.py $< $(IR_DIR)/$*.log $(IR_DIR)/engine_cells.tsv $(IR_DIR)/tile_cells.tsv \
	  $@ $(IR_DIR)/$*.activity.txt

# Power of each instance: the top's cells, and the tile once for every placement
IR_SAIFS := $(foreach run,$(IR_RUNS),$(IR_DIR)/$(run).saif)
IR_POWER_SCRIPTS := checks/ir_power.tcl checks/ir_corner.tcl $(wildcard constraints/*.sdc)

$(IR_DIR)/tile/power.tsv: $(IR_SAIFS) $(IR_TILE_ODB) $(IR_POWER_SCRIPTS)
	rm -rf $(IR_DIR)/tile && mkdir -p $(IR_DIR)/tile
	$(call ir_openroad,ir_power,IR_LEVEL=tile IR_ODB=$(IR_TILE_ODB) IR_SDC=constraints/rce_tile.sdc \
	  IR_ENGINE_CELLS=$(IR_DIR)/engine_cells.tsv IR_OUT=$(IR_DIR)/tile \
	  IR_SAIFS='$(foreach run,$(IR_RUNS),$(run) $(IR_DIR)/$(run).saif)',tile_power)

$(IR_DIR)/engine/power.tsv: $(IR_SAIFS) $(IR_ENGINE_ODB) $(IR_POWER_SCRIPTS)
	rm -rf $(IR_DIR)/engine && mkdir -p $(IR_DIR)/engine
	$(call ir_openroad,ir_power,IR_LEVEL=engine IR_ODB=$(IR_ENGINE_ODB) IR_SDC=constraints/rce_engine.sdc \
	  IR_OUT=$(IR_DIR)/engine IR_SAIFS='$(foreach run,$(IR_RUNS),$(run) $(IR_DIR)/$(run).saif)',engine_power)

# Drop inside the tile with its pins ideal, which also gives each placement's current at its pins
$(IR_DIR)/tile/drop.tsv: $(IR_DIR)/tile/power.tsv checks/ir_tile.tcl checks/ir_supply.tcl
	$(call ir_openroad,ir_tile,IR_ODB=$(IR_TILE_ODB) IR_OUT=$(IR_DIR)/tile,tile_drop)

# Drop of the top's grid from the bumps
$(IR_DIR)/engine/engine_ir.odb: $(IR_DIR)/engine/power.tsv $(IR_DIR)/tile/drop.tsv $(IR_BUMPS) $(IR_DIR)/bumps.txt \
    checks/ir_engine_grid.tcl checks/ir_supply.tcl
	$(call ir_openroad,ir_engine_grid,IR_ODB=$(IR_ENGINE_ODB) IR_OUT=$(IR_DIR)/engine \
	  IR_TILE_TAPS=$(IR_DIR)/tile/taps.tsv,engine_grid)

$(IR_DIR)/engine/drop.tsv: $(IR_DIR)/engine/engine_ir.odb checks/ir_engine.tcl
	$(call ir_openroad,ir_engine,IR_OUT=$(IR_DIR)/engine IR_TILE_TAPS=$(IR_DIR)/tile/taps.tsv,engine_drop)
	@! grep 'PSM-007[123]' $(IR_DIR)/engine_drop.log || { echo "the solver found no node under a bump"; rm -f $@; exit 1; }

ir-report: $(IR_DIR)/engine/drop.tsv $(IR_DIR)/tile/drop.tsv checks/ir_report.py
	python3 checks/ir_report.py $(IR_DIR) --supply $(IR_SUPPLY_V) --scale $(IR_SCALE) $(IR_BUDGETS) \
	  --note "Tile $(IR_TILE_ODB), engine $(IR_ENGINE_ODB), bumps $(IR_BUMPS) with $(IR_BUMP_UM) um pads."

# The report's tables for doc/ir_report.rst, from the same figures; IR_RUN_NAME names the build that made them
.PHONY: ir-tables
ir-tables: ir-report checks/ir_tables.py
	$(if $(IR_RUN_NAME),,$(error IR_RUN_NAME must name the build whose figures go into doc/ir_tables.rst))
	python3 checks/ir_tables.py $(IR_DIR) doc/ir_tables.rst --run "$(IR_RUN_NAME)" --supply $(IR_SUPPLY_V) \
	  --scale $(IR_SCALE) $(IR_BUDGETS)
