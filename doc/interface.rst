Interface
=========

The combiner takes tile requests from 16 PE rows, issues one AXI4 read per
tile and multicasts the returned tile to the rows that asked for it. Its
behaviour at the ports and in the ring registers is given here fully enough
for a testbench written from this page alone to judge each port in each
cycle. Where two requests can meet on one tile, set, way, fetch slot,
staging slot, credit or the response tree, the outcome is given below, or
the order is stated to be free.

Conventions
-----------

* All ports except the ring and the asynchronous resets belong to
  ``core_clk``. Inputs are sampled on the rising edge, and outputs change
  just after it.
* An input presented in cycle 0 is captured at the end of cycle 0. A
  register loaded at the end of cycle ``n`` drives its output in cycle
  ``n+1``.
* Leaf ports are packed vectors indexed by row. Row ``r`` owns bit ``r`` of
  a one-bit port and bits ``[w*r+w-1 : w*r]`` of a ``w``-bit port.
* A tile is 256 bytes, named by its tile number ``tile[31:0]``, which is
  address bits 39:8. The bank of a tile is ``tile[1:0]``, its set is
  ``tile[8:2]`` and its tag is ``tile[31:9]``.
* A beat is 128 bits. Slice ``s`` of a beat is bits ``[32*s+31 : 32*s]``.
* ``W`` is the window stored in the tile's bank (ring register ``window``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``leaf_req_valid``
     - in
     - 16
     - row presents a request in this cycle
   * - ``leaf_req_tile``
     - in
     - 16 x 32
     - tile number of the request
   * - ``leaf_req_slice``
     - in
     - 16 x 2
     - slice of each beat that the row wants
   * - ``leaf_ack_valid``
     - out
     - 16
     - answer to the request presented 6 cycles earlier
   * - ``leaf_ack_retry``
     - out
     - 16
     - with ``leaf_ack_valid``: 1 retry, 0 accept
   * - ``leaf_credit``
     - in
     - 16
     - one-cycle pulse when the row's tile buffer is free again
   * - ``leaf_rsp_valid``
     - out
     - 16
     - a beat of a tile for this row
   * - ``leaf_rsp_last``
     - out
     - 16
     - with ``leaf_rsp_valid``: the 16th beat
   * - ``leaf_rsp_data``
     - out
     - 16 x 32
     - the row's slice of the beat
   * - ``leaf_rsp_tile``
     - out
     - 16 x 32
     - tile number of the beat
   * - ``leaf_rsp_error``
     - out
     - 16
     - the beat is not good data (see Errors)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``axi_arid``
     - out
     - 5
     - ``{bank[1:0], staging_slot[2:0]}``
   * - ``axi_araddr``
     - out
     - 40
     - ``{tile, 8'h00}``
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - constant 15, 4 and INCR (1), for one 16-beat burst of 16-byte beats
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake
   * - ``axi_rid``
     - in
     - 5
     - ID of the read that the beat belongs to
   * - ``axi_rdata``
     - in
     - 128
     - beat data
   * - ``axi_rresp``
     - in
     - 2
     - beat response, OKAY (0) or an error
   * - ``axi_rlast``
     - in
     - 1
     - last beat of the burst
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``ring_si``, ``ring_so``
     - in, out
     - 1, 1
     - ring serial data
   * - ``ring_capture``, ``ring_shift``, ``ring_update``
     - in
     - 1 each
     - ring operations, sampled on ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25, 25
     - one bit per scan chain (see Test ports)

Requests
--------

A row presents a request by raising ``leaf_req_valid`` for one cycle with
``leaf_req_tile`` and ``leaf_req_slice``. It may present a request in every
cycle. Each request presented outside reset is answered exactly 6 cycles
later by ``leaf_ack_valid`` on the same row, with ``leaf_ack_retry`` at 0
for accept and 1 for retry. ``leaf_ack_valid`` is low in any cycle that does
not answer a request. Answers therefore keep request order and carry no tag.

An accepted request is answered by exactly one delivery of its tile to its
row (see Responses). A retried request has no effect. A row must present a
retried request again, unchanged, until it is accepted. It may present other
requests meanwhile.

A request is retried for one of these causes, checked in this order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cause
     - Case
   * - crossbar
     - another row won the tile's bank in this cycle (see Arbitration)
   * - waiting
     - the row is already waiting on the tile's live entry
   * - issued
     - the tile has a live entry whose read has been issued
   * - held
     - the bank keeps a way of the set, or its last free fetch slot, for the
       tile of its fairness hold (see Fairness)
   * - set full
     - the tile has no live entry and both ways of its set are live
   * - slots full
     - the tile has no live entry and all ``FETCH_SLOTS`` fetch slots
       of its bank are in use

A request that meets none of these is accepted. It merges into the tile's
live entry if there is one whose read has not been issued, and allocates a
new entry otherwise. The cause of a retry is not visible at the ports.

An entry is live from the cycle that allocates it until the last beat of its
multicast has been read from staging. ``FETCH_SLOTS`` is 24.

Arbitration
~~~~~~~~~~~

Each bank takes one request per cycle. Among the rows whose requests in one
cycle name the same bank, the bank's round-robin pointer picks one. The
pointer moves to the row after the winner each time the bank is given a
request, whatever the bank then answers. All other rows that named that bank
in that cycle are retried (cause crossbar).

The pointer alone can pass over a row that presents in other cycles than the
rows that win. To avoid this, the crossbar also keeps a turn for each bank:

* A row that loses its bank waits there until it wins it.
* When no row has the turn, the next waiting row after the row that last
  had it, in row order, takes it one cycle later.
* When the row with the turn wins the bank, the turn passes to the next
  waiting row after it in row order (row 15 is followed by row 0).
* The row with the turn wins over the pointer. A request of the row that
  holds the bank's fairness hold, for the hold's tile, also wins over the
  pointer, and alternates with the row with the turn when both present (see
  Fairness).
* A row starts to wait in the cycle after the one in which it lost. A turn
  therefore does not pass to a row that lost in the same cycle.
* A core reset clears the turns and the waiting rows, and sets each bank's
  pointer and its last turn to row 0.

A row that lost its bank therefore gets the turn after at most 15 other
turns, and then wins the bank at its first or second presentation.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Two or more rows, same bank, same cycle
     - one is taken by the arbiter, the others are retried
   * - Same tile, consecutive cycles, different rows
     - the later request sees the earlier one's entry as if it had been
       decided long before. If the earlier allocated, the later merges,
       and the reverse
   * - Same row, same tile, consecutive cycles
     - the first is decided normally. The later one is retried (waiting) if
       the first was accepted
   * - Same set, different tiles, consecutive cycles
     - the later request sees the earlier one's allocation of a way
   * - Request and the issue of the tile's read
     - A request presented up to ``W + 2`` cycles after the request that
       allocated the entry merges. A request presented 6 or more cycles
       after ``axi_arvalid`` first rose for the tile is retried (issued).
       One presented in between may merge (and be delivered with that tile)
       or be retried (issued), and the outcome is free
   * - Request and the end of an entry
     - The end frees the entry's tile, way and fetch slot in the same cycle.
       A request presented in cycle ``L - 7`` or later, where ``L`` is the
       cycle of the entry's last beat at the leaves, sees the entry ended,
       with its way and fetch slot free. An earlier one sees it live
   * - Last free fetch slot or way, two rows in consecutive cycles
     - the earlier request takes it; the later is retried

The lookup behaves as if each bank decided its requests one at a time in the
order in which its arbiter took them.

Fairness
~~~~~~~~

A bank whose fetch slots or set ways are all live could refuse some rows for
as long as traffic lasts, and a tile that one row allocates again as each
multicast of it ends could keep another row retried as issued. To bound
this, each bank passes a hold from row to row. Release 1.3 differs as the
end of the section states.

* A row is refused at a bank when a request of it that reached the bank is
  retried for cause issued, held, set full or slots full. A refused row waits
  at that bank until one of its requests is accepted there.
* When no row holds the hold, the first row refused for cause issued, set
  full or slots full records it. Once that row has been refused for these
  causes 4 times, counting the refusal that recorded it, the hold becomes
  active. The tile of the refusal that makes the hold active is the hold's
  tile.
* While the hold is active, a request that would allocate is retried
  (held) if its tile is in the set of the hold's tile, or if fewer than two
  fetch slots of the bank are free, unless it is the holding row's request
  for the hold's tile. The hold thereby keeps its tile's set and one fetch
  slot for that tile, and other allocations go on, the holding row's own
  for other tiles too. Merges go on.
* The hold passes when its row is accepted at the bank. Once the hold is
  active, only an acceptance for the hold's tile passes it, and an
  acceptance of another tile leaves it as it is (the row then no longer
  waits, but keeps the hold). It passes to the next
  waiting row after its row in row order (row 15 is followed by row 0), as a
  record with 3 refusals counted, so that the new row's next refusal makes
  it active with that refusal's tile. A retry of that row as waiting leaves
  the record as it is. If no other row waits, the hold is released.
* A core reset clears the hold and every waiting row.

Every change of the hold comes from the bank's decision on one request, and
the bank applies it to the next request that it decides. An activation is
always the decision on a refused request of the hold's own row. The crossbar
registers the bank's hold once more and takes the hold's tile from the
request that it sent to the bank, so it sees the change later. A request
presented in cycle ``q`` is arbitrated with the hold as the decisions on the
requests presented up to cycle ``q - 4`` left it.

While that hold is active, a request of the holding row for the hold's tile
wins its bank over the round-robin pointer. Its other requests are
arbitrated as any other row's. When such a request meets a request of
another row that has the bank's turn (Arbitration) in the same cycle, the
two alternate: the holder wins the first such meeting after a core reset,
and each later meeting goes to the other side than the one before. The
loser is retried (cause crossbar) and waits for the turn as any loser.

A change made by the decision on a request presented in cycle ``p`` reaches
the crossbar with the requests presented in cycle ``p + 4``. The requests
presented in cycles ``p + 1`` to ``p + 3`` are still arbitrated with the
hold as it was before. After an activation, the holder's request for the
hold's tile wins in the crossbar from cycle ``p + 5`` on, because the
crossbar compares the rows' requests with the hold's tile one cycle after it
sees the hold. After a passing or a release, the previous holder's request
for the hold's tile still wins there up to cycle ``p + 3``, and the bank
decides it as it decides any request.

The bounds, for every traffic pattern and every window from 6 to 255, given
that every row presents each retried request again until it is accepted:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Bound
   * - row with the turn
     - wins its bank at its first or second presentation, however the
       holding row presents
   * - holding row, hold's tile
     - from cycle ``p + 5`` on, where ``p`` is the cycle of the request whose
       refusal made the hold active, wins its bank at its first or second
       presentation of that tile. Once a fetch slot and a way of the tile's
       set are free, no other request can take them, so that presentation
       is accepted
   * - row retried as issued
     - waits and takes the hold like a row refused an allocation. With the
       hold active on the issued tile, no other row can allocate that tile
       again, so the row allocates it itself once the live entry ends
   * - waiting row
     - gets the hold after at most 15 other holds. A hold that has passed is
       made active by its row's first request that the bank refuses, or
       passes on at its row's first acceptance
   * - one row's several requests at one bank
     - free order. The turn and the hold count a row's presentations, not
       its requests, so a row that presents other requests at the bank
       between the presentations of a refused request chooses which of them
       uses a win

Release 1.3 follows the same rules with the differences below, which leave
two known faults (Design review, RF-2 and RF-3):

* A retry for cause issued is not a refusal, so such a row does not wait.
* The hold has no tile. While it is active, every allocation of the holding
  row goes on, and every allocation of another row in the bank is retried
  (held).
* The hold passes at any acceptance of its row, and is active at once for
  the next waiting row.
* The holding row wins its bank in the crossbar with every request, ahead
  of the turn, from cycle ``p + 4`` on, where ``p`` is the cycle of the
  request whose decision made the hold active for that row.

Reads
-----

A new entry waits for its window. It becomes due ``W`` cycles after it was
allocated, where ``W`` is the stored window in force at its allocation, and
it stays due however the window changes later. Each bank issues its due entries
oldest first (by allocation), each as one AXI read once one of its 8 staging
slots is free. With no other read waiting and ``axi_arready`` high, the read
of a tile appears on AR between ``W + 4`` and ``W + 8`` cycles after the
request that allocated it was presented. The design's figure is ``W + 6``.

``axi_arvalid`` stays high with its address and ID unchanged until
``axi_arready`` is seen high. The four banks share AR round-robin: each read
placed on AR comes from the first bank with a read waiting after the bank of
the read placed before it (bank 0 first after a core reset). ``axi_arid``
is ``{bank, staging_slot}``, so at most 32 reads are outstanding and no ID is
used twice while its read is outstanding.

The R channel may interleave beats of different reads. The beats of one read
come in address order, the 16th with ``axi_rlast``. An ID is outstanding
from its AR handshake to the beat with ``axi_rlast``. ``axi_rready`` is 1 in
every cycle outside reset, because each outstanding read already holds its
staging slot. A beat whose ``axi_rid`` names no outstanding read is dropped.

Responses
---------

When all 16 beats of a tile are staged, the bank asks the root of the
response tree to multicast it to every row in the tile's leaf mask (the rows
whose requests it accepted for that entry). Each row holds one credit, which
stands for its one-tile buffer. The root grants the multicast when every row
in the mask holds its credit, and takes those credits. With the tree idle
and every row of the mask holding its credit, the first beat reaches the
rows 15 cycles after the tile's last beat on R (``axi_rlast``).

