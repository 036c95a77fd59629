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
