RTL freeze
==========

The RTL is frozen at commit 8bae836. From that commit on, a change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit message.

The last changes before the freeze came from the first pass through the flow:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 34b3397
     - per-tile request valids and dispatch valids decoded at the top
     - tile clock-gate enables after the tree, -82 ps (r05)
   * - 1c88d29
     - one round-robin module for the read arbiter and the response crossbar
     - the same pick was written twice
   * - e86512f
     - per-tile bank requests from the top; one read-select gate
     - bank address gate enables after the tree, -118 ps (r07)
   * - 41490a8, 7f9fa7c, dedafa1, 8bae836
     - the assertions of the top and the tile armed after three cycles of reset
       (rce_check_arm)
     - sign-off's gate simulation of both levels' synthesized netlists failed
       before reset had acted, from random starts

Known RTL work that the next runs may call for, each to be justified by its
report: the per-tile bank-request path in the request crossbar (-147 ps in
the engine after its tree, run e05), and the core ports' valid and ready into
clock-gate enables (-53 ps, e05).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The hash moved ahead of the head mux of the request skid buffer. Each
       core port hashes both skid words and selects the head's tile and bank
       with its read slot, and the request crossbar takes them as inputs. No
       register was added or changed. Yosys proved the engine combinationally
       equivalent to the frozen RTL, with every register cut into inputs and
       outputs matched by name, and found 44 and 48 points unproven on copies
       with one seed bit flipped and with the head's bank select inverted.
     - The worst path of e07 after its clock tree was -269.7 ps at the slow
       corner with the 888 ps clock, from port 0's skid read slot to port 3's
       skid count. The read slot drove eight buffers (208 ps) into the head
       mux, and the head address then went through the hash's XOR trees in
       the request crossbar (351 ps) and the conflict arbitration.
   * - The response crossbar's port buses are ORed a column at a time from
       the east end, with each column's stage kept as a wire, so that
       synthesis cannot balance the eight tiles' buses into one tree. The
       same OR, so the same function: Yosys proved the response crossbar
       equivalent to the frozen one in the same way, and found 336 points
       unproven on a copy that dropped one column's east input.
     - In the global route of e07, 882 of the 1,483 overflows lay in the
       middle of the spine (x 240 to 280 um), nearly all on the response
       crossbar's nets. Synthesis had turned the chain of the design into
       a tree, and the placer put all 2,720 bus wires through the middle of
       the spine.

With both changes the bench's twelve runs pass (``make sim``). The proofs
ran with one-off Yosys scripts against the frozen commit, which are not kept
in the repository.

Two more changes followed the tree and global route of e09:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Each core port hashes a request once, from the pins on its way into
       the skid buffer, and stores its tile and bank with the word. The
       engine has four hashes instead of eight, and 40 more flops. A seed
       commit now leaves a request that is already taken on the old seeds
       however long it waits, which the interface allows for a seed commit
       under traffic.
     - The worst path of e09 after the tree ran from a skid word through its
       hash into the request crossbar's bank request bits (-164 ps), and the
       seeds' fan-out to eight hashes crowded the west region at global
       route (6,683 overflows).
   * - The two registered copies of the core reset, one for each strip, carry
       a keep attribute.
     - Synthesis merged them, and the e09 netlist kept only
       ``east_rst_n_q``, so the west strip's AHB configuration handshake took
       its reset from the east end of the spine (-121 ps).

The first change is not combinationally equivalent to the frozen RTL, so we
proved it sequentially with SymbiYosys (smtbmc with z3, k-induction of depth
4). The frozen and the new core port ran side by side from one start state
with every register zero, a reset in the first cycle and the seeds constant.
Every output was equal in every cycle. The induction used as invariants that
every register that both copies have is equal and that each skid word's
stored tile and bank equal its hash. The kit's clock gates were modelled as
clock enables and the ports' own assertions were left out. The same run
failed on two broken copies: with the stored bank's bits swapped (at the first
request), and with the target registers written on every take instead of
only in the slot being filled (two requests in a row, the head then showing
the second one's tile). From a random power-up the two copies can differ in
``head_tile`` and ``head_bank`` while ``head_valid`` is low, which the request
crossbar ignores. That case was not proved.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - frozen RTL
     - with the two changes
   * - ``response_latency_cycles`` (``+test=latency``)
     - 7
     - 7
   * - requests, reads, responses per 1,000 cycles (``+test=workload``)
     - 4,000, 1,000, 1,000
     - 4,000, 1,000, 1,000
   * - reset copies in the synthesized engine netlist
     - 1 (``east_rst_n_q``)
     - 2
   * - hashes in the engine
     - 8
     - 4

The flow's own synthesis of the engine keeps both ``west_rst_n_q`` and
``east_rst_n_q``. The west copy drives the core ports, the request and
response crossbars, the counters and the AHB block's core side, and the east
copy drives the read arbiter and the response ingress. No
other two registers that the RTL keeps apart are merged. The only registers
that Yosys merges in the top are constant bits of the counters' group counts
and increments. With both changes the bench's twelve runs pass (``make sim``).
The proof files stayed in the build folder and are not in the repository.

A register stage on the dispatch crossing was also written and simulated. It
made the response latency 8 cycles, the limit, and lengthened each tile's
store credit loop from 8 to 10 cycles, which would leave the engine at about
0.8 responses a cycle when misses go to only two tiles. It was dropped in
favour of placing the response ingress in the middle of the spine, which
halves the crossing without a change to the RTL.