The granted tile arrives at each row in its mask as 16 beats in consecutive
cycles, beat 0 first, with ``leaf_rsp_valid`` high in each and
``leaf_rsp_last`` high in the 16th. ``leaf_rsp_data`` carries the row's
slice of the beat, and ``leaf_rsp_tile`` the full tile number. Rows outside
the mask see ``leaf_rsp_valid`` low. There is no ready signal, and a row must
take each beat in its cycle.

The tree streams one tile at a time. The root makes the next grant while the
current tile streams, so a second granted tile follows the first with no
idle cycle.

Credits
~~~~~~~

After reset every row holds its credit. A row returns it with a one-cycle
pulse on ``leaf_credit``. A pulse while the row already holds its credit is
ignored.

With no contention, the first beat of the next tile arrives at the row 9
cycles after the credit pulse, and never earlier. A row may therefore return
its credit in cycle ``c`` while it still drains its current tile, provided
that it takes beat ``k`` of the current tile out of its buffer no later than
cycle ``c + 8 + k``. A row that returns its credit at the first beat of a
tile and drains one beat per cycle meets this. A row that can stall must
return its credit only when its buffer is empty.

Arbitration of the tree
~~~~~~~~~~~~~~~~~~~~~~~

Banks are taken round-robin, starting after the last bank granted. A bank
whose multicast waits for credits keeps its turn, and while it waits the
other banks are granted only for masks that share no row with its mask.
These grants go round-robin among the other banks, so a bank whose mask
shares no row with the waiting one's and whose rows hold their credits is
granted after at most one grant to each of the other two. The waiting
bank's own grant does not move the order: the next turn goes to the first
requesting bank after the last one granted while it waited, or after the
waiting bank if none was. Two staged tiles in one bank are multicast in the
order in which they were staged.

