Specification
=============

The broadcast read combiner sits between the 16 PE rows of one compute
cluster and the cluster's NoC port. Rows ask for 256-byte weight and
activation tiles. The combiner holds requests for the same tile for a
programmable window, issues one AXI4 read per tile, and multicasts the
returned tile to every row that asked for it. The die carries eight
combiners, so area and the fixed latencies matter more than peak features.

The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, 0.63 V and
100 C. What is seen at the ports and in the ring registers is given in
the Interface, and this page is the plan behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells (estimate)
     - SRAMs
   * - ``brc_top``
     - 1
     - 14,000
     - none
   * - ``brc_bank`` (hardened partition)
     - ``u_bank0`` to ``u_bank3``
     - 26,000 each
     - 6 each
   * - whole design
     -
     - about 118,000
     - 24 ``fakeregfile_128x64``

Bank ``b`` serves the tiles with ``tile[1:0] == b``. The bank has no
parameter and no bank-number input.

Sizing
~~~~~~

The sizing parameter ``FETCH_SLOTS`` (outstanding fetches per bank, 8 to 24
accepted) is set in ``brc_pkg`` to the value whose bank cell count comes
nearest the 26,000-cell estimate. We counted the bank after the flow's
synthesis (Yosys, ASAP7 at the slow corner, before scan swap and repair):

.. list-table::
   :header-rows: 1

   * - ``FETCH_SLOTS``
     - Cells
     - Cell area
     - Flip-flops
   * - 16
     - 17,579
     - 4,180 um2
     - 4,298
   * - 24
     - 20,039
     - 4,520 um2
     - 4,807

Both are well below the estimate, so ``FETCH_SLOTS`` is 24, the largest
value accepted. The bank stays about 6,000 cells under the estimate. We
neither pad it nor cut function to meet the figure. The estimate assumed a
larger pending table than the plan's memories leave in flip-flops, because
the tag and mask words live in SRAM and the 128 x 17 check-bit array is
most of the bank's flops. The flow's synthesis of the top gives 15,187
cells against its 14,000 estimate (run top_place_1), so the whole design
is about 97,000 cells rather than 118,000.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 943 ps
     - 5.0 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns, asynchronous to ``core_clk``
     - 5.0 ns

Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode.
``scan_en`` and ``test_mode`` are held by case analysis in each sign-off
mode. In the functional mode no scan flop captures its SI input, since
every SE pin is driven from ``scan_en`` through buffers alone (the scan
flush check traces each one). Setup into SI pins and out of ``scan_out`` is
therefore timed in the shift mode only, at 200 MHz. At the top the same
holds for the banks' ``scan_in`` pins, which lead only to the first SI pin
of each of the bank's chains. Hold is timed in both modes, since the same
paths shift at the fast corner. The levels' scan budgets
need not add up within the functional period.

* ``brc_reset_sync`` in the top synchronizes ``core_rst_n`` into
  ``core_clk``, and ``ring_rst_n`` into ``ring_clk`` and from there into
  ``core_clk``, so the ring reset pin is timed to ``ring_clk`` alone.
  ``test_mode`` bypasses the synchronizers, except that the ring reset in
  ``core_clk`` also reaches the core copy of the ring settings through its
  synchronizer. Each bank registers the three resets once more. Every flop
  has a synchronous reset or none, because ASAP7 has no scan flop with an
  asynchronous reset.
* The core copy of the ring settings and the ring counters are reset by
  the ring reset in ``core_clk``, and in test mode by the core reset as
  well. The core half of the settings handshake has no reset: its
  acknowledge follows the synchronized request in every cycle, so that a
  reset of either half leaves no transfer for the core to take.
* A clock gate (``brc_clock_gate``) is open whenever the reset of its
  registers is asserted, and whenever ``scan_en`` is high.

Request and response flow
-------------------------

An input presented at a port in cycle 0 is captured at the end of cycle 0.
A register loaded at the end of cycle ``n`` drives its output in cycle
``n+1``. An SRAM access belongs to the cycle at whose end the SRAM captures
its address. The tables are for the farthest bank with no contention.

