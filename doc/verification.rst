Verification
============

The engine is verified at its top level by one self-checking testbench,
``rce_engine_tb`` (``tb/rce_engine_tb.sv``), written from the interface
specification and the latency and throughput figures of the
microarchitecture, not from the RTL. It drives ``rce_engine`` through its pins
only, from models of the four cores, the router endpoint and an AHB-Lite
master, and checks every output against a reference model
(``tb/rce_model_pkg.sv``) and a scoreboard. Twelve runs, selected by plusargs,
exercise every feature; each ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - part
     - what it does
   * - core models (4)
     - Offer requests with valid held until taken and the payload stable.
       Requests come from per-port plans (an address and the cycle to offer
       it) or from generators: the power-virus pattern, random traffic over a
       pool of addresses, and streams of fresh addresses into one bank or of
       one address again and again. ``{id, tag}`` is unique per port over a
       run, so every response names its request. The response ready is always
       high, random, or held low.
   * - router model
     - Grants read credits ``CREDIT_DELAY`` cycles after its own reset, never
       more than 63 outstanding, and can withhold them. Answers each read
       after a fixed or random latency (so responses come back out of order),
       or holds it until a run releases it in a given cycle. The data word is
       fixed by the address and XORed with a pattern unique to each response,
       with odd responses inverted so that every bit toggles. It sends
       mismatching responses on demand (wrong generation, wrong echo, a
       duplicate of an answered read, a random tag, or a given tag and echo)
       and late responses to reads from before a core reset. Its own reset
       follows ``core_rst_n`` with a skew of up to 16 cycles either way.
   * - AHB-Lite master
     - Runs lists of transfers back to back with the proper pipelining,
       NONSEQ and SEQ, any size and alignment, and transfers to a second
       slave on the bus whose wait states drive ``ahb_hready`` low while an
       address phase for the engine waits.
   * - reference model
     - The H3 hash and the reset seeds, read tag fields, the data words, a
       mirror of every fabric register, and the seeds that may be in use in
       each cycle: the committed seeds, plus the previous ones from a commit
       or fabric reset until ``COMMIT_BUSY`` is seen clear.
   * - scoreboard
     - Keeps every taken request until its response, every read until the
       router answers it, and every response with the waiters it reached.

The bench drives and samples each clock domain at the falling edge of its
clock, so inputs never change at a rising edge. This matters in Verilator,
which evaluates a gated clock after the non-blocking updates of the same edge.
Cycle numbers in the checks below count ``core_clk`` cycles, numbered by the
rising edge that ends them, as in the specification's latency tables.

Checks
------

The following hold in every run, in every cycle where they apply.

