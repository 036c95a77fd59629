Tile setup at global routing (r10)
==================================

r09's routed tile missed setup at SS by 15.1 ps on 11 endpoints, every one of
them an input path: the close select from ``dsp_tag[2]``, the read select's
offer gate enable from ``rd_grant``, the lane select's bank 3 gate enable and
``take_count`` from ``req_bank_valid``, and two bank address registers. r10
takes r09's placement through the clock tree and global routing with the
changes below. It stops at global routing, at -3.4 ps, and was not routed.

Cause
-----

Every port budget counts from the clock of one register (``-reference_pin``).
The functional SDC picks the register nearest the tree's mean arrival when
``post_cts.tcl`` reads it, and ``4_cts.sdc`` keeps that register for the rest
of the flow: on r09 it is ``u_lane_select/g_bank[3].addr_q[44]``.
Sign-off picks again on the routed tile, one corner at a time
(``u_drain/walk_slot[2]`` at SS).

r09's repair after global routing swapped four clock buffers to SLVT:
``clkbuf_0_core_clk``, ``clkbuf_2_3_0_core_clk``, ``clkbuf_3_6__f_core_clk``
and ``clkbuf_leaf_32_core_clk``. They are the path from the root to the leaf
that clocks the reference register (through ``delaybuf_4``, ``delaybuf_3`` and
the bank 3 gate), the offer gate and the bank 3 gate. The repair times every
input path from that clock, so each swap made all inputs look faster at once.
The leaf's output came 16.7 ps earlier (126.4 against 109.7 ps, SS,
global-route estimate), and the reference register moved from 4.0 ps to
15.6 ps before the mean arrival (10.8 ps before it on the routed tile).

So at global routing the flow saw the inputs about 12 ps better and the
outputs worse than sign-off would. It reported -9.3 ps on ``rd_valid`` and the
waiter buses, with the close select at +2.5 ps. Timed on the same database
with the reference picked as sign-off picks it, the worst was -19.8 ps, all on
inputs, and the outputs passed. The routed sign-off agreed with the second
view (-15.1 ps, outputs +4.5 ps), so most of the 13 ps that r09's record put
down to routed wires was this move of the reference.

The hold repair then judged its buffers against that optimistic setup.
``dsp_tag[2]`` got one buffer before its input buffer and one after, ahead of
the whole close select decode. The second hold round, at a setup margin of
zero, put ``hold8808`` on ``req_bank_valid[3]`` ahead of the bank 3 gate's
enable while it fixed ``take_count[4]``, which ends 24.0 ps over its hold
check routed. The offer gate and the bank 3 gate also lost the 17 ps of their
own clocks in sign-off's view. From sign-off's report of r09:

.. code-block:: none

   0.6000    0.8441 v input external delay
   0.0061    0.8503 v dsp_tag[2] (in)
   0.0324    0.8827 v hold5150/Y (BUFx2_ASAP7_75t_L)
   0.0270    0.9097 v input109/Y (BUFx2_ASAP7_75t_L)
   0.0242    0.9339 v u_drain/hold5151/Y (BUFx2_ASAP7_75t_L)
   0.0334    0.9673 ^ u_drain/_5120_/Y (NOR2x1_ASAP7_75t_L)
   0.0461    1.0134 ^ u_drain/_5122_/Y (AND3x1_ASAP7_75t_SL)
   0.0478    1.0612 ^ u_drain/_5123_/Y (AND2x2_ASAP7_75t_L)
  -0.0151   slack (VIOLATED)

The close select's decode itself is three gates and gives no reason for an
RTL change, so ``rce_drain.sv`` is unchanged.

Fix
---

- ``post_cts.tcl`` marks the tree don't-touch after the clock-gate skew: the
  238 gates and 1,330 buffers, the skew buffers among them. r10's repair
  after global routing resized 651 cells (425 of them to another threshold
  voltage) against r09's 655 (429), and none of them is in the tree.
- The second hold round in ``tile_hold.tcl`` keeps the stage's setup margin
  of 15 ps.
- ``tile_hold.tcl`` then repairs setup once more without removing buffers, and
  hold after that (r10b). On r10a the flow's own hold repair had put
  ``hold6186`` (48 ps, seven loads) on ``req_bank_valid[1]`` after its input
  buffer and ``hold5360`` (23 ps) before ``take_count[4]``, whose setup path
  then ended at -4.4 ps. The hold repair evidently checks the setup margin
  before each buffer goes in rather than after, and nothing repaired setup
  after it.

The tree, the gate skew and the reference register of r10 are r09's (the
post-CTS figures and ``4_cts.sdc`` are identical).

Results
-------

