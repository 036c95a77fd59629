Tile global route (r06)
=======================

The first global route of the tile, from its clock-tree database (r05), with
the flow's stock layer adjustments. It has no overflow on any layer, so the
placement density of 52% at the start leaves routing room; M5 and M6 are
lightly used, M6 with a third of its tracks closed by the reserved band.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              198193        120101           60.60%             0 /  0 /  0
   M3              291132        141612           48.64%             0 /  0 /  0
   M4              224633        105361           46.90%             0 /  0 /  0
   M5              214628         34118           15.90%             0 /  0 /  0
   M6               96824         27979           28.90%             0 /  0 /  0
   Total          1025410        429171           41.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 310705 um

Only the route itself is recorded: the repair that follows it in the flow, the
hold fix, detailed routing and everything after were not run in this session.