Errors
~~~~~~

Each staged beat carries SEC-DED check bits over each 64-bit half. A single
bit error in a half is corrected and the data is delivered as read from AXI.
A double bit error in a half sets ``leaf_rsp_error`` for that beat, and the
beat's data is not specified. A beat that AXI returned with ``axi_rresp``
other than OKAY is delivered with ``leaf_rsp_error`` set and its data as
received. The other beats of the tile are unaffected.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - From, to
     - Design
     - Bound
     - Measured by
   * - request at the leaf to accept or retry at the leaf
     - 6
     - 8
     - top testbench, latency testbench
   * - credit at the leaf to first beat at the leaf, no contention
     - 9
     - 12
     - top testbench
   * - leaf credit to the bank's first staging read
     - 3
     - 5
     - latency testbench
   * - staging read to first beat at the leaf
     - 6
     - 7
     - latency testbench

All are for the farthest bank (``u_bank3``, south-east) and hold for every
bank. The latency testbench observes the staging read of ``u_bank3`` at
``u_bank3.u_staging.read_valid``, high in each cycle at whose end the staging
SRAMs capture a read address.

Throughput
----------

* Peak: each bank decides one request per cycle, so four rows naming four
  different banks in one cycle can all be accepted. From empty tables, a
  burst that the fetch slots can hold is accepted at 4 per cycle.