The sign-off view in this table is our own timing session on the
global-route estimate, one corner at a time, with sign-off's libraries and
SDC and the reference picked on that database. On r09's routed tile with
sign-off's parasitics the same session gives sign-off's -15.13 ps, 11
endpoints and -87.8 ps.

.. list-table::
   :header-rows: 1

   * - after global routing
     - r09
     - r10a
     - r10b
   * - setup WNS / TNS, flow
     - -9.3 ps / -90.9 ps
     - -4.4 ps / -8.7 ps
     - -3.4 ps / -5.9 ps
   * - setup WNS / TNS / endpoints, sign-off view (SS)
     - -19.8 ps / -150.3 ps / 22
     - -8.1 ps / -40.3 ps / 11
     - -7.1 ps / -37.3 ps / 13
   * - hold WNS, flow and sign-off view (FF)
     - +7.1 ps
     - +7.1 ps
     - +7.1 ps
   * - clock buffers changed after the tree
     - 4
     - 0
     - 0
   * - hold buffers
     - 4,028
     - 3,883
     - 3,884
   * - cells, cell area
     - 35,578, 5,151.5 um2
     - 35,433, 5,140.8 um2
     - 35,439, 5,142.5 um2
   * - global-route overflow
     - 0
     - 0
     - 0

r09's routed sign-off, for comparison: -15.1 ps, 11 endpoints, -88 ps, hold
+5.9 ps at FF. The global route took 20 min 51 s at four threads. The
remaining endpoints of r10b in the flow's view:

.. code-block:: none

   -3.39 u_read_select/u_offer_gate.u_icg/ENA <- rd_grant
   -0.96 u_lane_select/g_bank[0].addr_q[39]$_DFF_P_/D <- req_bank[4]
   -0.81 u_drain/g_store_data[1].u_gate.u_icg/ENA <- dsp_valid
   -0.75 u_lane_select/g_bank[0].addr_q[17]$_DFF_P_/D <- req_bank[4]

What is left
------------

The close select, ``take_count`` and the bank 3 gate now pass. The offer gate
does not, in either view (-3.4 ps, -7.1 ps), and the repair stops on it in
every run. Its enable is the input buffer, an OR2 and an AO21, already SLVT,
and the gate's clock sits about 130 ps ahead of the mean. The gate skew cannot
move it, because the registers behind it launch with 5.5 ps of slack at the
tree. On r09's layout both sides are long: the gate lies 30 um from its AO21,
the input buffer of ``rd_grant`` 36 um below its pin, and the ``rd_valid``
register 46 um below its pin. The response store's gates, whose enables come
from ``dsp_valid``, were not moved by the gate skew either. At the end of the
tree stage their enables had 0.9 to 3.5 ps, and the port window left them 22
to 25.7 ps, about one 23 ps skew buffer. Placing the read select's offer logic near its pins, a change to the
offer gate's enable in the read select, or a finer skew step for port gates
is the next fix, each to be judged at global routing.

Route and sign-off (r10b)
-------------------------

r10b was routed with the committed flow of 764165c. The detailed router
reached 0 markers in 2 h 24 min at five threads, on a machine shared with an
engine route. Its first sign-off run failed the grid check: 2,660 supply pins
were on no net. They belonged to the 1,330 tree buffers that ``post_cts.tcl``
marks dont-touch, and the final report's ``global_connect`` skips dont-touch
instances. Commit c2f8086 releases every dont-touch instance ahead of the
final report (``release_tree.tcl``, at both levels). With that the final
stage, GDS and views were made again from the same routed database, and
sign-off on c2f8086 (``--record``) gave:

.. code-block:: none

   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.008447 ns (at least 0), req_bank[4] to
           u_lane_select/g_bank[0].addr_q[39]$_DFF_P_/D; 10 of 11285 endpoints miss,
           by 0.04196 ns in all
   SIGNOFF OPEN rce_tile (not signed off): 26 passed; open: slack

.. list-table::
   :header-rows: 1

   * - routed tile, sign-off at SS
     - r09
     - r10b
   * - setup WNS
     - -15.1 ps
     - -8.4 ps
   * - endpoints missing, TNS
     - 11, -88 ps
     - 10, -42 ps
   * - worst path
     - ``dsp_tag[2]`` into the drain's close select
     - ``req_bank[4]`` into bank 0's address registers
   * - hold WNS (FF)
     - +5.9 ps
     - +6.1 ps
   * - cell area
     - 5,151.5 um2
     - 5,142.5 um2

The tile's LEF is the same as r09's, so the engine's floorplan stands.

Not checked
-----------

r10a was not routed. The sign-off view at global routing read r09 about
5 ps worse than its routed sign-off, and r10b came out 1.3 ps worse than its
estimate (-7.1 ps), so the estimate held. The hold repair's margin check is inferred from where its buffers
landed. 
