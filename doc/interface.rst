Massasauga-RCE interface
========================

Massasauga-RCE sits at one router endpoint and combines word reads from four
cores. A read to an address that already has a read in flight is merged onto
that address's waiter list, so the router sees one read per address, and the
single response is delivered to every waiter. This page specifies what is seen
at the engine's ports and registers, fully enough to build a testbench from.
All times are in cycles of the clock that the port belongs to.

Ports
-----

All core and router ports are synchronous to ``core_clk`` and sampled on its
rising edge. Every core and router output is driven from a register, and every
input is registered at the edge, so no input reaches an output in the same
cycle. The ten handshake outputs (``core_reqN_ready``, ``core_rspN_valid``,
``rtr_req_valid`` and ``rtr_rsp_credit``) also pass an AND gate with a core
reset synchronizer's output, which holds them low through a core reset (see
`Resets`_). The AHB read data is selected from registers by the registered
address of the data phase.

.. list-table:: Core request ports (N = 0 to 3)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_reqN_valid``
     - in
     - 1
     - a request is offered
   * - ``core_reqN_ready``
     - out
     - 1
     - the engine takes the request offered in this cycle
   * - ``core_reqN_addr``
     - in
     - 52
     - word address
   * - ``core_reqN_id``
     - in
     - 8
     - requester ID, returned with the response
   * - ``core_reqN_tag``
     - in
     - 12
     - requester tag, returned with the response

.. list-table:: Core response ports (N = 0 to 3)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_rspN_valid``
     - out
     - 1
     - a response is offered
   * - ``core_rspN_ready``
     - in
     - 1
     - the core takes the response offered in this cycle
   * - ``core_rspN_id``
     - out
     - 8
     - requester ID of the request
   * - ``core_rspN_tag``
     - out
     - 12
     - requester tag of the request
   * - ``core_rspN_data``
     - out
     - 64
     - the word at the request's address, as the router returned it

.. list-table:: Router ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rtr_req_valid``
     - out
     - 1
     - one read is sent in this cycle (uses one read credit)
   * - ``rtr_req_addr``
     - out
     - 52
     - word address of the read
   * - ``rtr_req_tag``
     - out
     - 12
     - read tag, ``{generation[2:0], tile[2:0], bank[1:0], entry[3:0]}``
   * - ``rtr_req_credit``
     - in
     - 1
     - the router grants one read credit (one pulse, one credit)
   * - ``rtr_rsp_valid``
     - in
     - 1
     - one response arrives in this cycle (uses one response credit)
   * - ``rtr_rsp_tag``
     - in
     - 12
     - the read tag of the read being answered
   * - ``rtr_rsp_echo``
     - in
     - 28
     - bits 27 to 0 of that read's word address
   * - ``rtr_rsp_data``
     - in
     - 64
     - the data word
   * - ``rtr_rsp_credit``
     - out
     - 1
     - the engine grants one response credit (one pulse, one credit)

.. list-table:: AHB-Lite slave, clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs, synchronous to ``fab_clk``
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.125 GHz (0.888 ns)
   * - ``fab_clk``
     - in
     - 1
     - fabric clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion
   * - ``fab_rst_n``
     - in
     - 1
     - fabric domain reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable (0 in functional mode)
   * - ``test_mode``
     - in
     - 1
     - holds the synchronized resets inactive during shift (0 in functional mode)
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 17
     - scan chains (16 in the core domain, chain 16 in the fabric domain)

Both clocks run during every reset. ``scan_en`` and ``test_mode`` are 0
whenever the engine is used in functional mode, and the behaviour below holds
only then.

Core request and response handshake
-----------------------------------

A transfer happens on a rising edge of ``core_clk`` where valid and ready are
both high. The core may raise valid at any time and must hold the payload
stable while valid is high and ready is low. Valid may fall before the request
is taken; the request is then not taken. ``core_reqN_ready`` does not
depend on ``core_reqN_valid`` in the same cycle. The engine holds
``core_rspN_valid`` and its payload until the core takes it, except when the
port is fenced (below).

Two rules bind the cores, and the engine can deadlock if they are broken.

* A core accepts responses whether or not its own requests are being
  accepted.
