# Clock tree of rce_tile, and the stage that its abstract is written from
# The tile's timing view needs a built tree: before it, the unbuffered clock net puts several hundred
# picoseconds of wire delay into the model's clock insertion.
export PRE_CTS_TCL            = $(RCE_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCE_SCRIPTS)/post_cts.tcl
export RCE_FUNC_SDC           = $(RCE_ROOT)/constraints/rce_tile.sdc
export ABSTRACT_SOURCE        = 4_cts

# Timing views of the tile, one session a corner; the typical one serves power at the top
export RCE_VIEW_CORNERS  = slow fast typical
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
