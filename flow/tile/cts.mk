# Clock tree of rce_tile
export PRE_CTS_TCL            = $(RCE_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCE_SCRIPTS)/post_cts.tcl
export RCE_FUNC_SDC           = $(RCE_ROOT)/constraints/rce_tile.sdc
