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

Scan shift simulation
---------------------

The tile's netlist was written from its clock-tree database and copied with
the scan inputs of two flops swapped: the 701st flop of chain 0
(``g_bank[2].u_bank/g_entry[6].tail_q[1]``) and the 701st of chain 1
(``g_bank[1].u_bank/g_entry[0].addr_q[39]``). Both chains keep 1,380 flops
but cross over in the middle, so only a check that tells the chains apart can
see it. The trace finds each chain ending on the other's port, and the shift
finds no delay at which either output repeats its own chain's pattern. Make
exits 2.

.. code-block:: none

   make scan-shift GATE_TILE_NETLIST=build/h_gate/bad/tile_swapped.v GATE_ENGINE_NETLIST= \
       GATE_OUT=build/h_gate/bad

   chain 0: BROKEN, reaches scan_out[1] after 1380 flops
   chain 1: BROKEN, reaches scan_out[0] after 1380 flops
   chain  2:  1380 scan flops,  1380 inversions
   chain  3:  1380 scan flops,  1380 inversions
   4 chains, 5520 of 5520 scan flops on them
   scan trace: 2 faults
   chain  netlist  shifted  inverted  result
       0     1380     none         -  FAIL
       1     1380     none         -  FAIL
       2     1380     1380        no  pass
       3     1380     1380        no  pass
   SCAN FAIL 2 of 4 chains
   SCAN FAIL
   make: *** [checks/gate.mk:15: scan-shift] Error 1

Four-state check after reset
----------------------------

A copy of ``rce_rsp_ingress.sv`` was made without the reset of ``owed_q``,
the count of response credits that the engine still owes the router. The
copy was translated and simulated in place of the original. Every other
output stays known, but from the end of the credit delay on
``rtr_rsp_credit`` is unknown in every cycle, the router model never sees a
credit, and none of the six reads is answered before the run limit. Make
exits 2.

.. code-block:: none

   sed '/owed_q <= OWED_RESET;/d' rtl/top/rce_rsp_ingress.sv > build/h_xcheck/bad/rce_rsp_ingress.sv
   make BUILD=build/h_xcheck XCHECK_DIR=build/h_xcheck/bad \
       XCHECK_RTL="<the RTL files, with build/h_xcheck/bad/rce_rsp_ingress.sv for rtl/top/rce_rsp_ingress.sv>" xcheck

   ERROR 45.288 ns: rtr_rsp_credit is x
   ERROR 46.176 ns: rtr_rsp_credit is x
   ...
   control outputs unknown up to core cycle 4 of the 16-cycle reset
   checked 3049 core and 1083 fabric cycles after reset: 10 requests, 6 reads, 0 responses
   XCHECK FAIL after 3014 errors
   make: *** [checks/xcheck.mk:21: xcheck] Error 1

On the RTL as it is, ``make xcheck`` gives ``checked 1129 core and 401
fabric cycles after reset: 10 requests, 6 reads, 6 responses`` and
``XCHECK PASS``.

Static IR drop report
---------------------

The report was run on the tile's clock-tree database and the placed engine
with a copy of the engine's bump list that keeps every other bump of each
net, 11 VDD and 11 VSS of the 22 each. The drop from the bumps to the tiles'
pins rises at every placement and every placement fails, so make exits 2.

.. code-block:: none

   make ir-report IR_TILE_ODB=build/flow/tile/results/asap7/rce_tile/base/4_cts.odb \
       IR_ENGINE_ODB=build/flow/engine/results/asap7/rce_engine/base/3_place.odb \
       IR_BUMPS=build/h_ir/bad/bumps_half.toml

   run            placement          rail power mW  tile %   top %   sum %  verdict
   workload       top cells          VDD     53.54           14.79   14.79  FAIL
   workload       top cells          VSS     53.54           16.59   16.59  FAIL
   workload_high  g_tile_4_u_tile    VDD     11.46    1.12    9.01   10.13  FAIL
   workload_high  g_tile_4_u_tile    VSS     11.46    1.04    9.99   11.04  FAIL
   workload_high  g_tile_7_u_tile    VDD     11.54    1.12    5.24    6.36  FAIL
   workload_high  g_tile_7_u_tile    VSS     11.54    1.04    4.89    5.93  FAIL
   IR FAIL: 0 of 36 within budget
   make: *** [checks/ir.mk:94: ir-report] Error 1

Note that these databases fail with the full bump list too, so the check is
seen failing here by how far each figure moves.

.. list-table::
   :header-rows: 1

   * - item (% of 0.70 V at 1.25 times the power)
     - 44 bumps
     - 22 bumps
   * - ``workload_high``, tile 4, VSS, top at the pins
     - 4.79
     - 9.99
   * - ``workload_high``, tile 7, VDD, top at the pins
     - 2.34
     - 5.24
   * - ``workload``, top cells, VSS
     - 13.38
     - 16.59
   * - items within budget
     - 11 of 36
     - 0 of 36

A bump list written for another floorplan fails earlier, in the grid step:
``[ERROR FLW-1224] No M9 strap of VDD under the bump at (16.616, 28.41).``

Flat timing
-----------

The tile's SPEF was named as a file that does not exist. The inputs were the
placed databases of both levels (the tile after its clock tree, the engine
after placement), copied to ``build/h_reports/inputs`` first, with
placement parasitics. Every session that needs the tile's SPEF stops before
timing and names the file, the top alone is still timed against the tile's
views, and the summary fails on each missing file. Make exits 2.

