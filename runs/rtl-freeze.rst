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