.. list-table::
   :header-rows: 1

   * - what
     - check
   * - responses
     - Each delivery names an outstanding request of its own port (ID and
       tag), carries the data of a router response for its address from the
       same core-reset epoch that the engine must not drop, comes no earlier
       than the fixed response latency after that response, and comes from a
       bank that the hash gives for the address. Waiters of one response on
       one port arrive in request order; on one port and address a later
       request is never served by an earlier response. A response offered and
       not taken stays, unchanged. Every good response reaches at least one
       waiter.
   * - reads
     - Sent only with a read credit, at least 6 cycles after a request for
       the address, with a tag whose tile and bank the seeds in use give for
       the address. No second read for an address pending in the same bank,
       no entry reused while its read is unanswered, and each allocation of
       an entry advances its generation by one.
   * - tiles
     - Under sustained misses every bank allocates every one of its entries.
       A read-pending entry is overtaken by at most 8 more entries allocated
       after it than its tile has entries, so the read select takes turns.
       While an entry waits for its read, no other entry of its bank is read
       twice. This is checked while each bank is fed by one port, so that
       the order of takes is the order of allocation.
   * - credits
     - The router never holds more than 8 response credits. After a core
       reset the first response credit comes 32 to 40 cycles after the
       release, and the first eight come one a cycle. After a drain the router
       holds all 8 again. A credit audit shows that the engine sends exactly as
       many reads as it was granted credits, and no more, and that with no
       credit held a read for a waiting miss is on the pins exactly 2 cycles
       after its credit pulse.
   * - lost responses
     - The router model discards a response that it cannot deliver within
       1,000 cycles of its read, and takes a read sent again with the same
       tag as a new read. A discard fails every run except in the cases built
       to cause one. A read sent again fails if it comes within 1,000 cycles
       of the earlier read, after the router answered the earlier read, or
       with another address. ``READS`` counts the reads sent again, and
       ``ALLOCATIONS`` and ``MERGES`` are checked with them taken out.
   * - resets
     - At every edge of a core reset, the first included: no ready, no
       response, no read, no credit. Where the reset falls after the bench's
       falling-edge sample, the outputs are also read 2 ps before the first
       rising edge. No request taken for ``QUIET_CYCLES`` after the
       release. During a fabric reset ``ahb_hreadyout`` is high and
       ``ahb_hresp`` OKAY. No response for a request from before a core
       reset.
   * - fences
     - Once a cleared enable has taken effect, the port is not ready and
       offers no response. No response from before a fence reaches the port
       after it comes back.
   * - AHB-Lite
     - Fabric registers answer without wait states. ERROR takes exactly two
       cycles, the first with ``ahb_hreadyout`` low, for any size but word and
       any unaligned address. A core-domain access while the core domain is
       in reset ends with the same two-cycle ERROR after up to four wait
       states. The slave shows ready and OKAY when it has no
       transfer of its own. Every read of a fabric register matches the
       mirror. Counters read under traffic lie between the bench's counts at
       the start and the end of the read, and the snapshot is consistent
       (``MERGES`` plus ``ALLOCATIONS`` at most ``REQUESTS`` and so on).
   * - after a drain
     - The nine counters equal the bench's own counts exactly
       (``STALL_CYCLES`` within the bench's uncertainty of a few cycles after
       a reset), ``OUTSTANDING`` is zero and ``CORE_STATUS`` shows the
       enables.

Runs
----