.. list-table:: Request to accept or retry
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Step
   * - 0
     - request at the leaf port, captured by the leaf station
   * - 1
     - north strip and spine to the crossbar, arbitration, crossbar output
       register
   * - 2
     - bank pins, set index captured by the tag SRAMs and compared with
       every fetch-table entry, request registered in the bank
   * - 3
     - tag read, two-way compare, fetch-table liveness check, forwarding,
       decision, fetch-table update, decision register
   * - 4
     - tag and mask SRAM writes captured, ``ack_`` leaves the bank, return
       station at the north end of the spine
   * - 5
     - leaf station output register
   * - 6
     - accept or retry at the leaf port

.. list-table:: Staging read to first beat
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Step
   * - 0
     - staging SRAMs and check-bit array read
   * - 1
     - SEC-DED decode and correction, register
   * - 2
     - bank multicast output register at the spine edge
   * - 3
     - root select register
   * - 4
     - branch station
   * - 5
     - leaf station output register
   * - 6
     - first beat at the leaf port

.. list-table:: Leaf credit to bank issue
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Step
   * - 0
     - credit at the leaf port, captured by the leaf station
   * - 1
     - to the root, credit update and multicast grant register
   * - 2
     - grant to the bank's grant register
   * - 3
     - first staging read (bank issue)

Credit to first beat is therefore 9 cycles against a 16-cycle tile.

Forwarding
~~~~~~~~~~

A decision in cycle ``t`` writes the tag and mask SRAMs at the end of
``t+1``. The next request reads its tag word at the end of ``t``, before the
write, and the one after reads it at the same edge as the write, which the
SRAM model answers with the old word. The lookup therefore forwards the
decisions of the two requests ahead of it when they name the same set.
Fetch-table state is held in flip-flops and updated at the end of the
decision cycle, so it needs no forwarding.

Decisions
~~~~~~~~~

These are the choices that the Interface leaves to the design, settled
while the protocol models were written (Protocol model).

* An allocation takes way 0 if it is free, and the lowest free fetch slot.
* The crossbar sees a change of the fairness hold two cycles after the
  decision that makes it (see Bank partition ports).
* The multicast reads the mask SRAM at least 2 cycles after the tile's read
  is issued, so the last merge has been written.
* Staged tiles are multicast in the order in which their last R beat
  arrived, kept in a queue of up to 8 tiles.
* A row can be accepted again for a tile whose beats are still in the tree.
  It then receives the tile twice, in order.

Bank partition ports
--------------------

All bank ports are on ``core_clk`` except the ring ports. Every output is
driven by a register. Tile numbers inside the bank are ``tile[31:2]``, and
the top adds the bank bits.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - core reset, synchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, synchronous to ``ring_clk``
   * - ``ring_core_rst_n``
     - in
     - 1
     - ring reset synchronized into ``core_clk``, for the settings copy,
       settings handshake and counters
   * - ``test_mode``
     - in
     - 1
     - bypasses the bank's reset registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - bits 3 to 0 ``core_clk`` chains, bit 4 the ``ring_clk`` chain
   * - ``req_valid``, ``req_row``, ``req_tile``, ``req_slice``
     - in
     - 1, 4, 30, 2
     - request from the crossbar output register (cycle 2)
   * - ``ack_valid``, ``ack_retry``, ``ack_row``
     - out
     - 1, 1, 4
     - decision (cycle 4)
   * - ``ack_hold_valid``, ``ack_hold_row``
     - out
     - 1, 4
     - fairness hold active, and the row that holds it, from the lookup's
       hold registers
   * - ``fetch_valid``, ``fetch_tile``, ``fetch_slot``
     - out
     - 1, 30, 3
     - read request, held until ``fetch_ready``
   * - ``fetch_ready``
     - in
     - 1
     - the top's AR arbiter takes the read in this cycle
   * - ``fill_valid``, ``fill_slot``, ``fill_data``, ``fill_error``
     - in
     - 1, 3, 128, 1
     - R beat for this bank, from the top's R register
   * - ``mc_req_valid``, ``mc_req_mask``
     - out
     - 1, 16
     - a staged tile asks for a multicast to the rows in the mask
   * - ``mc_grant``
     - in
     - 1
     - one-cycle grant from the root's grant register
   * - ``mc_beat_valid``, ``mc_beat_last``
     - out
     - 1, 1
     - a beat of the granted tile (cycle 2 of the staging table)
   * - ``mc_beat_data``, ``mc_beat_error``
     - out
     - 128, 1
     - corrected beat, and its error flag
   * - ``mc_beat_tile``, ``mc_beat_mask``, ``mc_beat_slices``
     - out
     - 30, 16, 32
     - tile, leaf mask and each row's slice select, with every beat
   * - ``ring_si``, ``ring_so``
     - in, out
     - 1, 1
     - the bank's ring segment, ``ring_clk``
   * - ``ring_capture``, ``ring_shift``, ``ring_update``
     - in
     - 1 each
     - ring operations, ``ring_clk``

