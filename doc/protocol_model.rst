Protocol model checks
=====================

We check the ordering and replay rules of the engine with two small Murphi
models, run with rumur. The message model (``model/rce_messages.m``) follows
requests, reads, responses and credit pulses between two core ports, one bank
of the engine, the router endpoint and the router's network, through core
resets and port fences. The bank pipeline model
(``model/rce_bank_pipeline.m``) follows one bank cycle by cycle with its entry
table, waiter store, free-slot map, drain and per-port queues. Both pass at the
sizes given below.

Each rule that the models check was also taken out, one at a time, by changing
one constant. Every such variant gives a counterexample, described under
`Counterexamples`_ with the directed bench test that should reproduce it. The
variants are part of the run, so the run fails if a model stops finding them.

Running
-------

``make model`` at the top level calls ``make -C model``, which runs
``model/run.sh``. For each check the script writes the model (with the
constant changed, for a variant), generates the verifier with rumur, compiles
it with ``cc -O2 -mcx16`` and runs it, all in ``build/model/``. The log of each
check, with its counterexample trace, is ``build/model/NAME.log``. The two full
checks run on 4 threads. The variants run on one thread, which makes rumur's
search breadth-first, so their traces are the shortest. A verifier that does
not finish within 300 s fails its check. The run ends with
``model: N passed, N failed`` and exits non-zero if any check failed. It takes
about five minutes, most of it compiling, and runs outside CI. rumur is the
Debian package ``rumur`` (version 2025.02.02 was used).

.. list-table:: Results
   :header-rows: 1

   * - check
     - change
     - expected result
     - states
     - time
   * - ``messages``
     - none
     - no error
     - 2,078,110
     - 51 s
   * - ``messages_credit_delay``
     - ``CREDIT_DELAY`` 2 (equal to ``MAX_SKEW``)
     - credit lost
     - 27
     - < 1 s
   * - ``messages_no_quiet``
     - ``QUIET_CYCLES`` 0
     - entry closed by a read from before the reset
     - 29,202
     - 1 s
   * - ``messages_short_quiet``
     - ``QUIET_CYCLES`` 3 (one less than the lifetime)
     - entry closed by a read from before the reset
     - 22,546
     - 1 s
   * - ``messages_early_enable``
     - ``FENCE_WAITS_FOR_COUNT`` false
     - response for a request from before the fence
     - 7,191
     - < 1 s
   * - ``messages_output_holds``
     - ``OUTPUT_DROPS_ON_FENCE`` false
     - response for a request from before the fence
     - 3,516
     - < 1 s
   * - ``bank_pipeline``
     - none
     - no error
     - 3,117,770
     - 98 s
   * - ``bank_pipeline_late_link``
     - ``LINK_WRITE_LATE`` true
     - walk reads a link before it is written
     - 186
     - < 1 s
   * - ``bank_pipeline_late_tail``
     - ``TAIL_WRITE_LATE`` true
     - a slot is on no list
     - 8
     - < 1 s
   * - ``bank_pipeline_close_first``
     - ``CLOSE_BEFORE_APPEND`` true
     - a slot is on no list
     - 35
     - < 1 s

The times are for the verifier alone, on 4 threads for the full checks. The
search itself takes about 20 s in each full check, and the rest is rumur's
liveness pass after the search.

Message model
-------------

The model is asynchronous, as Murphi models usually are, with one exception: a
rule named ``clock`` stands for a clock edge. Everything that depends on time
happens in that rule and nowhere else: credit pulses, the credit delay, the
quiet period, the router's lifetime and the release of each side from reset.
Every other rule is one event (a request accepted, a read sent, a response
dispatched, a waiter taken by a core) and can fire any number of times between
two edges. The RTL does at most one of each a cycle, so the model allows more
than the RTL does, which is safe for the checks.

