Massasauga-RCE microarchitecture
================================

The engine is eight identical combining tiles (``rce_tile``) under a shared top
(``rce_engine``). The top takes requests at the west, hashes them to a
(tile, bank) pair and broadcasts the winners down a spine between the two rows
of tiles. Each tile looks the request up in its pending-read table, appends a
waiter and, on a miss, marks the entry for a read. Reads leave at the east
through an 8-to-1 arbiter. Responses enter at the east, are dispatched to the
tile named in their tag, and each tile walks the waiter list and hands the
waiters to the top's response crossbar, which returns them at the west.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ENTRIES_PER_BANK``
     - 8 (accepted 8 to 16, set from the first synthesis)
     - pending-read entries in each bank
   * - ``SLOTS``
     - 48
     - waiter slots in each tile
   * - ``QUEUE_DEPTH``
     - 3
     - waiters queued in a tile for each response port
   * - ``STORE_DEPTH``
     - 4
     - responses held in a tile's drain
   * - ``RSP_BUFFER``
     - 8
     - responses held in the top's ingress
   * - ``OUT_DEPTH``
     - 4
     - waiters held in each response port's output stage
   * - ``QUIET_CYCLES``
     - 1024
     - quiet time after core reset
   * - ``CREDIT_DELAY``
     - 32
     - wait before the initial response credits

Request path
------------

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - 0
     - west, ``rce_core_port``, ``rce_hash``
     - request hashed from the pins and taken into the 2-entry skid buffer,
       with its tile and bank beside the word
   * - 1
     - west, ``rce_core_port``, ``rce_req_xbar``
     - the head's tile and bank selected with its word, arbitration of the
       four heads over the 32 banks against the tiles' room flags, broadcast
       register with a valid for each lane in each tile and a request bit for
       each bank in each tile
   * - 2
     - spine to tile
     - broadcast registered at the tile's input
   * - 3
     - tile, ``rce_lane_select``, ``rce_bank``
     - bank cycle: lane select, compare against every entry, hit or free
       entry, waiter slot taken from the free list, tail updated, link of the
       old tail written; a miss allocates the entry and sets its read-pending
       bit
   * - 4
     - tile
     - waiter data written; the read select may register the new entry as
       its offer
   * - 5
     - spine, east, ``rce_read_arb``
     - offer granted, ``rtr_req`` registered at the east edge
   * - 6
     - east pins
     - ``rtr_req_valid`` high

Each core port hashes a request once, on its way from the pins into the skid
buffer, and writes the tile and bank into the skid word's slot with the
request. The read slot then selects a finished target beside the head word, so
the request crossbar never hashes, and the 52-bit XOR trees and their seeds stay
out of the loop from the read slot through the arbitration back to the skid
count. Run e07 had that loop as its worst path with the hash behind the head
mux, and run e09, with a hash on each skid word, still had the skid word
through the hash into the bank request bits. The engine thus has four hashes,
one a port. The hash now sits in the port's input paths, in the same cycle as
the pins' input delay: in the synthesized netlist at the slow corner, before
placement, it adds seven cells and 174 ps between an address pin and the
stored bank.

A request is hashed with the seeds in use in the cycle in which it is taken,
and keeps that target while it waits at the head. For example, a request that
waits for room in its bank while a new commit arrives still goes to the bank
of the old seeds, which the interface allows for a seed commit under traffic.

Response path
-------------

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - 0
     - east, ``rce_rsp_ingress``
     - response on the pins, registered at the edge; its tile's dispatch
       valid registered (buffer empty, tile has a store credit)
   * - 1
     - spine to tile
     - passed straight to the dispatch bus and registered at the tile's
       input
   * - 2
     - tile, ``rce_bank``, ``rce_drain``
     - bank cycle: entry closed by tag, generation and echo checked, head and
       tail read (the tail after any append in this cycle); the response
       stored
   * - 3
     - tile, ``rce_drain``
     - head waiter and its link read, waiter pushed into its port's queue,
       push pulse registered to the top
   * - 4
     - west, ``rce_rsp_xbar``
     - the port granted to the tile, grant registered
   * - 5
     - tile
     - the granted queue word and its response data registered onto the
       port's spine bus
   * - 6
     - spine, west
     - the AND-OR chain combines the tiles' buses; the waiter is written into
       the port's output stage
   * - 7
     - west pins
     - ``core_rspN_valid`` high

One spare register stage may be added on the push or on the port bus (not on
the dispatch) if placement needs it, which makes 8 cycles, the limit.

Flow control
------------

A tile's room flags are registered at the end of cycle t and steer the
arbitration of cycle t+1. Requests granted in cycles t-1, t and t+1 can still
reach the tile. Each flag is computed from the state at the start of the bank
cycle less the requests in the bank cycle, counting every request as an
allocation:

* ``room_entry[b]``: free entries of bank b, less 1 if bank b has a request in
  this cycle, is at least 3;
* ``room_slot``: free waiter slots, less the requests in this cycle, is at
  least 12.

The top therefore never sends a request that finds no entry or no slot, and a
tile asserts this.

