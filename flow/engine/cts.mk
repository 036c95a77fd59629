# Clock tree of rce_engine: own trunk and tile branches, stock register trees below them
export RCE_TREE_CLOCK         = core_clk
export RCE_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_L
export RCE_BRANCH_BUFFER      = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(RCE_SCRIPTS)/engine_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCE_SCRIPTS)/engine_post_cts.tcl
export RCE_FUNC_SDC           = $(RCE_ROOT)/constraints/rce_engine.sdc
export RCE_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
export RCE_DELAY_STEP_PS      = 25
export RCE_HOLD_MARGIN_PS     = 10
export RCE_BALANCE_CORNERS    = slow
export RCE_TRIM_BUFFERS       = BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export RCE_CLOCK_WIRE_UM      = 60
