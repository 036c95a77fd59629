# Clock tree of rce_engine: own trunk and tile branches, stock register trees, then a latency balance

# Trunk and tile branches
export RCE_TREE_CLOCK    = core_clk
export RCE_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_L
export RCE_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL       = $(RCE_SCRIPTS)/engine_cts.tcl

# Register trees and fab_clk, by the stock builder on the nets that PRE_CTS_TCL names
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Latency balance at the setup corner
# A leaf is split where a clock pin sees more than 75 ps at the slow corner, which keeps it under the
# 60 ps that sign-off allows at the typical one.
export RCE_BALANCE_CORNERS = slow
export RCE_DELAY_BUFFER    = BUFx4_ASAP7_75t_L
export RCE_DELAY_STEP_PS   = 25
export RCE_TRIM_BUFFERS    = BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                             BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export RCE_CLOCK_SLEW_PS   = 75
export RCE_CLOCK_WIRE_UM   = 60

# After the tree: the SDC again, then setup and hold repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCE_SCRIPTS)/engine_post_cts.tcl
export RCE_FUNC_SDC           = $(RCE_ROOT)/constraints/rce_engine.sdc
export RCE_HOLD_MARGIN_PS     = 10
