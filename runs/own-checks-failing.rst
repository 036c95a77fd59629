The project's own checks, each seen failing once
================================================

Each own check was run once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - floorplan and scan targets (``checks/floorplan_targets.tcl``)
     - the tile's floorplan of run r03, sized before the scan flops were
       swapped in
     - ``FAIL start_utilization: 57.0% of the core, wanted 52%`` and
       ``targets: 2 passed, 1 failed``
   * - flow constraint check, a name that matches nothing
     - an SDC naming ``req_valdi*``
     - three read warnings (STA-0366, STA-0363, STA-0473), then
       ``[ERROR FLW-0930]``, make exit 2
   * - flow constraint check, unconstrained endpoints
     - an SDC without output delays
     - ``424 output ports missing set_output_delay``,
       ``424 unconstrained endpoints``, ``[ERROR FLW-0930]``
   * - flow macro check
     - ``g_tile[1]`` moved by 0.1 um
     - ``g_tile\[1\].u_tile is off the tile grid at (152.164, 2.7)``,
       ``[ERROR FLW-0920]``
   * - flow supply check
     - one VDD pin disconnected after clearing the connection rules
     - ``1 unconnected supply pins ... unconnected: _315_/VDD``,
       ``[ERROR FLW-0910]``
   * - protocol models (``make model``)
     - each fixed rule switched off in turn
     - the counterexamples listed in the protocol model document