``mc_req_valid`` stays high with its mask until ``mc_grant``. The grant is
registered in the bank and the first staging read follows one cycle later.
The bank then reads its 16 beats in consecutive cycles and drops
``mc_req_valid`` until its next staged tile has its mask.

The crossbar registers ``ack_hold_valid`` and ``ack_hold_row`` once more and
arbitrates with them in the next cycle, so a change of the hold made in a
request's decision cycle 3 reaches the arbiters in its cycle 5 (Interface,
section Fairness). In a single cycle, the path from the lookup's hold
registers through the crossbar's arbiters ended 99 ps over the period in
flat timing, with 713 ps of it outside the bank (run top_route_2). No split
of the port budget can close a path that is longer than the period. The hold
is not on the request and answer path, so the fixed latencies are unchanged.

``fetch_valid`` is high in the cycle after the entry is chosen, and stays
with its tile and slot until ``fetch_ready``. ``fill_slot`` is the low three
bits of the beat's ``axi_rid``. The top raises ``fill_valid`` only at the
bank that the high two bits name, and only for a beat whose ID is
outstanding. ``fill_slot``, ``fill_data`` and ``fill_error`` load on every
R handshake, a dropped beat's too, and carry meaning only in a cycle with
``fill_valid`` set. With the ID lookup in front of the data register's clock
gate, flat timing ended 6.2 ps short at SS on ``axi_rid[0]`` (run
top_route_7).

Units
-----

Top (``brc_top``):

* ``brc_leaf_station`` (16, north strip): request input register,
  accept/retry output register, credit input register, slice select and
  response output registers.
* ``brc_request_crossbar`` (spine, north end): 16 x 4, a round-robin
  arbiter per bank that gives way to the bank's fairness hold, a register
  for each bank's hold, retry for losers, and the retry delay that keeps the
  answer at 6 cycles.
* ``brc_response_root`` (spine, north end): one credit per row, the
  multicast arbiter with its pointer and the register of the bank that
  waits for credits (``waiting``, ``wait_bank``), the grant register and
  the 4:1 root select register. The pointer moves past the turn when it is
  granted or starts to wait, and past each bank granted while it waits.
* ``brc_branch_station`` (4, north strip): one pipeline station for each
  group of four rows.
* ``brc_axi_read_port`` (spine, south end): round-robin AR arbiter, AR
  register, R input register and the fill bus up the spine.
* ``brc_ring_top``: the top's ring segment.
* ``brc_reset_sync``: the reset synchronizers.

Bank (``brc_bank``):

* ``brc_lookup``: the pending-table pipeline (tag read, two-way compare,
  same-index forwarding, merge or allocate, accept or retry) and the
  fairness hold.
* ``brc_fetch_table``: ``FETCH_SLOTS`` entries in flip-flops, each following
  one tile from allocation to the end of its multicast (tile, set, way,
  state, staging slot).
* ``brc_window_timer``: one down-counter and sticky due bit per entry. No
  entry is due at allocation, because the window is at least 6 cycles.
* ``brc_fetch_queue``: issues the oldest due entry once a staging slot is
  free, and reserves the slot. Its fetch register is loaded by enable and
  not behind a clock gate, because ``fetch_ready`` arrives late in the cycle
  from the AXI arbiter and a gate's enable must settle ahead of the gate's
  early clock. The register's entry, tile and slot are loaded in every
  cycle in which it is empty or hands its read over (``fetch_valid`` low, or
  ``fetch_ready`` high), whether or not a new read is chosen, so that
  ``fetch_ready`` passes one gate before the enable's fan-out. Only
  ``fetch_valid`` and the staging slot's reservation wait for the choice.
  ``fetch_tile`` and ``fetch_slot`` therefore carry no meaning while
  ``fetch_valid`` is low.
* ``brc_staging``: two staging SRAMs (low and high halves of a beat, 8 tiles
  of 16 beats), SEC-DED (72,64) encode on fill and decode with correction on
  read, and the 128 x 17 check-bit array (8 check bits for each half and the
  AXI error bit).