* A core may hold ``core_rspN_ready`` low for any number of cycles, but must
  raise it again. A core that is halted or in reset is fenced off by software
  first (see `Port fence`_).

All ports share one waiter list per address. While a port holds its ready low,
every list that holds one of its waiters stops, and with them the response
store of each such tile, the response buffer, the response credits and the
other ports. The router then discards the responses that it cannot deliver
within its lifetime, and the engine sends those reads again (see `Router
link`_). Once the core takes responses again, every accepted request is
answered. A port that never raises its ready and is not fenced stops the
engine for good.

Every accepted request receives exactly one response on the response port of
the same number, carrying the request's ID and tag and the data of its address,
unless the port is fenced before the response is delivered.

Hashing
-------

Each request is sent to one of 32 banks, eight tiles of four banks, by a
seeded H3 hash of its word address. With five 52-bit seeds ``seed[k]``:

.. code-block:: none

   h[k]  = XOR over i of (addr[i] AND seed[k][i])     for k = 0 to 4
   bank  = {h[1], h[0]}
   tile  = {h[4], h[3], h[2]}

The reset value of ``seed[k]`` has exactly the bits ``k, k+5, k+10, ...`` (below
52) set, so that ``h`` folds the address in 5-bit groups and consecutive
addresses visit all 32 banks. The seeds in use are the committed seeds that
software reads back (see `Registers`_), except in the few cycles of a commit.
A request is hashed with the seeds in use in the cycle in which its port takes
it, and keeps that bank while it waits in the port.

Ordering and collisions
-----------------------

The engine takes requests in order on each port: a port's requests enter the
engine one at a time, oldest first. Between ports, the order is free except as
stated here.

.. list-table:: Collisions and their outcome
   :header-rows: 1

   * - case
     - outcome
   * - Two ports, one address, one cycle
     - Both requests hash to one bank. One of them is taken in that cycle and
       the other in a later cycle. The first one allocates an entry (or merges,
       if the address is already pending) and the second merges onto the same
       entry, unless the entry closed in between, in which case it allocates a
       new one. Which port goes first is free.
   * - Two ports, one (tile, bank), different addresses
     - One request per bank is taken in a cycle, so one of them waits at
       least a cycle. Which one goes first is free.
   * - One port, one address, back to back
     - Taken one per cycle. The first allocates (or merges), every later one
       merges, and the responses come back on that port in request order.
   * - Waiters of one entry
     - Handed to the response crossbar in the order in which their requests
       were taken into the bank. Waiters of one port are delivered in that
       order, which is their request order; between ports, delivery depends on
       each core's ready and its order is free.
   * - A hit in the cycle in which its entry closes
     - The request is appended to the closing entry and is answered by that
       response. The entry becomes free the cycle after.
   * - A request after its entry closed
     - Allocates a new entry and sends a new read.
   * - A miss when the bank has no free entry, or the tile has too few
       waiter slots
     - The request waits at the head of its port until room appears; the
       other ports go on.
   * - Seed commit under traffic
     - Requests taken before the new seeds take effect use the old seeds,
       also those that are still waiting in their port.
       For a while one address can then be pending in two banks at once, each
       with its own read. Every request is still answered once with its
       address's data; how many reads are sent is free. The router answers the
       two reads in its own order, so one port's responses for that address
       need not come back in request order.
   * - A response that matches nothing
     - Dropped and counted, and its response credit is returned (below).
   * - A second response for one read
     - Not allowed: the router sends exactly one response for each read. A
       second one is dropped while its entry has been allocated fewer than
       eight times since the read. At the eighth allocation the 3-bit
       generation has wrapped, and the response would close the new entry.
   * - A read whose response never arrives
     - Sent again with the same tag (see `Router link`_).

Router link
-----------

The router link is credit-based in both directions. The engine sends a read
only while it holds a read credit, and the router sends a response only while
it holds a response credit.