The sign-off appends ``+period_ns=0.888`` to every run. ``fab_clk`` runs at
2.5 ns from an offset of 0.613 ns, so its edges drift against ``core_clk``.
Each run starts with both resets, waits for the configuration and the quiet
time, and ends with a drain and the counter checks. The finding numbers are
those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 54 12 20

   * - run
     - what it covers
     - findings
     - figures
   * - ``+test=workload``
     - The power-virus vector. In cycle n port p sends to tile (p + n) mod 4
       in one hot bank; port 0 brings a new address and the other three merge
       onto the addresses of the three previous cycles, so each cycle has one
       allocation and three merges and each tile one request. Credits granted
       freely, every port ready. Each router response carries the inverse of
       the previous response's data, so all 64 data bits toggle from one
       response to the next. Measured over 500 cycles after 150 of warm-up,
       first at a router latency of 26 cycles (the throughput goals), then at
       8, where it must reach 4,000, 1,000 and 1,000.
     - 9, 11
     - ``requests_per_kcycle``, ``reads_per_kcycle``,
       ``responses_per_kcycle`` and ``workload_latency_cycles`` (latency 26),
       the same with ``full_`` (latency 8), ``workload_start_ns``,
       ``workload_end_ns``
   * - ``+test=workload_high``
     - The same at router latency 8 with the hot banks in tiles 4 to 7, whose
       measurement window gives sign-off's power. Then one-waiter misses,
       one a cycle, into tile 0 and one other tile in turn, from the four
       ports two at a time and into each tile's banks in turn, with router
       latency 8 and every port ready. Each tile offers a read every second
       cycle and takes a response every second cycle, so the engine must
       take one request, send one read and take one response a cycle. Over
       400 cycles, from 60 cycles after the first request, each count must
       reach 380, which leaves 5% of that rate for start-up.
     - 11
     - the three rates with ``high_``, ``workload_start_ns``,
       ``workload_end_ns``, and ``two_tile_requests_per_kcycle``,
       ``two_tile_reads_per_kcycle``, ``two_tile_responses_per_kcycle``
   * - ``+test=latency``
     - One miss at a time on an idle engine (each port), back-to-back hits
       from one port to one address, a response with 8 waiters for one port.
       Fails above 8 cycles of latency, above an interval of 1 between hits,
       and above 6 cycles from a miss to its read, and unless the 8 and 24
       waiters of one response arrive on consecutive cycles. Then misses over
       every tile at four a cycle with router latency 8 and six read
       credits, each returned 4 cycles after its read: the engine must send
       1,000 reads a kilocycle.
     - 2, 10, S4
     - ``response_latency_cycles``, ``hit_interval_cycles``,
       ``read_latency_cycles``, ``credit_loop_reads_per_kcycle``
   * - ``+test=collide``
     - Two and four ports on one address in one cycle (one read, all served
       by it); two and four ports on one bank with different addresses; a
       hit taken 3 cycles before to 1 cycle after its entry's response reaches
       the pins, on a one-waiter entry from another port and from the same
       port and on a three-waiter entry: it must merge up to the close cycle
       and allocate a new entry from the cycle after; four ports on one
       address and on four addresses of one bank every cycle. Then a slow
       port: every port sends every cycle, four in five requests to one hot
       address in each bank, the router answers in 2 to 30 cycles, and core 0
       raises its ready in 6% of cycles, until the router has discarded a
       response and 100 cycles more; every accepted request must then be
       answered once.
     - 13
     -
   * - ``+test=core_reset``
     - Minimum core resets with the router released 0, 1 and 3 cycles before
       and after the engine, each with a core-domain read offered at fabric
       edge 1 to 5 after the release; accesses during a long core reset; core
       resets swept over a seed commit and over a counter read (cut early, the
       read must end with ERROR). Then, in mid-traffic with committed seeds,
       a minimum reset with the router released 16 cycles before the engine:
       a read cut by it ends with ERROR, reads from before it are answered
       during the quiet time (one 1,020 cycles after the release) and
       dropped, requests offered from the first cycle after it are taken when
       the quiet time ends, the configuration is sent again and the hash of
       the committed seeds holds. The same with the router 16 cycles after
       the engine. A credit audit after each.
     - 5, 6, 8, S1, S2
     -
   * - ``+test=fab_reset``
     - Fabric resets swept over a counter read; writes offered at the first
       five fabric edges after a fabric reset; a fabric reset in mid-traffic
       under committed seeds; fabric resets swept over a seed commit, from
       the data phase of its ``CONTROL`` write on, with all five seeds staged
       away from their reset value, every committed seed read back and
       traffic checking that the seeds in use return to their reset value; a
       fabric reset that lifts a fence.
     - 6, 8
     -
   * - ``+test=both_reset``
     - Both resets together at the minimum length over a seed commit and
       over a counter read, then in mid-traffic from committed seeds and a
       fenced port, then traffic.
     - 6, 8
     -
   * - ``+test=ahb``
     - Reset values of the whole fabric region; core-domain and unused
       addresses; writes to read-only and unused registers; staging,
       ``CONTROL`` without ``COMMIT``, ``COMMIT`` with ``STATUS`` read straight
       after it; ERROR for every other size and alignment, with no effect;
       pipelined sequences with a write followed by a read of the same
       register, SEQ transfers, a second slave's wait states and an ERROR
       followed at once by a transfer; ``PORT_ENABLE``; counters under
       traffic; ``OUTSTANDING`` of a port that does not take its responses;
       commits under traffic.
     - 8
     -
   * - ``+test=limits``
     - Cold misses into the four banks of one tile with no read credit, then
       released. Sustained cold misses into each tile in turn, then misses and
       hits, filling every entry and slot through its reserve, with the checks
       that every entry is used and that reads take turns inside a tile; the
       addresses that last held each tile's entries asked for again. A burst
       of held hits into each tile past its slot reserve, so that appends
       reach its high slots, drained through response ports that are ready
       half the time. Two held lists of 17 waiters grown side by side from
       one port, in the same entry of two banks, for every entry of every
       bank: held single waiters first fill the entries below it and are
       answered as the lists grow. The lists take the free slots alternately,
       so most links differ from the slot's last use, and each list appends
       to 16 distinct tail slots. A one-tile burst taken
       at four a cycle for at least 9 cycles. A response port held not ready
       with traffic on the others sharing its lists, then fenced: the others
       drain, the discards are counted, ``OUTSTANDING`` falls to the four
       waiters whose reads are held, a re-enable waits for zero, and the port
       then works without seeing an old response. A stalled port: each port
       sends in about half the cycles, half to a pool of 16 addresses, the
       router answers in 2 to 20 cycles with 63 read credits, and core 1
       holds its ready low for 1,100 cycles from cycle 300. The router must
       discard responses, and every accepted request must be answered once
       after the stall. Answered responses held in the response buffer for
       longer than the resend time must not be followed by a second read.
     - 1, 7, 9, S3
     -
   * - ``+test=nomatch``
     - Light load of twelve responses one at a time; wrong generation, wrong
       echo and random tags for pending reads, then duplicates of answered
       ones, all dropped and counted; random traffic with 10% mismatching
       responses. Every entry of four tiles at a time held, with addresses
       that share one echo in banks 0 and 1 and another in banks 2 and 3 of a
       tile; for each echo and generation, a response to the tile with them
       and another entry's index, then one for the next tile that names each
       such entry; all dropped, and every held read answered once released.
       A 28-waiter list and five more responses in one tile while
       the responses for other tiles arrive and are delivered within 10
       cycles.
     - 4
     -
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic for 1,400 cycles in phases of random issue rate, pool
       share, repetition, ready, router latency (1 to 80, out of order) and
       read credit cap, with 0 to 3% mismatching responses, junk on idle
       payloads, seed commits, counter reads and one fence of a random port.
     -
     -