* Sustained: a tile answers at most 16 accepts and the tree retires one tile
  per 16 cycles, so over a long run the combiner accepts at most 1.0 request
  per cycle on average.
* Delivery: with credits returned as tiles start, the tree delivers one beat
  per cycle with no idle cycle between tiles.

Resets
------

Both resets are asynchronous inputs, synchronized inside. Each bank registers
them once more.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - requests in flight, fetch table and pending entries, staging, credits
       (each row holds its credit again), arbiter pointers, the fairness
       hold, outstanding reads
     - the ring settings in the core and their handshake, the ring counters
   * - ``ring_rst_n``
     - ring cells (settings return to their defaults), the ring counters,
       the settings in the core (to the same defaults), the settings
       handshake
     - all traffic: requests, entries, reads and multicasts go on

The PE rows and the NoC port are reset with ``core_rst_n``, so no request,
credit or read outlives it. SRAM contents are not cleared and need not be.

Cycle ``0`` below is the cycle in which the reset input changes, sampled at
the end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Rule
     - Bound
     - Simulation
   * - minimum length of ``core_rst_n``, ``core_clk`` running
     - 4 cycles
     - 4 cycles
   * - minimum length of ``ring_rst_n``, both clocks running
     - 4 ``ring_clk`` cycles
     - 4 ``ring_clk`` cycles
   * - after ``core_rst_n`` falls, ``leaf_ack_valid``, ``leaf_rsp_valid``,
       ``axi_arvalid`` and ``axi_rready`` are 0 until new traffic
     - from cycle 4
     - from cycle 3
   * - after ``core_rst_n`` falls, requests presented from cycle 0 on, and
       requests still unanswered in cycle 0, may go unanswered
     - cycle 0
     - cycle 0
   * - after ``core_rst_n`` rises, the first cycle in which a presented
       request is answered normally
     - cycle 3
     - cycle 2
   * - after ``core_rst_n`` rises, ``axi_rready`` is 1
     - from cycle 4
     - from cycle 3
   * - after ``ring_rst_n`` rises, the first ring operation that takes
       effect
     - ``ring_clk`` cycle 4
     - ``ring_clk`` cycle 3