.. list-table:: Credit rules
   :header-rows: 1

   * - rule
     - value
   * - engine's reset release, from which ``CREDIT_DELAY``, the quiet time
       and the link skew count
     - cycle 3, where cycle 0 has the first ``core_clk`` edge that samples
       ``core_rst_n`` high
   * - credits held by each sender when it leaves reset
     - 0
   * - wait of each receiver after its own reset release before its first
       credit pulse (``CREDIT_DELAY``)
     - 32 cycles
   * - largest skew between the engine's and the router endpoint's reset
       release (the link's limit)
     - 16 cycles
   * - response credits granted by the engine after reset
     - 8, one pulse a cycle
   * - response credits returned
     - one pulse for every response that leaves the engine's response
       buffer, whether buffered, passed straight through or dropped
   * - read credits that the engine can hold
     - up to 63; the router must not grant more
   * - router's maximum response lifetime (the link's limit; the router
       discards a response that it cannot deliver within it)
     - 1,000 cycles from the read
   * - a read whose response has not arrived is sent again with its tag
     - 1,025 to 1,536 cycles after the earlier read, plus the wait for a
       credit
   * - quiet time after core reset (``QUIET_CYCLES``)
     - 1,024 cycles
   * - engine's share of the response credit loop (``rtr_rsp_valid`` on the
       pins to its ``rtr_rsp_credit`` pulse on the pins, no backlog)
     - 2 cycles
   * - router's share of that loop for one response a cycle
     - at most 6 cycles (8 credits in all)

Because the wait is longer than the largest skew, a credit pulse never reaches
a side that is still in reset. After every release of ``core_rst_n`` the engine
keeps all four request ports closed (ready low) for ``QUIET_CYCLES``. In that
time it grants its response credits and drops every response that arrives,
returning its credit, so a late response to a read from before the reset can
never match an entry allocated after it. A read tag holds a 3-bit generation
that is advanced at every allocation of an entry, and a response must match the
entry's generation and the low 28 bits of its address (``rtr_rsp_echo``);
otherwise it is dropped.

A read whose response never reaches the pins is sent again. Each tile notes a
read as answered when its response is on the ``rtr_rsp`` pins, and counts
``core_clk`` cycles in periods of 512 from its reset release. An entry whose
read is still unanswered at the third period end after the read was on the
pins is offered again with the same address and tag. By then the router has
discarded the earlier response, so it never holds two reads with one tag, and
each read still gets at most one response. A response that the engine has
taken is never followed by a second read, however long it then waits behind a
stalled port. Resent reads count in ``READS``. The arrival is judged on the
tag alone, so a response with the right tag and a wrong echo, which the
router's rules exclude, is dropped and still stops its read from being sent
again.

The response buffer holds 8 responses, so at most 8 response credits are
outstanding. A response is taken in every cycle in which one arrives.

The router latency is counted from the cycle in which ``rtr_req_valid`` is high
on the pins to the cycle in which its response's ``rtr_rsp_valid`` is high. A
read credit pulse on ``rtr_req_credit`` in cycle c lets a read onto the pins in
cycle c+2 at the earliest. The read credits that one read a cycle needs are
given in the integration notes (Rules for the router endpoint).

Fixed latencies
---------------

.. list-table:: Latency, no contention
   :header-rows: 1

   * - path
     - cycles
   * - ``rtr_rsp_valid`` on the pins to ``core_rspN_valid`` of its first waiter
     - 7 (the limit is 8)
   * - back-to-back hits from one port to one address
     - one taken every cycle
   * - ``core_reqN_valid`` taken to ``rtr_req_valid`` for a miss
     - 6

The response latency is counted pin to pin: cycle 0 is the cycle in which
``rtr_rsp_valid`` is high, and the first waiter's ``core_rspN_valid`` is high in
cycle 7, when the buffer is empty, the tile has room, and the response port is
idle and ready.

Throughput
----------

The engine takes four requests a cycle when they go to four distinct banks
and no tile receives more than one a cycle on average, with at most one miss a
cycle. It sends one read a cycle, and each tile delivers one waiter a cycle. A
tile offers a new read at most every second cycle, so reads reach one a cycle
when misses spread over at least two tiles. Likewise the engine takes one
response a cycle when the responses spread over at least two tiles. One tile
alone takes one one-waiter response every second cycle, because each of its
four response store entries is held for eight cycles from its dispatch. A
burst of
four requests a cycle into one tile is taken at full rate until its waiter
slots reach their reserve, and then at the rate at which that tile delivers.

