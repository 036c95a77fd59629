v03: the tile's views with measured clock-to-output arcs, judged against flat timing
=====================================================================================

full5 (runs/full5-clean-build.rst) misses flat setup at SS by 5.3 ps into
tile 7, and o01 (runs/o01-tile-model-views.rst) moved the miss to a tile
output. v03 finds why the tile's two Liberty writers disagree on the outputs,
writes views that take their output arcs from the tile's own timing, and
judges them pin by pin against flat timing on full5's routed layout. No
layout was built in v03.

Why the output arcs were wrong
------------------------------

Sessions on full5's routed tile at SS (the functional SDC without drivers,
propagated clock, nominal unless said):

* OpenSTA's ``write_timing_model`` ignores the derates: its output with and
  without them was the same file.
* It gives each clocked output arc as the arrival at the output's driving
  cell plus that cell's delay at the table's load, and the wire inside the
  tile as the output pin's capacitance (5.91 fF at ``wtr_data[156]``). At
  1.44 fF it wrote 347.9 ps for ``wtr_data[156]``; the tile's own timing read
  360.1 ps at the port.
* OpenSTA does not time a port again after a new ``set_load`` once the
  port's net has parasitics. Loads of 1.44, 2.88 and 5.76 fF set one after
  the other all read 360.1 ps, and 5.76, 1.44, 2.88 and 11.52 fF all read
  372.9 ps; with the SPEF read again after each ``set_load`` they read 372.9,
  360.1, 364.4 and 389.4 ps. The writer sweeps the load the same way, so its
  tables depend on whatever load the session had timed first: the same
  writer gave ``dsp_credit`` 408.3 ps at 2.88 fF after the SDC's 10 fF and
  399.8 ps with 2.88 fF set before the SPEF, where the tile's timing reads
  396.5 ps.
* full5's views (``abstract.tcl``) were written with the port budgets on a
  reference register, which put a further 25.0 ps onto some arcs
  (``wtr_data[156]``: 372.8 ps against the same writer's 347.9 ps without
  the reference) and nothing onto others (``rd_tag[4]``). Why was not traced.

The change
----------

``timing_model.tcl`` now writes the tile's views as well as the models
(the LEF alone stays in ``abstract.tcl``), one session a corner:

* every table of a clocked output arc is measured: at each load of the
  table, the load is set on every output and the parasitics are read again,
  and the latest and earliest arrival from the clock edge at the pin and the
  transition at the output are taken, nominal like the rest of the view. The
  earliest arrivals make the early twin of each arc. The output pins'
  capacitance becomes 0, since the measured arcs hold the wire inside the
  tile (the engine adds a driver pin's capacitance to its net: 18.15 fF at
  ``wtr_data[156]``'s net, 5.91 of it the pin);
* the input checks keep the on-chip variation correction of o01;
* the input checks are tabulated at 10, 20, 40, 80, 160 and 320 ps (before:
  10, 80, 160 and 320). The check bends with the transition, and a straight
  line from 10 to 80 ps read ``dsp_data[51]``'s setup 1.8 ps short at 40 ps;
* the views are written at the clock transition that the engine's tree
  delivers to the tile's clock pin: 16.4, 10.1 and 12.1 ps at SS, FF and TT,
  the means on full5's routed engine (``flow/tile/view_clock.mk``). The
  engine's model step measures the copies' clock pins again and stops if one
  is more than 4 ps off (FLW-1284; seen failing once with a view transition
  of 30 ps against the 16.3 to 16.5 ps measured).

Results
-------

On full5's routed engine and tile, the slack through each tile copy's pin
was taken in the engine alone with the tile's views (sta, the functional
mode as sign-off reads it, SS for setup and FF for hold), for every pin
below 60 ps of setup slack (452 pins) or hold slack (19 pins) with full5's
views, and flat with the tiles' netlists and SPEF through the same pins,
with the same port reference registers. Clock pins are left out. The figures
are the engine alone less flat, so a positive figure is optimistic.

.. list-table::
   :header-rows: 1

   * - pins
     - full5's views, range (median)
     - v03's views, range (median)
   * - SS setup into the tiles (81)
     - +14.3 to +18.3 ps (+15.5)
     - +1.1 to +1.8 ps (+1.7)
   * - SS setup out of the tiles (367)
     - -23.6 to +0.9 ps (-19.3)
     - -5.9 to +2.9 ps (-1.7)
   * - FF hold into the tiles (3)
     - +8.9 ps
     - -0.8 ps
   * - FF hold out of the tiles (11)
     - +14.0 to +19.2 ps (+18.2)
     - +1.1 to +1.6 ps (+1.2)

The worst flat endpoint, tile 7's ``dsp_data[51]``, reads -5.3 ps flat,
+9.6 ps with full5's views and -3.5 ps with v03's. The rest of the error, up
to 3 ps optimistic, was not traced; it lies within the 5 ps that the
engine's threshold-voltage ECO works to.

The same script wrote the engine's model at SS from full5's engine (461
clocked output arcs measured at 7 loads) and the tile's view from the placed
tile (``3_place``, as CI takes it), without error.

Adopted (6fd6caf). The engine rebuilt on these views in full6 and full7
(runs/full6-clean-build.rst) passes flat timing: setup +4.7 ps at SS, paths
into the tiles +14.8 ps and out of them +7.8 ps, hold +3.7 ps at FF.
