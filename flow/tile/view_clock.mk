# Clock transition at the tile's clock pin, in ps, at which the tile's timing views are written
# A view's checks and clock-to-output arcs hold at one transition of the clock pin, and none of their tables
# runs over it. The engine's tree drives each copy's clock pin from a buffer of its own beside the pin
# (engine_cts.tcl), which delivered these means to the eight copies at SS, FF and TT on full5's routed
# engine. The engine's model step measures them again on the routed engine and stops if a copy's pin is
# more than TILE_VIEW_CLOCK_SLEW_TOLERANCE off (tile_clock_slew.tcl).
TILE_VIEW_CLOCK_SLEW_slow      := 16.4
TILE_VIEW_CLOCK_SLEW_fast      := 10.1
TILE_VIEW_CLOCK_SLEW_typical   := 12.1
TILE_VIEW_CLOCK_SLEW_TOLERANCE := 4
TILE_VIEW_CLOCK_SLEWS = $(foreach corner,slow fast typical,RCE_VIEW_CLOCK_SLEW_$(corner)=$(TILE_VIEW_CLOCK_SLEW_$(corner))) \
  RCE_VIEW_CLOCK_SLEW_TOLERANCE=$(TILE_VIEW_CLOCK_SLEW_TOLERANCE)