Each synchronizer takes two or three edges in silicon, and two in a
simulation that drives the resets just after a clock edge. This gives the
two columns. A request presented in the cycles before the first one that is
answered normally gets no answer at all.

While ``core_rst_n`` is low no request is answered and no credit pulse is
counted. A tile that was streaming when the reset came is cut off: its
beats stop within the bound of the table above, so a beat, the last one
too, can still arrive in the cycles before ``leaf_rsp_valid`` falls, and a
tile whose last beat has not arrived by then never completes.

Ring registers
--------------

The ring is one shift register of 136 cells through the top and the four
banks, clocked by ``ring_clk``. Its cells shift, capture and update like the
cells of a boundary-scan register (JTAG Boundary-Scan Interface, section 2.2,
Boundary-scan principle). Each cell has a shift stage and, for a setting, an
update stage that drives the logic. A setting therefore changes only on
update.

In each ``ring_clk`` cycle:

* ``ring_capture`` high: every shift stage loads its cell's value (the
  setting's update stage, or the status counter).
* else ``ring_shift`` high: the ring shifts one cell towards ``ring_so``,
  and ``ring_si`` enters the last cell.
* ``ring_update`` high: every setting's update stage loads its shift stage.

The ring controller raises at most one of the three in a cycle. Cell ``R[0]``
drives ``ring_so``, and a shift moves ``R[i+1]`` into ``R[i]`` and
``ring_si`` into ``R[135]``. To write value ``V``, shift in ``V[0]`` first
for 136 cycles, then update. After a capture, ``R[0]`` is on ``ring_so`` at
once, and each shift brings the next cell. A ring reset loads every shift
stage with its cell's default.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 12 40

   * - Cells
     - Field
     - Access
     - Default
     - Meaning
   * - ``R[135:128]``
     - top ``axi_errors``
     - read
     - 0
     - beats received with ``axi_rresp`` not OKAY, modulo 256
   * - bank base + ``[7:0]``
     - ``window``
     - read, write
     - 16
     - window ``W`` in cycles, 6 to 255. An update stores a value below 6
       as 6, and a capture reads the stored value
   * - bank base + ``[9:8]``
     - ``inject_mode``
     - read, write
     - 0
     - error injection on fill (below)
   * - bank base + ``[15:10]``
     - ``inject_bit``
     - read, write
     - 0
     - data bit for error injection
   * - bank base + ``[23:16]``
     - ``corrected``
     - read
     - 0
     - beats read from staging with a corrected half, modulo 256
   * - bank base + ``[31:24]``
     - ``uncorrectable``
     - read
     - 0
     - beats read from staging with a double error in a half, modulo 256