A tile has 48 waiter slots, of which 12 are a reserve for requests already
granted, so 36 hold waiters. A waiter lives for the router's latency plus
about 10 cycles, so one tile sustains 36 / (latency + 10) waiters a cycle, and
four tiles in the power-virus pattern sustain four requests a cycle for a
router latency up to 26 cycles. Entries set the other limit. A bank that
receives a request every cycle grants only while four of its entries are free
(three for requests already granted, one for the request at hand), so it holds
``ENTRIES_PER_BANK - 4`` pending entries. An entry is pending for the router's
latency plus about 6 cycles, and the power-virus pattern allocates in a hot
bank once every 4 cycles, so full throughput holds for a router latency up to
``4 * ENTRIES_PER_BANK - 22`` cycles: 10 cycles at the smallest setting of 8, 26
at 12. The engine is built with 8, so at a router latency of 26 cycles, where
the throughput goals are measured, the power-virus pattern runs below four
requests a cycle.

Port fence
----------

Software fences off a core by clearing its bit in ``PORT_ENABLE``. Once the
change reaches the core domain:

* the request port stays not ready;
* requests already taken are still processed, and every waiter for the port
  that reaches its output stage is discarded and counted in
  ``DISCARDED_WAITERS``; ``core_rspN_valid`` falls even if a response was being
  offered;
* ``OUTSTANDING[N]`` counts the port's taken but undelivered requests, and
  falls with every delivery or discard.

Setting the bit again takes effect only once ``OUTSTANDING[N]`` is zero, so a
core restarted behind a fence never receives a response to a request from
before it. ``CORE_STATUS`` shows the fence in progress.

Registers
---------

