Lost requests, reset edges and the read credit
==============================================

Three defects of the RTL, each with a bench test that fails on the RTL before
the mend (a1a2311) and passes after it. The tests run in the sign-off bench's
twelve runs; the failing lines below are from the bench of 4b2adad run against
a1a2311's RTL.

Requests lost behind a slow response port
-----------------------------------------

``rtr_rsp_credit`` was returned only when a response left the response buffer,
which waits for its tile's store credit, and a store entry is released only
once its walk is done and no waiter of it is queued. A port whose core held
``core_rspN_ready`` low stopped every tile whose lists held one of its waiters,
then the buffer and the response credits. The router discards a response that
it cannot deliver within 1,000 cycles of its read, and nothing in the engine
noticed a read whose response never came: its entry stayed open for good,
and every later request to that address merged onto it.

.. code-block:: none

   a1a2311, limits run, core 1 not ready for 1,100 cycles from cycle 300
     engine did not drain: 143 accepted requests unanswered after 4000 cycles,
     0 reads unanswered by the router, 38 reads discarded at their lifetime
   a1a2311, collide run, core 0 ready in 6% of cycles, hot addresses
     first discard after 1,103 cycles; engine did not drain: 72 accepted
     requests unanswered, 27 reads discarded

The mend (a87158d, 078c389): the response ingress reports every response on
the router pins to its tile (``arv_valid``, ``arv_tag``), and each bank entry
keeps an answered bit and a two-bit age that steps at each end of the tile's
512-cycle period while the read is out and unanswered. At the third step the
read is offered again with the same tag, 1,025 to 1,536 cycles after the
earlier read was on the pins, when the router has certainly discarded that
response. With it both cases pass: 38 and 27 reads discarded, each sent
again, every accepted request answered once. A third case holds answered
responses in the response buffer beyond the resend time; a copy of the RTL
without the arrival report fails it (``read of ... sent again with tag a02
after the router answered it``), and so does one that resends at the first
period end (``sent again ... only 8 cycles after the earlier read``).

The arrival is judged on the tag alone. A response with the right tag and a
wrong echo, which the router's rules exclude, is dropped and still stops its
read's resend; a scratch bench showed one request left unanswered that way
after a discard. This is stated in the interface and stays open.

Outputs at the first edges of a core reset
------------------------------------------

The synchronizer's output falls with ``core_rst_n``, but the port, read and
credit registers were cleared from registered copies of it
(``west_rst_n_q``, ``east_rst_n_q``), so they kept their values for two
edges. The ten handshake outputs are now ANDed with the synchronizer's output
(a87158d).

.. code-block:: none

   a1a2311, every run that resets the core in traffic
     request ready 1101 at core_clk edge 1 of a core reset
     read sent at core_clk edge 1 ...
     response credit granted at core_clk edge 1 ...

The bench checks the outputs at every edge of a core reset, and eight runs end
with a minimum reset in full traffic at eight phases of the cycle.

A read three cycles after its credit
------------------------------------

The read arbiter registered the credit pulse and allowed a grant only once the
count held it, a cycle later. The registered pulse now allows the grant itself
(a87158d).

.. code-block:: none

   a1a2311
     credit audit: read on the pins 3 cycles after the credit pulse of cycle 3039, not 2
     6 read credits returned 4 cycles after each read carry 857 reads a kilocycle, not 1000
   a87158d and later: 2 cycles; 1,000 reads a kilocycle on 26 seeds

Layout changes that followed
----------------------------

The mends reached the tile's timing, and three tile runs were stopped at
placement or global routing before the clean build:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - change that followed
   * - full8
     - a87158d
     - global route overflow 11 on M4 at x 0 to 0.57 um, a clock buffer at the
       core's west edge under the routing keep-outs
     - cells kept 0.27 um clear of the core's west edge (4b5e6a9)
   * - full9
     - 4b5e6a9
     - detailed placement failed its in-row check on 282 row-end cells under
       the keep-out
     - the keep-out starts east of the row-end cells
   * - full10
     - 08e11ac
     - no overflow; setup -31.5 ps at the end of global routing on
       ``rd_grant`` into the read select's offer gate, the input buffer and
       the offer logic 34 um below the pin (t2: -6.2 ps)
     - the resend timer clears when the read is queued, not on
       ``read_clear``, which had spread ``rd_grant`` over 96 more registers
       (078c389)
   * - full11
     - 078c389
     - -23.6 ps after the tree, -28.4 ps at the end of global routing, still
       the offer gate
     - ``rd_grant`` selects the offer registers' next value instead of
       enabling their clock gate, whose clock pin runs about 150 ps ahead of
       them (479cf1c)

The read select's change keeps every register's value on every edge. Before,
the gate opened on ``rd_grant`` or on a pending read while no offer stood; now
it opens while an offer stands or a read is pending, and the registers load on
``rd_grant`` or while no offer stands. The two differ only when ``rd_grant``
is high with no offer standing, which the read arbiter never does, since it
grants only a valid offer and the offer stays valid until the grant arrives
(the read select's own assertion). That argument was not checked by a formal
tool; the bench's twelve runs pass on the new RTL.