.. list-table:: Contents
   :header-rows: 1

   * - part
     - what the model holds
   * - core ports
     - two ports, each with up to two outstanding tags and the address asked
       for under each tag
   * - port state
     - enable bit as written by software, effective enable, count of accepted
       but undelivered requests, one output register
   * - bank
     - two entries (valid, generation, address, read sent, list of waiters)
       sharing three waiter slots, so both addresses collide in one bank
   * - ingress
     - two-slot response buffer, dispatch of the oldest response to the drain,
       counter of response credits owed to the router
   * - drain
     - one closed list, walked one waiter at a time into the output registers
   * - router endpoint
     - two-slot read buffer with its credit counter, the engine's response
       credits, counter of read credits owed to the engine
   * - router network
     - up to two reads in flight, answered in any order, kept through a core
       reset of the endpoint
   * - reset
     - one core reset for the engine and the endpoint, asserted together and
       released up to ``MAX_SKEW`` cycles apart in either order

A read and its response are one message in the network that carries the tag
``{generation, entry}`` and the echo (the address). The response's data is its
address, which is enough to catch a waiter served from the wrong entry. The
model numbers are smaller than the design's, as follows.

.. list-table:: Sizes
   :header-rows: 1

   * - constant
     - model
     - design
   * - ``MAX_SKEW``
     - 2
     - 16
   * - ``CREDIT_DELAY``
     - 3
     - 32
   * - router lifetime (``LIFETIME``)
     - 4
     - 1,000 from the read
   * - ``QUIET_CYCLES``
     - 4
     - 1024
   * - response credits (``RESPONSE_SLOTS``)
     - 2
     - 8
   * - read credits (``READ_SLOTS``)
     - 2
     - the router's read buffer
   * - entries per bank
     - 2
     - ``ENTRIES_PER_BANK``, 8 to 16
   * - waiter slots
     - 3
     - 48 per tile
   * - output stage per port
     - 1
     - 4 (``OUT_DEPTH``)
   * - generations
     - 2
     - 8
   * - resets and fences after power-on (``DISTURBANCES``)
     - 2
     - any

Reset and credit timing
~~~~~~~~~~~~~~~~~~~~~~~

When a side leaves reset, the last cycle in which it is in reset is its
release cycle. The other side's release cycle is at most ``MAX_SKEW`` cycles
earlier or later. A receiver drives its first credit pulse ``CREDIT_DELAY``
cycles after its own release cycle and then one pulse a cycle, and a pulse is
seen by the sender in the cycle it is driven. A pulse is therefore lost exactly
when ``CREDIT_DELAY`` is not larger than the skew. The design's 32 against 16
leaves 16 cycles for the boundary registers on both sides of the link.

The initial pulses and the credit returned for each response that leaves the
ingress go through one counter of credits owed, and the counter drives one
pulse a cycle. This matters because the first response can leave the ingress
while the initial pulses are still going out, and the credit line can carry
only one pulse a cycle.

A response that reaches the engine during the quiet period is dropped as it
arrives and its credit is owed at once. The request ports stay closed for the
same period. The initial credits are granted inside the quiet period, so stale
responses are drained by the engine rather than left in the router.

