v02: the hand-off views and the engine's timing model on a routed engine
==========================================================================

``make views`` and ``make engine-model-check`` had run only on trial engines
with estimated wires. v02 runs both at commit 80950ff on copies of b02's
routed tile and engine (runs/b02-clean-build.rst; the 4368a9d flow), with
make told not to remake the final databases (``-o``), so that the views come
from b02's layout as it stands. Sessions at the views' two threads, beside
the clean build full5 and CI.

Views
-----

``make views`` ended ``Views: 9 files in build/views/rce_tile, 9 in
build/views/rce_engine``: GDS, LEF, netlist, SPEF, Liberty at SS, FF and TT
and the SDC of both modes for each level (the engine's Liberty is its timing
model). Its log gives:

* the engine's abstract: 938 signal and 2 supply pins, obstructions on every
  layer up to M9, M6 open at y = 2.700 to 28.492 um and 181.568 to
  207.360 um, the two reserved bands, from the west edge to the east edge;
* the SDC of each mode: the tile's with 1 clock and 1,702 delays against a
  reference pin, the engine's with 2 clocks and 1,868.

Timing model against flat timing
--------------------------------

``Engine model against flat timing: 3732 port figures at SS and FF, largest
difference -2.3 ps at fab_rst_n (setup, fast), tolerance 5 ps, 0 failures:
PASS``.

.. list-table::
   :header-rows: 1

   * - corner
     - largest difference (judged)
     - with the SDC's drivers (not judged)
   * - SS
     - +1.6 ps, ``core_rsp3_data[5]`` setup
     - +21.9 ps, ``scan_in[14]`` hold
   * - FF
     - -2.3 ps, ``fab_rst_n`` setup
     - -15.5 ps, ``scan_in[14]`` setup

The trial after the tree had +0.8 ps and -0.5 ps at the same settings. The
figures with the SDC's drivers are larger on the routed engine than on the
trial (12.5 ps): the long scan input nets show as one capacitance at the
pin in the model, as the integration notes say. The chip must buffer such
inputs near the engine's pins or allow for the difference.

What this is not: the views of the build that is signed off. The clean
build full5 writes them from its own layout.