The drain's response store uses credits instead of flags. The ingress holds
``STORE_DEPTH`` credits for each tile, spends one for each response it
dispatches to that tile, and gets one back for every ``dsp_credit`` pulse.
The ingress chooses each cycle's dispatch at the end of the cycle before,
from the response arriving at the pins, the buffer and the credits as they
will stand, and registers it as one ``dsp_valid`` per tile. A tile therefore
takes the dispatch bus on its own valid and needs no compare of the tag at its
pins.

The response crossbar counts, for each (port, tile), the waiters queued in the
tile (``wq_push`` adds one, a grant takes one), and holds ``OUT_DEPTH`` credits
for each port's output stage (a grant spends one, a delivery or discard returns
one). It grants a port to one tile a cycle with a queued waiter, round robin,
and may grant the same tile on consecutive cycles. A queue of 3 covers the
round trip from push to pop (push in cycle t, pop in t+2) without looking at
the pop of the current cycle, so the grant arriving from across the spine feeds
no logic in the walk, and an output stage of 4 covers the round trip from grant
to credit return.

The read arbiter holds the read credits. It grants one tile's offer a cycle,
round robin, only while it holds a credit, and does not grant the same tile in
the cycle after a grant, because that tile's offer register still shows the
granted entry then.

Tile ports
----------

All tile outputs are registered in the tile. All inputs from the top are
registered at the top's side (broadcast, dispatch valid and grant registers),
except ``tile_id``, which is tied, and the dispatch word, which the ingress
selects from its edge register and buffer with registered selects. The top
decodes the tile number of each request and response into the valids that it
sends, so ``req_valid`` and ``dsp_valid`` reach only the tile they are for.
It also decodes the bank of each granted lane into ``req_bank_valid``, which
is the OR over the tile's lanes of ``req_valid`` and a match of ``req_bank``.
The tile opens its bank address gates and counts its takes from the free list
on these bits without decoding the lanes first, and keeps ``req_valid`` and
``req_bank`` to steer each lane's address, ID and tag into its bank and slot.
The two encodings must agree, and the tile asserts that they do. For example,
if lane 2 carries a request for bank 1 and lane 0 one for bank 3, the tile sees
``req_valid`` 0101 and ``req_bank_valid`` 1010 (bit 3 first), and bank 1 takes
the first free slot and bank 3 the second.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's core reset synchronizer; registered
       once more inside the tile
   * - ``tile_id``
     - in
     - 3
     - the tile's number, tied at the top, used in the read tag
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains (``scan_out`` tied low in the RTL, stitched in the layout)
   * - ``req_valid``
     - in
     - 4
     - broadcast lane N (from port N) holds a request for this tile
   * - ``req_bank_valid``
     - in
     - 4
     - some lane holds a request for bank b of this tile
   * - ``req_bank``
     - in
     - 4 x 2
     - lane N's bank
   * - ``req_addr``
     - in
     - 4 x 52
     - lane N's word address
   * - ``req_id``
     - in
     - 4 x 8
     - lane N's requester ID
   * - ``req_tag``
     - in
     - 4 x 12
     - lane N's requester tag
   * - ``room_entry``
     - out
     - 4
     - bank b can take a request granted in the next cycle
   * - ``room_slot``
     - out
     - 1
     - the tile can take four requests granted in the next cycle
   * - ``ev_alloc``, ``ev_merge``
     - out
     - 4, 4
     - bank b allocated an entry, or merged a request, in its last bank cycle
   * - ``rd_valid``, ``rd_addr``, ``rd_tag``
     - out
     - 1, 52, 12
     - the tile's read offer
   * - ``rd_grant``
     - in
     - 1
     - the offer shown in the previous cycle was sent
   * - ``dsp_valid``
     - in
     - 1
     - the dispatch bus holds a response for this tile
   * - ``dsp_tag``, ``dsp_echo``, ``dsp_data``
     - in
     - 12, 28, 64
     - response dispatch bus, shared by all tiles
   * - ``dsp_credit``
     - out
     - 1
     - one response-store entry was freed
   * - ``arv_valid``
     - in
     - 1
     - a response for this tile was on the router pins three cycles ago
   * - ``arv_tag``
     - in
     - 9
     - generation, bank and entry of that response's tag, shared by all tiles
   * - ``ev_drop``
     - out
     - 1
     - a dispatched response matched no entry and was dropped
   * - ``wq_push``
     - out
     - 4
     - a waiter was pushed into port N's queue
   * - ``wq_grant``
     - in
     - 4
     - port N's bus is granted to this tile in this cycle
   * - ``wtr_valid``
     - out
     - 4
     - port N's bus carries a waiter; all fields of a port are zero unless
       valid
   * - ``wtr_id``, ``wtr_tag``, ``wtr_data``
     - out
     - 4 x 8, 4 x 12, 4 x 64
     - port N's waiter: requester ID, tag and the response's data