For the router, the model assumes that every response to a read sent before a
core reset either reaches the engine or is discarded inside the router no
later than ``LIFETIME`` cycles after the cycle in which the reset is asserted.
That is later than the link's limit, which counts 1,000 cycles from the read,
so the model allows more late responses than the router can send. The check
passes with ``QUIET_CYCLES`` equal to ``LIFETIME`` and fails with one cycle
less, so the bound is exact, and the design's 1,024 cycles against 1,000 leave
24 cycles of margin. Even a lifetime counted from the router endpoint's own
release, up to ``MAX_SKEW`` after the engine's, would need only 1,016.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how the model checks it
   * - every accepted request gets exactly one response, with its address's
       data
     - each core checks every response against its own outstanding tag and
       address, so a duplicate finds its tag free; a missing response fails
       the liveness check
   * - an entry is closed only by the response to its own read
     - every read in flight at a core reset carries a checker bit, and a
       response that has it and still matches an entry is an error
   * - no response reaches a port for a request from before that port's fence
       or a core reset
     - a fence marks every waiter of the port with a checker bit, and
       delivering one is an error; a core reset clears every waiter and every
       core tag
   * - credits are neither lost nor invented
     - a pulse that reaches a side in reset is an error, and so is a pulse that
       raises a count above the slots; while both sides are out of reset, credits
       held plus messages buffered plus credits owed equal the slots, in each
       direction
   * - no unexpected message
     - a read reaching an endpoint in reset or with a full buffer, and a
       response reaching an engine in reset or with a full ingress, are errors
   * - the port count is exact
     - each port's count equals its waiters in the bank, the drain and its
       output register
   * - progress
     - from every reachable state, a state with no outstanding request, and a
       state with every port count at zero, can be reached

The progress check is rumur's ``liveness``, which is the weaker form of the
deadlock check: the system can always get every waiter out, but a schedule that
starves a waiter for ever is not ruled out. A reset or a fence empties the
engine, so either one would make that check pass trivially. The model
therefore allows only ``DISTURBANCES`` = 2 of them after power-on, and the
progress check is carried by the states in which none is left. Those states
include every situation that can arise after up to two resets or fences.

Left out
~~~~~~~~

The message model leaves out the following:

* more than one bank or tile, so the ingress never has to pick among tiles,
  and the read arbiter and response crossbar are not modelled;
* the engine's pipeline: each event is atomic, and the bank's cycle timing is
  the job of the second model;
* the headroom flags and reserves: a request is accepted only when a slot and,
  for a miss, an entry are free;
* the AHB side (hash seeds, counters, the configuration transfer and the
  fabric reset);
* the router's ordering and data: any read can be answered at any time, and
  the router never loses or alters a live response.

Bank pipeline model
-------------------

One firing of a ``bank cycle`` rule (with or without a request) is one bank
cycle. Its parameters are the cycle's inputs: at most one request (port and
address) on the bank's lane, and at most one response closing an entry
(``close`` equal to ``ENTRIES`` means none). All reads in a cycle see the registers as they were at the start of the
cycle, and all writes land at its end. The read select and the grants of the
per-port queues are separate rules that fire between cycles, so their effect is
seen from the next cycle on.

.. list-table:: Tables
   :header-rows: 1

   * - table
     - fields
   * - entry (2)
     - valid, address, head, tail, read state (pending or sent)
   * - waiter slot (4)
     - free, waiter (port), link
   * - drain store (2, ``STORE_DEPTH`` is 4 in the design)
     - closed lists, each with its data, cursor and captured tail
   * - port queue (2 ports)
     - count of waiters, 3 deep
   * - delayed writes
     - waiter data of the slot taken in the previous cycle

The bank cycle does three things at once.

.. list-table::
   :header-rows: 1

   * - step
     - reads (start of cycle)
     - writes (end of cycle)
   * - walk
     - the slot at the cursor of the oldest closed list: waiter and link in one
       read
     - waiter pushed into its port queue if that queue has room, slot freed,
       cursor set to the link, or the list retired after its captured tail
   * - lookup and insert
     - valid, address and tail of both entries, lowest free slot
     - on a hit, the slot taken, the entry's tail set to it and the old tail's
       link written; on a miss, a free entry allocated with head and tail on
       the slot and its read pending; the waiter data one cycle later
   * - close
     - the entry's head and its tail after this cycle's append
     - the closed list added to the drain store, the entry's valid cleared

The closing entry is still valid during its close cycle, so the lookup hits it
and free-entry select cannot pick it. A request to the same address in the
next cycle misses and allocates a new entry.

The waiter data is written one cycle after the bank cycle, as in the plan's
request pipeline, and the model shows this is safe. A slot appended in cycle t
to a list that closes in cycle t is read by the walk in cycle t+2 at the
earliest, because the walk reads the head in cycle t+1.