Eight runs (``latency``, ``collide``, ``limits``, ``core_reset``,
``fab_reset``, ``both_reset``, ``ahb`` and ``nomatch``) end with a minimum
core reset in full traffic, every port sending every cycle and every core
ready, each at its own eighth of the core cycle. Requests, reads, deliveries
and credits must all have been seen in the 16 cycles before it, and the reset
check above holds at its every edge.

Every run also prints ``FIGURE cycles``, the core cycles it simulated.

Running
-------

From the repository root:

.. code-block:: none

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --top-module rce_engine_tb \
       -Mdir build/tb/obj rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv \
       sim/asap7_icg.v tb/rce_model_pkg.sv tb/rce_engine_tb.sv -o rce_engine_tb
   build/tb/obj/rce_engine_tb +test=workload +period_ns=0.888

``+seed=N`` seeds ``$urandom``, and ``+trace`` prints every fabric cycle of
the AHB-Lite bus and the plan of each core reset. The sign-off runs all twelve
with ``signoff run signoff/rce_engine.toml --only bench``, and coverage and
mutants with ``--only coverage,mutants``.

The RTL simulates at about 1,100 core cycles a second in a Verilator build at
``-Os``, and about twice that at ``-O1`` as the sign-off builds it. The twelve
runs simulate about 54,500 core cycles together, of which 13,000 are the quiet time
after each run's power-on reset, so the reset sweeps are held to a few points
each and the runs share their waits for the quiet time with the work that
needs no traffic.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - ``requests_per_kcycle``
     - at least 4,000
     - 4,000
   * - ``reads_per_kcycle``
     - at least 1,000
     - 1,000
   * - ``responses_per_kcycle``
     - at least 1,000
     - 1,000
   * - ``response_latency_cycles``
     - at most 8
     - 7
   * - ``hit_interval_cycles``
     - at most 1
     - 1
   * - ``read_latency_cycles``
     - 6
     - 6
   * - ``two_tile_requests_per_kcycle``, ``two_tile_reads_per_kcycle``,
       ``two_tile_responses_per_kcycle``
     - at least 950
     - 1,000, 1,000, 1,000
   * - line and branch coverage
     - 90%
     - 99.5% and 99.4%
   * - mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 29 of 30 and 20 of 20 (engine), 30 of 30 and 20 of 20 (tile)