The bank bases are 96 for ``u_bank0``, 64 for ``u_bank1``, 32 for
``u_bank2`` and 0 for ``u_bank3``.

Error injection flips data bits of every beat as it is written to staging,
after its check bits were computed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``inject_mode``
     - Bits flipped
   * - 0
     - none
   * - 1
     - bit ``inject_bit`` of the low half (beat bit ``inject_bit``)
   * - 2
     - bits ``inject_bit`` and ``(inject_bit + 1) mod 64`` of the low half
   * - 3
     - bit ``inject_bit`` of the high half (beat bit ``64 + inject_bit``)

The counters are kept in the core and passed to the ring in Gray code, so a
value read by capture is at most three ``ring_clk`` cycles old. A beat with
both a corrected half and a double error counts in ``uncorrectable`` only.

Settings in the core
~~~~~~~~~~~~~~~~~~~~

Each bank keeps a copy of its settings in ``core_clk``, which is what the
logic uses. After an update, the ring side passes the new settings to the
core through a two-phase handshake, and an update that comes while a
transfer is under way is passed on when it ends. The core uses the new
settings from at most 8 ``core_clk`` cycles plus 3 ``ring_clk`` cycles after
the update. The window applies to entries allocated from then on, and
injection to beats written to staging from then on.

Once the core uses an update's settings, ``ring_clk`` may stop until the
next ring operation. A bound given in ``ring_clk`` cycles counts only the
cycles in which it runs.

A ring reset returns the ring cells and the core's copy to their defaults.
A core reset leaves the core's copy and the handshake alone, so the first
request after a core reset already sees the programmed window, and a
transfer under way when the core reset comes still completes.

Test ports
----------

``scan_en`` and ``test_mode`` are 0 in functional operation. Every clock
gate is open while ``scan_en`` is high.

In test mode (``test_mode`` 1) each reset reaches its registers straight
from a pin, past the synchronizers and the banks' reset registers, so the
tester controls it in each cycle. Each clock domain then takes the reset pin
of its clock. ``core_rst_n`` resets every ``core_clk`` register, and
``ring_rst_n`` the ring cells. The core copies of the ring settings, their
handshake and the ring counters take both resets, ``ring_rst_n`` through its
synchronizer as in functional operation. Either reset returns the core's
copy to the defaults, which stay in use until the next update whatever
updates came before, and a transfer that reaches the core while it is in
reset is dropped. With ``scan_en`` at 0 the design then works as in
functional operation, except that a reset acts on the registers of its own
clock at the first edge at which its pin is low. When ``core_rst_n`` falls in
cycle 0, the outputs of the reset table are 0 from cycle 1. A request
presented in the cycle in which it rises is answered normally, and
``axi_rready`` is 1 from the next cycle.

Each scan chain has one bit of ``scan_in`` and one of ``scan_out``, and runs
inside one clock domain and one level:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Bits
     - Level
     - Clock
   * - ``5*b+3`` to ``5*b``
     - bank ``b`` (``u_bankb``)
     - ``core_clk``
   * - ``5*b+4``
     - bank ``b``
     - ``ring_clk``
   * - 23 to 20
     - top
     - ``core_clk``
   * - 24
     - top
     - ``ring_clk``

Scan flops are the ASAP7 ``SDFH`` cells, which have only an inverted
output. A chain may therefore invert data. In the RTL the scan outputs are 0.

SRAM model
----------

Each ``fakeregfile_128x64`` is modelled by the project as a two-port memory
of 128 words of 64 bits. A read captures its address at the clock edge, and
its data is valid after that edge until the next read. A write captures
address, data and a bit mask at the edge and changes only the masked bits. A
read and a write of the same address at the same edge return the old word.
The lookup's forwarding covers the two cycles in which a written word is not
yet readable.