Checks
~~~~~~

* The walk never reads a free slot, nor a waiter or link that has not been
  written.
* Every waiter pushed carries the address of the list's response. Each waiter
  has a checker copy of its address and its place in the list.
* Waiters of one list are pushed in append order, and the walk retires a list
  exactly after its last appended waiter. Each port queue keeps that order.
  Between ports, the order of delivery also depends on each core's ready, so
  the model checks the order of the pushes.
* Every slot is free or on exactly one list. The invariant follows the links of
  every open and closed list and adds the free slots, so a leak, a double free
  or two lists sharing a slot all break it.
* From every reachable state, a state with no valid entry, no closed list and
  empty port queues can be reached.

Left out
~~~~~~~~

The bank pipeline model has a single bank and one lane, so the four appends a
cycle that the waiter store takes from four banks are not modelled, nor is the
headroom reserve (a request comes only when a slot and, for a miss, an entry
are free). Generation and echo, resets and stale responses are the message
model's job. Here a response comes only for an entry whose read was sent at
least one cycle earlier. The ingress, its bypass and the response crossbar are
not modelled, and the port queues drain whenever granted.

Decisions
---------

Writing the models forced the following decisions. Each one fills a gap in
the plan.

.. list-table::
   :header-rows: 1

   * - subject
     - decision
   * - reset skew
     - the skew is counted between the two release cycles, and the first
       credit pulse comes ``CREDIT_DELAY`` cycles after the receiver's release
       cycle, so ``CREDIT_DELAY`` > ``MAX_SKEW`` is required
   * - credit return
     - one counter of credits owed per receiver, one pulse a cycle, shared by
       the initial pulses and the returns
   * - router lifetime
     - a response that cannot be delivered within the lifetime is discarded by
       the router, never delivered late
   * - quiet period
     - request ports closed and every arriving response dropped on arrival,
       with its credit owed; the initial credits are granted during the period
   * - generation
     - reset to zero by a core reset and advanced at each allocation
   * - close match
     - valid, generation and echo only, as specified; the read-sent bit is not
       part of the match
   * - fenced core
     - abandons its outstanding requests when its enable bit is cleared, and
       may reuse their tags after it is enabled again
   * - output register at a fence
     - a waiter already in a port's output register is dropped and counted as
       soon as the port's enable bit clears, and ``core_rsp{N}_valid`` falls
       without a handshake; waiting for the core would hang on a halted core,
       and delivering it gives the counterexample below
   * - enable bits through a core reset
     - ``PORT_ENABLE`` is a fabric register and keeps its value, and the core
       domain gets it again after the release while ``OUTSTANDING`` starts at
       zero, so a pending re-enable takes effect after the reset (the model
       takes it at once, which the quiet period makes equivalent)
   * - free slot
     - the model takes the lowest free slot, and a slot freed by the walk from
       the next cycle on, with no bypass. The design takes slots from a free
       list in the order freed, and a slot that the walk reads returns to the
       list one cycle later, so it can be taken from the second cycle after the
       walk reads it
   * - port queue
     - held as a count; a grant fires between bank cycles, which covers a
       push into the word popped in the same cycle

With the quiet period in place, the generation and echo check never drops a
response in the message model, because every stale response arrives during
the quiet period. The check stays as a guard against a router that breaks its
lifetime.

Counterexamples
---------------

The traces below are the verifiers' traces, cut to the steps that matter. A
cycle number counts clock edges from the first step shown. ``A`` is an
address, and in the message model both addresses map to one bank.

Credit lost when ``CREDIT_DELAY`` is not above ``MAX_SKEW``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check ``messages_credit_delay``, with ``CREDIT_DELAY`` = ``MAX_SKEW`` = 2.

