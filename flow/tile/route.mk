# Routing, finish and views of rce_tile

# Hold is repaired once, after global routing, with a margin for the flat timing at the top, which read
# hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Views of the routed tile, each corner in a session of its own from the functional SDC, without the
# clock port's driving cell
export RCE_VIEW_STAGE = 6_final
export RCE_VIEW_CORNERS  = slow fast typical
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Setup repair after global routing stops at the worst tenth of the violating endpoints; the rest is left
# to the routed database's ECO.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1

# Detailed routing stops after its second pass. The first full run took 30 minutes a pass and still had
# 5,989 markers after three, most of them end-of-line keep-outs on M2; its congestion is the next fix.
export DETAILED_ROUTE_END_ITERATION = 1