* ``brc_multicast_issue``: oldest staged tile first, mask read, root
  request, 16 staging reads.
* ``brc_bank_ring``: the bank's ring segment, the settings handshake into
  ``core_clk`` and the counters. An update stores a window below 6
  (``WINDOW_MIN``) as 6, because the fairness bound fails for shorter
  windows (Interface, section Fairness).

Wrappers: ``brc_sram_128x64`` (the only place that names
``fakeregfile_128x64``), ``brc_clock_gate`` (``ICGx1_ASAP7_75t_R``) and
``brc_sync`` (two-flop synchronizer).

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM (per bank)
     - Word
     - Read port
     - Write port
   * - tag, way 0 and way 1
     - tag ``tile[31:9]`` (bits 22:0), leaf-present mask (39:24), fetch-table
       entry (from bit 40)
     - lookup, every request
     - lookup: allocation (whole word), merge (one leaf bit by write mask)
   * - mask, way 0 and way 1
     - leaf mask (15:0), 16 slice selects (47:16), fetch-table entry (from
       bit 48)
     - multicast issue, once per tile
     - lookup: allocation and merge (one bit and one slice by write mask)
   * - staging low and high
     - 64 data bits of a beat
     - multicast, 16 beats per tile
     - fill, 16 beats per tile

No SRAM port serves two agents, so a bank does not hold a request off for
a background operation. A tag word is live only while its fetch-table entry
is valid and points back to the same set and way. It therefore needs no
valid bit, a finished entry needs no SRAM write, and a reset needs no sweep.
The window stamp that the plan first put into the tag word is kept instead
as each entry's down-counter in ``brc_window_timer``, which is free of
counter wrap.

Fairness hold
-------------

The fairness hold (Interface, section Fairness) is kept in the bank's
``brc_lookup`` and enforced at the top by ``brc_request_crossbar``.

In the bank:

* A retry for cause issued (the row is not already waiting on the entry)
  counts as a refusal, for the waiting rows and for the hold's count.
* A register ``hold_tile`` takes the tile of every decision that could
  activate the hold (any row's while no hold is recorded, the holding
  row's while the hold is recorded and not active), so it holds the tile
  of the activating refusal while the hold is active. Its load enable
  depends on registers alone. It has no reset, since it is read only with
  the hold active.
* ``held`` asks for the set of the hold's tile or fewer than two free
  fetch slots (``spare_slot``), and lets the holder's request for the
  hold's tile through. The set compare works on the request register and
  ``spare_slot`` on the fetch table's valid bits, so neither reads the tag
  SRAMs.
* Once active, the hold passes only on an acceptance of the hold's tile. A
  passed hold is recorded with 3 refusals counted and is not active, so an
  activation is always a decision on the holder's own refused request.

In the top:

* Each bank's request tile is delayed by two registers (``sent_tile``,
  ``decided_tile``), which puts it beside the bank's answer to that
  request. When ``ack_hold_valid`` rises, the delayed tile is loaded into
  ``hold_tile`` through a clock gate of its own.
* The arbiter's hold is taken from registers, because a row's request
  reaches the crossbar 170 to 250 ps after the clock edge and the arbiter
  needs its hold early in the cycle.
* Beside each leaf station, ``brc_top`` compares the row's request at the
  leaf port with the registered ``hold_tile`` of every bank and registers
  the four results (``row_match``) in the same edge as the leaf station's
  request register. Only the four hold tiles run along the north strip,
  and four match bits come back for each row.
* In each cycle the crossbar reads the match of the row that ``hold_row``
  names, so ``hold_force`` (the holder presents the hold's tile and does
  not yield) and ``hold_pointer`` (it presents the hold's tile and yields)
  are a 16:1 select of registers. The match of the first cycle of a new
  hold (``hold_fresh``) is left out, because it was taken against the old
  tile. The holder's tile therefore wins on a new hold one cycle after the
  crossbar registers the hold (Interface, section Fairness).
* ``hold_force`` wins over the turn and ``hold_pointer`` loses to it, and
  both win over the round robin. One register per bank (``hold_yield``)
  toggles at every meeting of the holder's request for the hold's tile
  with another row that has the turn.

Neither adds a stage to the request or answer path, so the fixed latencies
are those of the Interface.
