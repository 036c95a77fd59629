m01: the engine's timing model at the ports that the reset gate touched
=======================================================================

m01 writes the engine's timing model again at SS and FF from full13's routed
engine and tile models (``build/views/rce_engine/tile`` of full13), once with
``flow/scripts/timing_model.tcl`` and ``view_timing.tcl`` of ddbc545, and
times it with the model sessions of ``make engine-model-check`` against
full13's own flat sessions (the flat results were not run again: the check,
the SDC and the netlists are the same). Four threads, in a clone with its
build folder linked to full13's.

The cause
---------

full13's model check failed 25 of 3,732 figures. A flat session of the check
(``checks/engine_model.tcl``, flat scope, SS, every data input at 120 ps) with
the transition at one input changed reads the model's figures exactly:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - flat, input at 120 ps
     - flat, input at the model's held transition
     - full13's model
   * - ``core_req0_ready`` hold
     - 169.6 ps
     - 149.5 ps (``test_mode`` at 10 ps)
     - 149.5 ps
   * - ``core_rst_n`` setup
     - 447.1 ps
     - 431.5 ps (``core_rst_n`` at 320 ps)
     - 431.5 ps

The views held the raw resets at the slew limit and ``test_mode`` at 10 ps in
every write, so that the writes differed in their checks alone: the resets'
and ``test_mode``'s checks were single points. The earliest path to each of
the ten handshake outputs starts at ``test_mode`` (its hold is timed; input
delay 0), through its input buffer and the reset gate's OA21 into the output
buffer; the writer folds it into the output's clocked arc at the transition
that the input had, and the script's measurement of the clocked arcs took it
the same way. No other data input has a timed path to an output (a search
from every data input to every output at SS, min and max).

The change (ddbc545)
--------------------

* Every data input is swept in every write. The writes are compared without
  their checks' values and without the values of the clocked output arcs,
  which the script measures again.
* The clocked arcs are measured from paths that start at a register; the late
  ones at the slew limit at every input, the early ones at 10 ps.
* Each timed path from a data input to an output becomes a combinational arc
  from that input, with tables over the input's transition and the output's
  load, counted from the input pin: ten early arcs from ``test_mode``.

Result
------

.. list-table::
   :header-rows: 1

   * - model
     - failures (tolerance 5 ps)
     - largest difference
   * - full13's models
     - 25 of 3,732
     - -22.1 ps (``test_mode`` hold, SS)
   * - m01's models (SS and FF)
     - 0 of 3,732
     - +0.9 ps (``rtr_rsp_data[48]`` setup, SS)

The model sessions took 4 to 6 minutes a corner, as before. The typical
corner was not written in m01; the build of record writes all three.