The AHB-Lite slave is in the fabric domain. It supports 32-bit transfers only.
A transfer with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` not zero
ends with an ERROR response (two cycles, the first with ``ahb_hreadyout`` low).
Offsets below 0x100 that no register uses read as 0 and ignore writes, with an
OKAY response. Bits that the tables do not name read as 0 and ignore writes.
Offsets from 0x100 up that no register uses are served as core-domain
registers: they read as 0 through the handshake below. Fabric-domain registers answer without wait states. Core-domain
registers (offset 0x100 and up) are read through a handshake between the
clocks, which inserts wait states, and are read only; writes to them are
ignored. While the core domain is in reset, every access to offset 0x100 and
up ends with ERROR, after up to four wait states, and so does a core-domain
read that was waiting when the core reset began. The wait lets an access that
arrives just as the core reset ends be served, because the fabric sees the end
of a core reset up to three of its cycles late.

.. list-table:: Fabric-domain registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x5243_4501
     - identification
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``COMMIT``: writing 1 copies the staged seeds into the committed
       seeds and sends them to the core domain; reads as 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``COMMIT_BUSY``: a configuration transfer is in flight or waiting;
       bit 1 ``CORE_DOWN``: the core domain is in reset, as seen in the fabric
       domain
   * - 0x00C
     - ``PORT_ENABLE``
     - RW
     - 0xF
     - bits 3 to 0 request port enables. A write sends the configuration to the
       core domain
   * - 0x010 + 8k
     - ``SEED_STAGE_LO[k]``, k = 0 to 4
     - RW
     - seed k bits 31 to 0
     - staged seed, low word
   * - 0x014 + 8k
     - ``SEED_STAGE_HI[k]``
     - RW
     - seed k bits 51 to 32
     - staged seed, bits 19 to 0 hold seed bits 51 to 32
   * - 0x040 + 8k
     - ``SEED_LO[k]``
     - RO
     - as the stage
     - committed seed, low word
   * - 0x044 + 8k
     - ``SEED_HI[k]``
     - RO
     - as the stage
     - committed seed, high bits

The committed seeds and ``PORT_ENABLE`` form the configuration, whose
authority is the fabric domain. The configuration is sent to the core domain as
one atomic copy. ``COMMIT_BUSY`` is set from a commit or a ``PORT_ENABLE``
write until the core domain has acknowledged a copy that contains it. The
fabric sends the configuration again after either domain leaves reset, so the
seeds in use always equal the committed seeds that software reads, once
``COMMIT_BUSY`` is clear.

.. list-table:: Core-domain registers (read only)
   :header-rows: 1

   * - offset
     - name
     - meaning
   * - 0x100
     - ``CORE_STATUS``
     - bits 3 to 0 effective port enables, which the quiet time does not
       clear; bits 7 to 4 fence in progress
       (enable written 1 but ``OUTSTANDING`` not yet zero); bit 8 quiet time
       running; bit 9 a configuration has arrived since the core reset
   * - 0x110 + 4N
     - ``OUTSTANDING[N]``
     - taken but undelivered requests of port N (10 bits)
   * - 0x120
     - ``REQUESTS``
     - requests taken, all ports. Reading this register first copies all nine
       counters into the snapshot, and returns the new snapshot's value
   * - 0x124
     - ``MERGES``
     - requests that hit a pending entry (snapshot)
   * - 0x128
     - ``ALLOCATIONS``
     - requests that allocated an entry (snapshot)
   * - 0x12C
     - ``READS``
     - reads sent to the router, resent reads included (snapshot)
   * - 0x130
     - ``RESPONSES``
     - responses taken from the router, dropped ones included (snapshot)
   * - 0x134
     - ``WAITERS_DELIVERED``
     - responses delivered on the core response ports (snapshot)
   * - 0x138
     - ``STALL_CYCLES``
     - sum over ports of cycles with request valid high and ready low
       (snapshot)
   * - 0x13C
     - ``DROPPED_RESPONSES``
     - responses dropped, in the quiet time or for want of a match
       (snapshot). A response that matches nothing is counted when its tile
       drops it, after any wait in the response buffer, so a snapshot can hold
       it in ``RESPONSES`` and not yet here
   * - 0x140
     - ``DISCARDED_WAITERS``
     - waiters discarded at fenced ports (snapshot)

Counters are 32 bits, wrap, and are cleared only by the core reset.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock through a two-stage synchronizer. The logic behind it uses synchronous
reset from the synchronizer's output, so a reset acts on the clock edges while
it is held.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 5 ``fab_clk`` cycles, whichever is longer
     - the core synchronizer (2 edges), the registered reset into each tile
       (1), the clearing edge of every gated register (1), and the fabric
       domain's two-stage copy of the core reset plus the edge on which the
       fabric side of each handshake returns to idle (3 ``fab_clk`` edges,
       with one more for the unknown phase)
   * - ``fab_rst_n``
     - 5 ``fab_clk`` cycles and 16 ``core_clk`` cycles, whichever is longer
     - the fabric synchronizer (2 edges), the clearing edge (1), and the core
       domain's two-stage copy of the fabric reset plus its clearing edge

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears every core-domain register: tables, waiter slots, buffers,
       credits, counters, ``OUTSTANDING`` and the core copy of the
       configuration (seeds to their reset value, every port disabled until
       the configuration arrives). While it is held, request ports are not
       ready, no response is offered, no read is sent and no credit is
       granted, at every ``core_clk`` edge from the first, because a
       synchronizer's output gates those outputs and falls with
       ``core_rst_n`` (one synchronizer for the core ports, a second beside
       the router pins for the router link). In the fabric domain, ``CORE_DOWN`` rises, a waiting core-domain
       read ends with ERROR, a configuration transfer in flight is abandoned,
       and accesses to core-domain registers end with ERROR. After release the
       fabric sends the configuration again (``COMMIT_BUSY`` is set until it is
       acknowledged), and the quiet time and the credit delay start.
   * - ``fab_rst_n``
     - Clears every fabric-domain register to its reset value, staged and
       committed seeds and ``PORT_ENABLE`` included. From the first ``fab_clk``
       edge of the reset the AHB slave drives ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY, and it takes no transfer until the synchronized
       release, two ``fab_clk`` edges after ``fab_rst_n`` rises. The core domain goes on with its configuration, and its half
       of each handshake returns to idle. After release the fabric sends its
       reset configuration, so the seeds in use return to their reset value
       and every port is enabled, subject to the fence rule.

An access in the first cycle after a reset ends is served normally, within the
rules above: a request is not taken during the quiet time, and an AHB access
to a core-domain register in the first cycle after the core reset ends waits
for the handshake.
