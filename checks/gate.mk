# Gate-level simulations of the final netlists: scan shift through every chain, and the latency run

GATE_TILE_NETLIST   ?= $(BUILD)/flow/tile/results/asap7/rce_tile/base/6_final.v
GATE_ENGINE_NETLIST ?= $(BUILD)/flow/engine/results/asap7/rce_engine/base/6_final.v
GATE_OUT            ?= $(BUILD)/checks

# The RTL's figures from the verification document (Results). A zero-delay netlist must give the same
# cycles, so any other value points at the netlist even where the specification's limit would allow it.
GATE_LATENCY_CYCLES      ?= 7
GATE_HIT_INTERVAL_CYCLES ?= 1

.PHONY: scan-shift gatesim

scan-shift:
	THREADS=$(THREADS) checks/scan_shift.sh $(GATE_OUT)/scan_shift $(GATE_TILE_NETLIST) $(GATE_ENGINE_NETLIST)

gatesim:
	THREADS=$(THREADS) checks/gatesim.sh $(GATE_OUT)/gatesim $(GATE_TILE_NETLIST) $(GATE_ENGINE_NETLIST) \
	  $(GATE_LATENCY_CYCLES) $(GATE_HIT_INTERVAL_CYCLES)