.. code-block:: text

   cycle 0  both sides in reset, the router endpoint's release cycle
   cycle 1  router waits
   cycle 2  router drives its first rtr_req_credit pulse
            engine's release cycle (skew 2), the pulse is lost
   error    rtr_req_credit pulse reaches the engine in reset (credit lost)

With the engine released first, the same happens to ``rtr_rsp_credit`` (the
verifier finds both when asked for more than one error). A lost pulse is a
read or response slot lost until the next reset, and once all are lost the
link stops.

Bench test: reset release skew. Release the router model's reset at each
offset from 16 cycles before to 16 cycles after the engine's own release (the
``core_rst_n`` release plus the engine's reset synchronizer), asserting both
together. Before and after each reset, run traffic with more outstanding
misses than there are credits. Expected: the router model receives exactly 8
``rtr_rsp_credit`` pulses after each release, the first one no earlier than 32
cycles after the engine's release cycle. The engine counts every
``rtr_req_credit`` pulse of the router model, which shows as exactly as many
back-to-back reads as the router model granted, never one more. After the
traffic drains, the router model holds 8 response credits and every request
has been answered.

Old response closes a new entry without the quiet period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check ``messages_no_quiet``, with ``QUIET_CYCLES`` = 0.

.. code-block:: text

   before    port 0 requests A: miss, entry 0, generation 1
             read {generation 1, entry 0, echo A} sent and taken into the network
   cycle 0   core reset asserted, the read stays in the network
             engine's release cycle
   cycle 1   port 0 requests A: miss, entry 0, generation 1 again
             (the generation was reset to 0 and advanced at the allocation)
   cycle 2   router's release cycle (skew 2)
   cycle 3   engine's first rtr_rsp_credit pulse reaches the router
   cycle 4   router returns the old response, 4 cycles after the reset
   error     ingress dispatch: entry 0 valid, generation 1 = 1, echo A = A
             entry closed by the response to a read from before the core reset

Check ``messages_short_quiet``, with ``QUIET_CYCLES`` = 3 against a lifetime
of 4, gives the same error. There the request comes in cycle 4, the first
cycle after the quiet period, in the same cycle as the old response. So the
quiet period must be at least the lifetime.

Bench test: quiet period. Issue a request to an address A on a port right
after reset, so that it takes the first allocation of its entry, and hold its
read in the router model. Assert ``core_rst_n`` for its minimum length and
release it. The router model returns the old response (tag and echo as sent,
with data D1), in separate runs, at the first cycle in which it holds a
credit, at the last cycle within 1,000 cycles of the read, and at 1,023 cycles
after the engine's release (beyond the router's limit, which the engine still
covers). From the release on, keep offering a request to A on the same port.
Expected: ``core_req{N}_ready`` stays low for 1,024 cycles after the engine's
release and ``CORE_STATUS`` shows the quiet time. The old response is dropped
and counted in ``DROPPED_RESPONSES``, and its credit comes back on
``rtr_rsp_credit``, with no core response. The request to A, taken at cycle
1,024, allocates the same entry with the same generation and sends a new read,
which the router model answers with data D2. The core receives exactly one
response, with D2.

A re-enabled port receives a response from before its fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check ``messages_early_enable``, with ``FENCE_WAITS_FOR_COUNT`` false.

.. code-block:: text

   step 1  port 0 requests A with tag 0: miss, entry 0, port count 1
   step 2  software clears port 0's enable bit, core 0 abandons tag 0
   step 3  software sets the bit again, the port opens at once (count still 1)
   step 4  the read is sent, its response closes entry 0
           the walk pushes the old waiter into port 0's output register
   error   core 0 takes it
           response delivered for a request from before the port fence

Had core 0 reused tag 0 for a new request after step 3, it would have taken
this response as the answer to the new request.

Check ``messages_output_holds``, with ``OUTPUT_DROPS_ON_FENCE`` false, shows
the same error by another path. A waiter sits in port 0's output register when
the enable bit clears, and core 0 takes it afterwards.

Bench tests: port fence.