.. code-block:: none

   make flat-timing PARASITICS=placement REPORT_TILE_ODB=build/h_reports/inputs/4_cts.odb \
       REPORT_ENGINE_ODB=build/h_reports/inputs/3_place.odb \
       REPORT_TILE_VIEW_slow=build/h_reports/inputs/rce_tile_slow.lib \
       REPORT_TILE_VIEW_fast=build/h_reports/inputs/rce_tile_fast.lib \
       REPORT_DIR=build/h_reports/bad/spef REPORT_TILE_SPEF=build/h_reports/bad/spef/placed/rce_tile_missing.spef

   FAIL tile func slow: missing build/h_reports/bad/spef/placed/rce_tile_missing.spef
   top func slow: setup -6812.2 ps (-22538439.3), hold -5283.5 ps (-19880237.3), 19 s
   FAIL flat func slow: missing build/h_reports/bad/spef/placed/rce_tile_missing.spef
   ...
   sessions: 1 min 16 s in all
     flat func slow: missing build/h_reports/bad/spef/placed/rce_tile_missing.spef
     tile func slow: missing build/h_reports/bad/spef/placed/rce_tile_missing.spef
     ...
   FAIL flat-timing: 8 findings
   make: *** [checks/reports.mk:79: flat-timing] Error 1

On the same inputs with the tile's SPEF in place, the run took 2 h 7 min
(four flat sessions of 25 to 37 minutes, eight sessions of about 20 s for
the levels alone, at most 14 GB) and also ends in FAIL. Setup and hold are
missed in every mode and corner, for example by 6,960.4 ps and 4,912.2 ps in
``func`` at the slow corner, because the top has no clock tree yet and
``core_clk`` reaches the eight tile pins with about 21 ns of slew.

SLVT share
----------

A copy of the tile's clock-tree database was made with every LVT inverter
and buffer swapped to its SLVT twin (8,693 cells, by ``swapMaster``). The
tile then has 45.3% SLVT cells and the engine 42.2%, against 32%. Make
exits 2.

.. code-block:: none

   make slvt-share PARASITICS=placement REPORT_TILE_ODB=build/h_reports/bad/tile_slvt.odb \
       REPORT_ENGINE_ODB=build/h_reports/inputs/3_place.odb REPORT_DIR=build/h_reports/bad

   Standard cells by flavour (taps, fill, decap and tile copies not counted)
   level     copies     cells       LVT      SLVT     other    SLVT% verdict
   tile           8     31515     17231     14284         0    45.3% over
   top            1     29886     25138      4748         0    15.9% ok
   engine       8+1    282006              119020              42.2% over
   FAIL slvt-share: 2 of 3 shares over 32%
   make: *** [checks/reports.mk:99: slvt-share] Error 1

On the database as it is, the shares are 17.7% (tile), 15.9% (top) and
17.5% (engine), and the report ends ``PASS slvt-share``.

Utilization
-----------

The engine's database was named as a file that does not exist. Make exits 2.

.. code-block:: none

   make utilization PARASITICS=placement REPORT_TILE_ODB=build/h_reports/inputs/4_cts.odb \
       REPORT_ENGINE_ODB=build/h_reports/bad/rce_engine_missing.odb REPORT_DIR=build/h_reports/bad

   missing: build/h_reports/bad/rce_engine_missing.odb (RCE_ENGINE_ODB)
   FAIL utilization: a database is missing
   make: *** [checks/reports.mk:105: utilization] Error 1

Clock report
------------

In a copy of the tile's clock-tree database, four BUFx2 were put in front of
the clock pin of one input register, ``u_drain/close_echo[9]``, with
``insert_buffer -load_pins`` and then ``detailed_placement``. Before the
change that register was the farthest port register from the mean, 28.1 ps
early at the slow corner, and the tile passed. After it the register is
46.1 ps late at the slow corner, over the limit of 30 ps in both modes, and
28.3 ps late at the fast corner. Make exits 2.

.. code-block:: none

   make clock-report PARASITICS=placement REPORT_LEVELS=tile \
       REPORT_TILE_ODB=build/h_reports/bad/tile_skewed.odb REPORT_DIR=build/h_reports/bad/skewed

   Registers on port paths against the mean arrival (ps); the limit is the smaller of 5% of the period and 30 ps
   level  mode  corner clock    registers   worst   limit  over  register
   tile   func  slow core_clk   1131    46.1    30.0     1  u_drain/close_echo[9]$_DFF_P_ (input)
   tile   func  fast core_clk   1131    28.3    30.0     0  u_drain/close_echo[9]$_DFF_P_ (input)
   tile   shift slow core_clk   1131    46.1    30.0     1  u_drain/close_echo[9]$_DFF_P_ (input)
   tile   shift fast core_clk   1131    28.3    30.0     0  u_drain/close_echo[9]$_DFF_P_ (input)
   ...
     tile func slow: 1 core_clk port registers beyond 30.0 ps of the mean
     tile shift slow: 1 core_clk port registers beyond 30.0 ps of the mean
   FAIL clock-report: 2 findings
   make: *** [checks/reports.mk:114: clock-report] Error 1

The copy was taken from the tile's clock tree as it stood before the tree was
rebuilt. The rebuilt tree fails the same check on its own: 276 of 1,137
port registers lie more than 30 ps from the mean at the slow corner, the
worst (``u_drain/g_store_data[2].data_q[49]``) 90.0 ps late. The engine
fails it as well while its top has no clock tree.
