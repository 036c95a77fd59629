Tile trials at placement (r01 to r04)
=====================================

Four runs of ``rce_tile`` through detailed placement, at the slow corner with
scan flops, clock gates, 5% derates and 27 ps of uncertainty, ideal clock.

r01: table depth
----------------

The first synthesis at ``ENTRIES_PER_BANK`` = 12 gave 35,076 cells (6,520 flops,
270 clock gates, 5,996 inverters) and 37,384 instances at detailed placement.
Eight such tiles and a top of about 24,000 cells place near 340,000 instances,
against the planned 214,000. The depth moves the size most, so it was set to
the smallest accepted value, 8.

.. code-block:: none

   stage synthesis   all 35076   flops 6520   clock_gates 270   area_um2 4807.7
   At detailed placement: 37384 instances, worst setup slack -164.9 ps

r02: the walk waited on the port grant
--------------------------------------

At 8 entries the tile synthesized to 28,055 cells and placed at 29,496. The
worst path ran from the ``wq_grant`` input through the walk's queue-room check
into ``u_drain/walk_position`` (-62.2 ps), because a push was allowed into a
full queue in the cycle in which it popped. A queue of three words takes one
push a cycle without that allowance (a word pushed in cycle t is popped in
cycle t+2), so the room check now ignores the current pop.

.. code-block:: none

   Startpoint: wq_grant[1] (input port clocked by core_clk)
   Endpoint: u_drain/walk_position[16]$_SDFFE_PP0P_
                             -62.2   slack (VIOLATED)

r03 and r04: scan enable and start utilization
----------------------------------------------

With the walk fixed (r03), the worst paths were ``scan_en`` to the scan flops'
SE pins (-27.1 ps), which the flow's SDC timed at 888 ps. The flow now leaves
the test pins' setup to the shift mode and keeps their hold. The floorplan
check also found 57% utilization at the start of placement instead of 52%,
because the outline was sized before the scan flops were swapped in; the
outline now counts each flop at its scan twin's size.

r04 placed 29,236 instances on a core of 111.5 x 74.5 um at 52.3%, with the
worst path an input (``req_tile`` into the lane select's order decode, -27.5 ps,
TNS -735.9 ps) and register paths at +51.5 ps. That is within the -44 ps
allowed at placement. The tile's input compare against ``tile_id`` could move
to the top's broadcast register if routing takes the margin away.

Not run in these trials: clock tree, routing, hold, DRC.