1. Port 0 requests A and the router model holds the read. Clear bit 0 of
   ``PORT_ENABLE`` and set it again at once. Expected: bit 4 of
   ``CORE_STATUS`` (fence in progress) is set, ``OUTSTANDING[0]`` reads 1 and
   ``core_req0_ready`` stays low while the read is held. When the router model
   answers, no ``core_rsp0_valid`` appears and ``DISCARDED_WAITERS`` rises by
   one. Then ``OUTSTANDING[0]`` reads 0, bit 4 of ``CORE_STATUS`` clears and
   bit 0 sets, port 0 takes requests again, and a new request to A gets
   exactly one response, with the data of its own read.
2. The same with two waiters on one list, one for port 0 and one for port 1.
   Expected: port 1 gets its response and port 0's waiter is discarded.
3. Hold ``core_rsp0_ready`` low while a response waits on port 0, then clear
   bit 0 of ``PORT_ENABLE``. Expected: ``core_rsp0_valid`` falls in the cycle
   in which the cleared bit reaches the core domain, ``DISCARDED_WAITERS``
   rises by one, and nothing is delivered on port 0 when ``core_rsp0_ready``
   rises later.

Link written one cycle after the bank cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check ``bank_pipeline_late_link``, with ``LINK_WRITE_LATE`` true. This is the
plan's earlier rule.

.. code-block:: text

   cycle 1  request A (port 1): miss, entry 0, slot 0, head = tail = 0
            (read sent)
   cycle 2  request A (port 1): hit on entry 0, slot 1 appended
            response for entry 0 closes it in the same cycle
            captured head 0, tail 1; link[0] = 1 lands at the end of cycle 3
   cycle 3  walk reads slot 0 and its link, the link is not yet written
   error    walk reads a link before it is written

In the RTL the walk would follow whatever the link flops held, so the waiter
in slot 1 is never delivered, slot 1 is never freed, and the walk wanders into
a free slot or another list.

Tail seen one cycle late by the next compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check ``bank_pipeline_late_tail``, with ``TAIL_WRITE_LATE`` true. It shows why
the lookup and insert must close in one cycle with the entry registers as the
forward.

.. code-block:: text

   cycle 1  request A: miss, entry 0, slot 0
   cycle 2  request A: hit, slot 1, link[0] = 1, tail update lands late
   cycle 3  request A: hit, compare still sees tail 0, link[0] = 2
   error    slot 1 is on no list (every slot is free or on exactly one list)

Close reads the tail before the append
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check ``bank_pipeline_close_first``, with ``CLOSE_BEFORE_APPEND`` true.

.. code-block:: text

   cycle 1  request A: miss, entry 0, slot 0 (read sent)
   cycle 2  request A: hit, slot 1 appended, link[0] = 1
            response closes entry 0 with the tail before the append (0)
            the entry is freed
   error    slot 1 is on no list, its waiter is never answered

Bench tests: close and append in one cycle. These tests cover the three bank
pipeline counterexamples. Per the pipeline tables of the plan, a request valid
on the core pins in cycle R reaches the bank in cycle R+3, and a response
valid on the ``rtr_rsp`` pins in cycle T, with the ingress empty, closes its
entry in cycle T+2. If the RTL's offsets differ, the sweep below moves with
them so that one run still has the append in the close cycle.

1. Port 0 requests A (a miss), and the router model returns its response in
   cycle T. Port 1 requests A in cycle R, in separate runs for every R from
   T-3 to T+1, so that the run with R = T-1 has the append in the close
   cycle. Expected: exactly one read for A on ``rtr_req`` when R is at most
   T-1, and a second read when R is T or later. Each port gets exactly one
   response with A's data. Afterwards the waiter-slot headroom is back at its
   idle value.
2. One port requests A on four consecutive cycles. Expected: one read, four
   responses on that port in request order, and the directed run reports
   ``hit_interval_cycles`` = 1.
