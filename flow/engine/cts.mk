# Clock tree of rce_engine: own trunk, tile and register branches, stock register trees, then a latency balance

# Trunk, tile branches and register slices along the spine
# Each tile's clock pin gets a buffer of its own beside it (RCE_TILE_PIN_BUFFER): with one column buffer
# in the spine for both rows' pins, the routed e26b delivered 159 to 186 ps of clock transition at six of
# the eight tile pins, and those copies read hold 5 to 7 ps worse than the tile alone (runs/e25-e26-core-
# port-region.rst). On e26's placement after the tree (estimate) the pin buffers give every tile pin
# 16 ps and the same arrival in both rows, against 203 and 260 ps and 19 ps between the rows.
export RCE_TILE_PIN_BUFFER  = BUFx12f_ASAP7_75t_L
export RCE_TREE_CLOCK       = core_clk
export RCE_TRUNK_BUFFER     = BUFx12f_ASAP7_75t_L
export RCE_BRANCH_BUFFER    = BUFx12f_ASAP7_75t_L
export RCE_REGISTER_ZONE_UM = 80
export RCE_CLOCK_RULE       = clock_double_spacing
export PRE_CTS_TCL          = $(RCE_SCRIPTS)/engine_cts.tcl

# Clock gates on core_clk: one clone for every 12 registers, driving them without a tree (gate_clones.tcl)
# The gates are SLVT: the core ports' word gates take their enables from the response ready inputs within
# the 445 ps budget, and at SS the SLVT gate's enable setup is 5 to 8 ps shorter and its clock to output
# faster, so its clock pin sits later for the same register arrival (e25: the word gates left the worst
# paths at global routing, -18.1 to -15.4 ps).
export RCE_GATE_CLONE_SINKS  = 12
export RCE_GATE_CLONE_MASTER = ICGx4_ASAP7_75t_SL
export RCE_GATE_CLONE_SE_BUFFER = BUFx4_ASAP7_75t_L

# Register trees and fab_clk, by the stock builder on the nets that PRE_CTS_TCL names
# The builder adds no rule of its own (-apply_ndr none): the global route takes its rules off.
export CTS_BUF_LIST            = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export RCE_CLUSTER_SIZE        = 12
export RCE_CLUSTER_DIAMETER_UM = 30
export RCE_BUFFER_DISTANCE_UM  = 60

# Latency balance at the setup corner
# A leaf is split where a clock pin sees more than 50 ps at the slow corner. A leaf's slew is mostly its
# wire's, and on e07 the typical corner read 0.88 to 0.95 of the slow one on such pins, so the 60 ps that
# sign-off allows at the typical corner needs this margin before routing.
export RCE_BALANCE_CORNERS = slow
export RCE_DELAY_BUFFER    = BUFx4_ASAP7_75t_L
export RCE_DELAY_STEP_PS   = 25
export RCE_TRIM_BUFFERS    = BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                             BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export RCE_CLOCK_SLEW_PS   = 50
export RCE_CLOCK_WIRE_UM   = 40

# After the tree: the SDC again, then setup and hold repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCE_SCRIPTS)/engine_post_cts.tcl
export RCE_FUNC_SDC           = $(RCE_ROOT)/constraints/rce_engine.sdc
export RCE_HOLD_MARGIN_PS     = 10
