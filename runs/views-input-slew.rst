Tile views with input-transition tables
=======================================

On e21 with r13 the engine passed sign-off at +3.3 ps at SS, while the
project's flat timing read -10.9 ps at 24 endpoints in the drains of tiles 0
and 4. Timing the top alone against the same views gave +3.2 ps, so the
difference lay in the views, not in the top's extraction.

Cause
-----

The worst flat path starts at the response ingress (``select_q[4]``), goes
through two BUFx24 repeaters with 84.6 ps and 48.3 ps of wire between them,
and enters tile 4 at ``dsp_tag`` with 151.7 ps of slew. The tile's input
buffer (``input108``, BUFx2) takes 50.4 ps at that slew. The view had one
scalar setup figure for each input, written with a BUFx4 driving the pin,
which amounts to an edge of about 20 ps and about 22 ps in that buffer.
The top therefore saw a sharp-edge requirement on every tile input, whatever
its own wires delivered.

The slew at the 3,408 tile input pins of e21's top (SS):

.. list-table::
   :header-rows: 1

   * - slew above
     - 60 ps
     - 80 ps
     - 100 ps
     - 120 ps
     - 150 ps
     - 200 ps
     - 250 ps
   * - pins
     - 2,191
     - 1,459
     - 807
     - 337
     - 120
     - 25
     - 4

Fix
---

``abstract.tcl`` now writes each corner's view four times, with the data
inputs' transition set to 10 ps and to a quarter, half and all of the
library's least ``max_transition`` (80, 160 and 320 ps), and without any
driving cell on the inputs. Each input's ``rise_constraint`` and
``fall_constraint`` becomes a table over ``constrained_pin_transition``
(template ``rce_input_slew``), which the top interpolates at the slew that
it delivers. The four texts must agree apart from those values (FLW-1240),
and at least one table must change with the transition (FLW-1243, which a
driving cell left on the inputs would trip).

On r13 (routed, slow corner), 1,678 input checks become tables in each
corner and the LEF is unchanged. OpenSTA and Yosys read all three views
without a warning. For example ``dsp_tag[11]`` at SS:

.. list-table::
   :header-rows: 1

   * - input transition
     - 10 ps
     - 80 ps
     - 160 ps
     - 320 ps
   * - setup, rise (ps)
     - -90.2
     - -76.5
     - -68.4
     - -58.8
   * - hold, rise (ps)
     - 122.8
     - 109.0
     - 101.0
     - 91.4

The old scalar setup figure was -87.4 ps, close to the 10 ps column. At
150 ps, where the flat path enters, the table gives -69.4 ps, 18 ps more
requirement than the scalar, which is the size of the flat miss.

Checks of the change
--------------------

- On the CI tile at placement (commit 0e17357), the slow view has 1,678
  tables and none flat. With the constraints of commit 64c9927, whose inputs
  keep their BUFx4 driver in the view session, the view stops on FLW-1243
  (numbered FLW-0980 in commit 45e20ec).
- FLW-1240 has not been seen to fail: no input was found that makes the four
  writes differ beyond their checks.
- A trial engine with the new views (e23, b01's tile, the new die) ended its
  global route at -18.1 ps at SS in the repair's view (e20 with scalar views:
  -11.9 ps), the worst at a core port's skid register rather than at a tile
  input. Its detailed route was stopped when t3 replaced b01's tile. e24,
  the current flow on t3's tile from synthesis, ended its global route at
  -18.1 ps too (-9.2 ps after the tree), the worst at the core ports' word
  gate enables. The new views' effect on the routed engine, its sign-off and
  its flat timing has not been measured.