Tile units
----------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``rce_lane_select``
     - for each bank, the one valid lane addressed to it (the top sends at
       most one)
   * - ``rce_bank`` (x4)
     - ``ENTRIES_PER_BANK`` entries of valid, generation, address, head, tail,
       read-pending and a resend timer; lookup and insert in one cycle, close
       by index
   * - ``rce_waiter_store``
     - 48 slots of ID, tag, port and link; four appends and one walk read a
       cycle; the free list, four takes and one return a cycle
   * - ``rce_read_select``
     - round-robin pick of one read-pending entry, registered as the offer
   * - ``rce_drain``
     - the response store, the walk of one waiter a cycle, the per-port
       queues and the registered port buses
   * - ``rce_tile_status``
     - registered room flags and event pulses

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``rce_core_port`` (x4)
     - request skid buffer (2) with each word's tile and bank, response output
       stage (4), port fence and ``OUTSTANDING`` count
   * - ``rce_hash`` (x4)
     - H3 hash of a word address to tile and bank, one in each core port on
       the request pins
   * - ``rce_req_xbar``
     - arbitration of the four heads over the 32 banks, broadcast register,
       lane valids and bank request bits for each tile
   * - ``rce_rsp_xbar``
     - per-port grant of one tile a cycle, waiter counts and output credits,
       grant registers, and the AND-OR chain of the port buses
   * - ``rce_read_arb``
     - 8-to-1 round-robin read grant, read credits, ``rtr_req`` register
   * - ``rce_round_robin``
     - the round-robin pick of ``rce_read_arb`` and of each port of
       ``rce_rsp_xbar``: the lowest request above the last grant, else the
       lowest request
   * - ``rce_rsp_ingress``
     - edge register, 8-entry response buffer, dispatch of the oldest response
       whose tile has a store credit (chosen a cycle ahead, one dispatch valid
       per tile), quiet time, initial and returned response credits
   * - ``rce_ahb_regs``
     - AHB-Lite slave, configuration and its transfer to the core domain, the
       read handshake for core-domain registers
   * - ``rce_counters``
     - event counters, snapshot and core-domain register read mux
   * - ``rce_sync``, ``rce_reset_sync``, ``rce_handshake``, ``rce_clock_gate``
     - wrappers of the synchronizer, reset synchronizer, request and
       acknowledge handshake, and the kit's clock gate

Clock gating and reset
----------------------

Every group of registers that is written only now and then (a table entry, a
waiter slot, a queue word, a response-store entry, a buffer word) sits behind
its own ``rce_clock_gate``, whose enable includes the synchronous reset, so a
reset clears valid bits, read-pending bits and the free list whatever the gates
were doing. The gate's test enable is ``scan_en``.

A gate's clock pin sits ahead of its registers in the clock tree, so its
enable has less time than a data input. In the tile, an enable that starts at
an input pin is therefore the pin, at most one AND or OR with a register or
with logic of registers only, and the reset. The bank address gates use
``req_bank_valid``, the lane gates ``req_valid``, and the response store
gates the registered free entry alone: ``dsp_valid`` selects the store's and
the dispatch registers' next value in the data path. The read offer registers are
clocked on ``rd_grant``, or on a pending read while no offer stands, and hold
their value in the data path when the select finds nothing.

ASAP7's scan flops have no asynchronous reset. The logic therefore uses
synchronous reset from ``rce_reset_sync``, whose own flops are the only ones
with an asynchronous reset and are left out of the scan chains, as are the
stages of every ``rce_sync``. ``test_mode`` holds the synchronized resets
inactive during shift.

The top registers the synchronized core reset twice, once for each strip.
``west_rst_n_q`` resets the core ports, the request and response crossbars,
the counters and the core side of the AHB block, and ``east_rst_n_q`` resets
the read arbiter and the response ingress. The two
registers always hold the same value, so both carry a keep attribute.
Without it synthesis merges them into one, and one strip's reset then crosses
the whole spine. The tiles register the synchronizer's output themselves and
leave reset on the same edge. Those registered copies clear the port and link
registers only from the second edge of a reset, so the ten handshake outputs
are ANDed with a synchronizer's output itself, which falls with
``core_rst_n``. The eight core port outputs take ``u_core_reset_sync`` in the
west strip. ``rtr_req_valid`` and ``rtr_rsp_credit`` take a second
synchronizer of ``core_rst_n``, ``u_core_reset_sync_east``, placed beside the
router pins, so that their gate does not cross the spine. It may release one
edge before or after the first; either way it is released before the
registers behind those two outputs, which leave reset one edge after the
first synchronizer, can raise them. Both synchronizers carry a keep
attribute, since synthesis would merge them.

Resend timer
------------

The response ingress reports every response on the router pins to its tile
(``arv_valid``, ``arv_tag``), and the tile registers the report at its input.
Each bank entry keeps an answered bit and a two-bit age. The age clears when
the entry's read is granted and steps at each end of the tile's 512-cycle
period while the read is out and unanswered. At the third step the entry's
read-pending bit is set again, so the read select offers the same address and
tag once more, 1,025 to 1,536 cycles after the earlier read was on the pins.
The router discards a response after 1,000 cycles, and the report reaches the
bank 3 cycles after the response was on the pins, so a resent read never has
an earlier response still on its way.