These are for the RTL with ``ENTRIES_PER_BANK`` = 8, on Verilator at 0.888 ns.
One survivor leaves the ``COMMIT`` write to seed 1 enabled during a fabric
reset. It can only act on the first fabric edge of a reset that starts in the
data phase of that write, and the second edge, which the reset synchronizer
always keeps in reset, writes the reset value back. In that one fabric cycle
the wrong seed reaches only the held word of the configuration handshake,
which the third edge overwrites before a request is raised, and the core side
has stopped capturing by then, because it sees the fabric reset within two
core cycles. No test at the pins can show it at the specified clocks. The
``fab_reset`` run sweeps a reset over that data phase with every seed staged,
so the mutant does act in two points of the sweep, and the seeds read back
and in use are right all the same.

Four survivors of later draws are caught now. For the last three, a copy of
the RTL with the mutant applied by hand fails its run, in any tile, bank and
entry tried, while the RTL passes.

* A round-robin position of the read select that moves at the wrong time, by
  the rule that no entry of a bank is read twice while another waits
  (``limits``).
* A bit of the old-tail select of one entry (entry 7 of bank 3 in tile 5)
  stuck at 0. It needs a hit on that entry while its tail slot has the bit
  set, and it shows only if the dropped link differs from the one the slot
  kept from its last list, so the ``limits`` run grows two lists side by side
  in every entry.
* The close select of one entry of the drain (entry 7 of bank 1 in tile 0)
  loaded without a dispatch for its tile. It closes that entry silently when
  another tile's response names it and the tile's last response carried the
  entry's generation and echo, which the ``nomatch`` run arranges for every
  entry of every tile.
* One term of the drain's pop count stuck at 0 (pops of port 2 from
  response-store entry 2, in tile 0). That entry is then never released, and
  the tile runs on three store entries. An entry is held from its dispatch
  until its waiter leaves on the port bus, and its credit is back at the
  ingress 8 cycles after the dispatch, so four entries carry one
  response every second cycle and three only 0.375. The power-virus pattern
  gives each tile one response every fourth cycle and cannot show it, but
  the two-tile case of ``workload_high`` falls to 755 responses a kilocycle
  (two tiles at 3/8 and the router's alternating order) with any other tile.

Four-state check
----------------

A second, short testbench (``tb/rce_xcheck_tb.sv``) runs the engine in
Icarus, where every register starts unknown. It drives every input to a known
value from time 0, holds both resets for their minimum length (16 core
cycles, which covers 5 fabric cycles), and from the release of each reset on
checks in every cycle that no control output is unknown. It then runs a
little traffic: ten requests from the four ports, six of them to three shared
addresses, a router model that answers each read after 12 cycles, port 3
taking its responses only every third cycle, and AHB reads of ``ID``,
``STATUS``, ``PORT_ENABLE``, ``REQUESTS`` and ``READS`` with a write and an
unaligned access that ends with ERROR. It prints ``XCHECK PASS`` or
``XCHECK FAIL`` last and exits nonzero on a failure. ``make xcheck`` runs it in
``build/xcheck`` in about a minute.

.. list-table::
   :header-rows: 1

   * - outputs
     - checked
   * - ``core_reqN_ready``, ``core_rspN_valid``, ``rtr_req_valid``,
       ``rtr_rsp_credit``
     - every core cycle after ``core_rst_n`` rises
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every fabric cycle after ``fab_rst_n`` rises
   * - ``core_rspN_id``, ``core_rspN_tag``, ``core_rspN_data``
     - in cycles with ``core_rspN_valid`` high
   * - ``rtr_req_addr``, ``rtr_req_tag``
     - in cycles with ``rtr_req_valid`` high
   * - ``ahb_hrdata``
     - in the last cycle of the data phase of a read that ends OKAY
   * - ``scan_out``
     - not checked, it carries data only in shift mode

Payloads are left out while their valid is low, because no receiver looks
at them then and the data registers behind them need no reset. The data
the bench sees is also compared with what its router model sent.

Icarus 13 cannot elaborate the RTL as written. It rejects a bit or part
select that follows a variable index into a multi-dimensional packed array,
such as ``addr[e][27:0]`` in ``rce_bank`` or ``select_next[l][b]`` in
``rce_lane_select``. The check therefore has Yosys's SystemVerilog front end
(``read_slang``) write the engine out as one flat Verilog module first, with
the clock gates kept as the kit's cell and simulated from
``sim/asap7_icg.v``. The translation keeps every register and turns each
``if`` and ``case`` into multiplexers. An unknown select then gives an
unknown result wherever the two inputs differ, where the RTL in Icarus would
take the else branch, so the check is stricter than one on the RTL itself.
The RTL's assertions are left out, because the Verilator runs check them.

Interpretation
--------------

Where the specification leaves room, the bench takes these positions.

* A reset ends, for an access in its first cycle, when the logic behind it
  leaves reset: the third fabric edge after ``fab_rst_n`` rises (two edges
  of the synchronizer). Writes offered at the first two edges may be dropped,
  but once one lands every later one must, and the one at the third edge must.
  After a core reset the fabric side learns of the release through its own
  two-stage copy, so a core-domain read offered at fabric edges 1 to 3 after
  the release may end with ERROR, but only before the first OKAY, and one
  offered from edge 4 on must wait for the handshake and end OKAY.
* Whether a core-domain read that was waiting when a core reset began ends
  with ERROR is checked only where the reset began within two core cycles of
  the address phase, before the core side can have answered.
* ``COMMIT_BUSY`` is not checked while the core domain is in reset, only that
  it clears afterwards and that it is set straight after a commit.
* Unused bits of ``SEED_STAGE_HI`` and ``SEED_HI`` (31 to 20),
  ``PORT_ENABLE`` (31 to 4), ``STATUS``, ``CORE_STATUS`` and ``OUTSTANDING``
  read as 0.
* A request may be served by a response that reached the pins before the
  request was taken, because a buffered response closes its entry only when
  it is dispatched. The exact close cycle is checked on an idle engine
  (``+test=collide``), where a response closes its entry two cycles after
  the pins and a request reaches its bank three cycles after it is taken.
* The order of responses on one port is checked for waiters of one entry,
  and in the weaker form that a later request is never served by an earlier
  response. Across entries it is free.
* The interface leaves the order of reads free. The microarchitecture's
  read select picks read-pending entries round robin, which the bench takes
  to mean that while an entry waits, every other entry of its bank is read
  at most once. A change that only reorders the reads of a bank, for example
  a round-robin position that moves at the wrong time, shows only as a
  breach of this rule.

Not covered
-----------

* Scan shift and ``test_mode`` (held at 0); the scan chains are checked by
  the scan shift simulation of the flow.
* The four-state behaviour after reset, in this bench. Verilator is
  two-state and the bench does not compile in Icarus (it uses unpacked
  structures, associative arrays and queues of them), so the four-state check
  above stands apart from it. That check covers the power-on reset only, at
  the minimum length of both resets together.
* Counter wrap at 32 bits and ``OUTSTANDING`` beyond 1,023, which need more
  cycles than a run has.
* A router or core that breaks the link rules: more than 63 read credits, a
  response without a credit, a response later than its lifetime, a core that
  never takes its responses without being fenced.
* Other settings of ``ENTRIES_PER_BANK`` than the RTL's default, other clock
  periods, and release skews of 2 and 4 to 15 cycles.
* Reset sweeps in steps finer than a core cycle, and sweeps over every cycle
  of a transfer for both resets together (four points each).
* Two entries for one address through the 28-bit echo (addresses that differ
  only above bit 27); random addresses make it unlikely.
