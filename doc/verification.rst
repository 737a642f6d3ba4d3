Verification
============

The combiner is verified at its ports. The sign-off testbench ``brc_top_tb`` is
written from the Interface alone and does not look inside the design. Each
run applies its traffic, and a monitor judges each port in each cycle
against the Interface. A second testbench, ``brc_latency_tb``, observes
the farthest bank's staging read to measure the two latencies that lie inside
the bank. A Python reference model (``model/brc_model.py``) works the same
rules at transaction level and gives the figures and bounds that the
testbench checks.

Testbench
---------

The testbench stands the design once as ``dut`` and surrounds it with models
of the things that the combiner talks to:

* 16 row models. Each row presents its requests, presents each retried
  request again, unchanged, until it is accepted, and keeps a 16-beat buffer
  with one credit. A row returns its credit in one of three ways: as soon as
  a tile has started (eager), only when its buffer is empty (stalling, drained
  at a random rate), or when the run releases it (held).
* A fabric model (``brc_tb_axi_slave``) that answers AR with 16 beats whose
  data depends only on the tile and the beat (``brc_tb_pkg::beat_data``). Its
  AR ready rate, latency, R gaps, interleaving of reads, error responses and
  beats with an ID that has no read are set by each run.
* A ring driver that shifts, updates and captures the 136 ring cells on
  ``ring_clk`` (10 ns, at a random phase to ``core_clk``). It keeps an image
  of the shift stages, so the settings after every update are known.

Inputs change at the falling edge or by non-blocking assignment at the rising
edge, so the design samples them free of races, and the resets are driven as
the simulation column of the reset table assumes. ``scan_en`` is 0 throughout,
and ``test_mode`` is 0 except in the test-mode part of the resets run.

The monitor takes a reset lag of 2 cycles from the ``core_rst_n`` pin to the
logic, and of 0 in test mode, where a reset acts at the first edge at which its
pin is low. The reset rules below are written with this lag.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - answers
     - Every request is answered exactly 6 cycles later, and ``leaf_ack_valid``
       is never high otherwise. A request may go unanswered when
       ``core_rst_n`` is low in any cycle from the lag before it to 5 cycles
       after it. Such a request may be answered only in the lag's cycles after
       the fall.
   * - one per bank
     - At most one of the requests presented in one cycle for one bank is
       accepted.
   * - deliveries
     - Every accepted request gets exactly one delivery of its tile: 16 beats
       in consecutive cycles, beat 0 first, ``leaf_rsp_last`` on the 16th,
       the row's slice, the full tile number on every beat, and data equal
       to what the fabric returned.
   * - error flag
     - ``leaf_rsp_error`` is set exactly on beats that the fabric returned
       with an error response or that carry an injected double error. Data is
       checked on every other beat, so single-bit injection must be corrected.
       A beat written to staging while the injection setting moves may carry
       either setting, and its flag tells a double error from the other one.
   * - counters
     - Each ring read of ``corrected``, ``uncorrectable`` and ``axi_errors``
       equals the beats counted from the leaves, modulo 256. The count is left
       open only for beats cut off by a reset, and for beats written while the
       setting moved between no injection and a single-bit one.
   * - merges
     - When a tile's multicast starts, every accepted request for that tile
       that has been answered rides on it. A second read of a tile never starts
       before the multicast of the first.
   * - waiting and issued
     - A request is never accepted while its row already waits on the tile,
       nor when it is presented 6 or more cycles after the tile's read rose on
       AR and before that read's multicast started.
   * - reads
     - An accepted request allocates unless its tile has an entry whose read
       has not risen on AR, or rose less than 6 cycles before the request.
       Every read on AR belongs to such an allocation, and rises no earlier
       than ``W + 4`` cycles after it, for every window ``W`` that can be in
       force at the allocation (a ring update is taken within 8 core cycles
       and 3 ring cycles, a ring reset within its length). A bank does not
       read a tile while an entry that it allocated earlier, and that was due
       no later, still waits for its read. Reads are judged 8 cycles after
       they rise, once the answers to their requests are known.
   * - tree
     - One tile at a time: the rows of a multicast see the same beat in the
       same cycle, and no other row sees a beat. Each bank multicasts its tiles
       in the order in which their reads completed, and only tiles whose read
       completed.
   * - credits
     - A row receives a tile only while it holds its credit, and the first
       beat comes no earlier than 9 cycles after the credit pulse. A beat that
       arrives at a full row buffer fails.
   * - AXI
     - ``axi_arvalid`` holds its address and ID until ``axi_arready``.
       ``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are 15, 4 and 1,
       ``axi_araddr[7:0]`` is 0, and ``axi_arid[4:3]`` is the tile's bank. No
       ID is issued again while its read is outstanding.
   * - reset
     - From cycle lag + 1 after ``core_rst_n`` falls (3, or 1 in test mode),
       ``leaf_ack_valid``, ``leaf_rsp_valid``, ``axi_arvalid`` and
       ``axi_rready`` are 0. ``axi_rready`` is 1 from cycle lag + 1 after the
       rise and in every cycle outside reset. In test mode the core reset
       also returns the core's settings and the ring counters to their
       defaults, and the ring reset does so too, through its synchronizer as
       in functional operation.
   * - drain
     - At the end of each phase every accepted request has been delivered and
       every completed read has been multicast.

Crossbar
~~~~~~~~

In the crossbar parts of the retry run, in its per-bank cases, in the
three-row phase of the fairness run, in the hold_rules run and in the first
three cases of the starve run, the testbench follows the arbiter and the
fairness hold of each bank from the answers. It keeps all states that the
Interface allows (pointer, turn, the row that last had it, the waiting rows,
the side that wins the next meeting of holder and turn, and the hold with its
row, count and tile) and drops those that do not give the row that the bank
accepted. The hold follows the rules of the Interface (section Fairness):

* A retry for cause issued counts as a refusal.
* A passed hold is recorded with 3 refusals and becomes active at its row's
  next refusal.
* The crossbar takes the hold 4 cycles late and matches the hold's tile from
  the cycle after, and the holder wins only with that tile.
* An active hold keeps only a way of its tile's set and the last free fetch
  slot.

After a core reset the pointer and the row that last had the turn start at
row 0, and the holder wins the first meeting. A bank that the testbench
takes up in mid-run starts from every pointer, last turn and next winner of a
meeting, and only after a drain, when no hold is recorded and no row waits.
Near the end of a multicast the port does not tell a retry for cause waiting
from a refusal, so both are kept. The testbench also accepts two readings of
two turn rules: whether "one cycle later" counts from the loss or from the
first cycle of waiting, and whether a turn passes to a row that lost in the
same cycle. One reading must then hold throughout. The check fails when no
state is left. When more than 8,192 states are left, the bank is followed
from scratch again, and the run reports how often this happened.

Runs
~~~~

The sign-off configuration runs these plusargs, each with ``+period_ns``
appended. ``+seed=N`` changes the random choices of any run, and ``+trace``
prints the AXI events.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Traffic
     - Covers
   * - ``+test=workload``
     - Credit to first beat at bank 3 for rows 0, 15 and 6. A burst from empty
       tables: four rows a cycle, one per bank, ``FETCH_SLOTS`` tiles per bank
       with four rows each, and once drained the same burst again, which every
       fetch slot must take at once. Then 3000 cycles in which rows in groups of four
       walk shared tiles with private ones between, eager and stalling rows,
       and a fabric with gaps and interleaving. This run is also the activity
       for power.
     - Throughput (peak, sustained and delivery), the sustained accept bound
       (design review: peak accept rate), request to answer and credit to
       first beat at the farthest bank.
   * - ``+test=retry``
     - Crossbar cases: the turn against the pointer, and a turn that lapses
       at row 13 and is then taken by row 15, where the pointer gives row 9
       and a search from row 0 would give row 1, and 20 rounds of random rows
       in all banks. Each retry cause on purpose: a row asking twice, requests
       around the issue of a read, three tiles of one set, ``FETCH_SLOTS`` + 1
       tiles of one bank, and the hold. The hold case has bank 0 full and
       stalled on held credits, row 1 refused three times, a slot freed for
       row 2, row 1 refused a fourth time, then a slot freed, for which
       row 3 is held while row 4 merges, and which row 1 takes. The hold
       then passes to row 3, a slot is freed for row 5, row 3 is refused
       again, and row 6 is held until row 3 takes the next slot. Then at
       every bank:

       * one tile in three consecutive cycles
       * both ways of a set live (way 1 with an odd tag), merges one and two
         cycles after the allocation and from the tag SRAM, and a third tile
         of the set
       * a row retried six times as issued, a new tile of another set
         accepted and one of the same set held while its hold is active,
         then the row's own allocation of the tile
       * the bank full of row 0's tiles, row 13 refused three times, a slot
         freed for row 6, row 13 holding the bank from its fourth refusal,
         row 15 retried as issued and then merging, rows 2 and 10 held, a
         merge by row 14, and three freed slots

       At bank 0 the last case runs again with rows 10, 7 and 9.
     - Requests (all six causes), Arbitration (the turn), Requests that meet
       (same tile and same set in consecutive cycles, last way and last
       slot), and Fairness:

       * active at exactly the fourth refusal, counting the one that records
         the row
       * a row retried as issued waits, takes the hold and allocates the
         tile itself once the entry ends
       * an active hold keeps its tile's set and the last free fetch slot,
         and other allocations go on
       * a freed slot goes to the holding row
       * merges go on
       * the hold passes as a record to the next waiting row, from row 13 to
         row 2 across row 0 and from row 10 to row 7, and becomes active at
         that row's next refusal
   * - ``+test=fairness``
     - The review case: bank 0's fetch slots full, then all 16 rows ask bank 0
       for 16 new tiles each, one at a time, presenting every 7 cycles in
       step. Then rows 3 and 10 in the same cycles and row 2 one cycle ahead.
       Then all 16 rows, each at a random phase of the 7 cycles. Tiles of
       different rows never share a set, and a row's 16 tiles fall in eight
       sets.
     - Fairness bound (below) on every phase, and the crossbar of the
       three-row phase.
   * - ``+test=credits``
     - A credit pulse while the credit is held. Ten tiles for one row that
       holds no credit for 300 cycles. A bank waiting for a credit against a
       tile with an overlapping mask and one with a disjoint mask. Two staged
       tiles released in one cycle. 2500 cycles of eager and stalling rows.
       Then window 6 and the tree's wait case (below) with banks 1 and 3
       waiting.
     - Credits, Arbitration of the tree, no idle cycle between granted tiles,
       a wait longer than a window stamp's range (design review: expiry), the
       review case of stalling and eager leaves. The other banks taken
       round-robin while one bank waits, and after its grant.
   * - ``+test=window``
     - Windows 16, 0, 5, 40 and 255 with one request at a time, a change in
       mid-traffic, long windows (60, 200) changed to short ones (5, 10) while
       entries wait with bank 1's staging held full, and a window lengthened
       after an allocation.
     - Reads (read between ``W + 4`` and ``W + 8`` cycles after the request,
       the window in force at allocation, oldest due entry first), Ring
       registers (read back).
   * - ``+test=ecc``
     - Injection modes 1, 2 and 3 with random bits and the wrap of a double
       error at bit 63, then other modes on each bank, fabric error responses
       on top. Then a sweep in three parts of 62 updates, each after a 16-cell
       shift, which hands every bank a single-bit error at every data bit of
       the high half and then of the low half, with a double error in every
       fourth update, while tiles of every bank fill across the updates. The
       counters are read after each part. Then injection off. Every tile of
       the first batches is asked for by four rows, one per slice.
     - Errors (correction at every bit of both halves), the ``corrected``,
       ``uncorrectable`` and ``axi_errors`` counters, exact and with their low
       bits in use.
   * - ``+test=axi``
     - Six reads for each bank, allocated while ``axi_arready`` is low, then
       AR released with ``axi_arready`` always high, high one cycle in four,
       and at random. Then random traffic with AR ready 30 to 100%, latency 1
       to 80 cycles, R gaps, interleaved reads, error responses and beats with
       an ID that has no read.
     - Reads (AXI form, interleaving, dropped beats), Errors. The banks share
       AR round-robin: a read loaded while every bank still has a read waiting
       comes from the bank after the previous read's bank. Each release must
       check at least one read.
   * - ``+test=core_reset``
     - Three core resets (4, 5 and 9 cycles) in mid-traffic with random
       requests and credit pulses while the reset is low, a quiet reset, and
       a reset that cuts tiles off, then the same tiles again.
     - Resets (simulation column). The first request after each reset, in
       cycle 2, is accepted and read after the programmed window of 50
       (design review: core reset kept the settings). Counters kept. Same
       tiles after the reset (design review: gate closed in reset).
   * - ``+test=resets``
     - Four parts. Ring resets: one in mid-traffic, a ring write whose first
       shift is in ring cycle 3 after a reset, and a quiet ring reset. Then
       nine rounds of random traffic and fabric, each ended by a core reset,
       a ring reset or both at their minimum lengths (4 cycles, 4 ring
       cycles), both at a random offset. Then in test mode: a core reset of
       one cycle in mid-traffic, one of two cycles with a request in the
       cycle of the rise, a ring reset of one ring cycle with a capture of
       counters that are not zero in the ring cycle of the rise, and a ring
       reset in mid-traffic with a ring write whose first shift is in the
       ring cycle of the rise. Then window 100 after one update and after
       two, each followed by a core reset of two cycles or a ring reset of
       one ring cycle (below). Last, transfers: a core reset in each core
       cycle from 0 to 8 + 3 ring cycles after an update (each update moves
       every bank's window to its neighbour by a 32-cell shift, so bank 3
       alternates between 3 and 14), then a ring reset in each ring cycle
       from 0 to 5 after an update.
     - Resets. After a ring reset traffic goes on, settings and counters
       return to their defaults, and the first ring operation takes effect
       in ring cycle 3. Resets alone and together at their minimum length
       from a random start state, and the first request after each core
       reset. Test ports (outputs quiet from cycle 1, a request in the cycle
       of the rise answered and read after the default window, the core
       settings and counters cleared by either reset whatever the updates
       before, the first ring operation taking effect). Settings in the core
       (after a core reset the transfer completes and the window is the
       programmed one, and after a ring reset it is 16).
   * - ``+test=random``
     - 6000 cycles of random traffic with tiles that share a set, mixed rows
       and a random fabric.
     - Sustained accept bound over a long run, and all common checks.
   * - ``+test=starve``
     - A holder that presents its hold's tile in every cycle against another
       row that presents a new tile in every cycle and so keeps taking the
       turn. The case of design review RF-3a: the holder presents its hold's
       tile and, one cycle later, a tile that it already waits on, while
       another row keeps the turn. The case of RV-2: the holder merges a tile
       of another set while its hold is active. Then the starvation cases
       (below).
     - Fairness. A row with the turn is never retried more than five times
       in a row against the holder. Once its way is free, the hold's tile is
       accepted at its first or second presentation. A merge by the holder
       leaves the hold with it, so the next freed way of the set goes to the
       hold's tile. Each starvation case's row is accepted within the
       fairness bound.
   * - ``+test=hold_rules``
     - At bank 0: a hold made active and then passed, with another row's
       merge against the holder's tile 4 and 5 cycles after the activating
       request and 3 and 4 cycles after the passing one (design review
       RF-1). A hold passed to the next row and made active there, with the
       new holder's request for the previous hold's tile against another
       row's merge 4 cycles after the activating request. A passed hold
       resolved by a merge, a retry as waiting and a refusal. A core reset
       while a hold is active.
       Then at every bank: the kept set and slot (``reserve_case``), the free
       slots walked through the whole fetch table while a hold is active
       (``slot_sweep_case``), a row only retried as waiting
       (``waiting_row_case``), and another row's allocation while the holder's
       tile still wins over the pointer (``hold_tile_case``). Every row but
       row 0 as the holder of every bank, against the next row
       (``holder_sweep_case``). Last, design review RV-1's case
       (``issued_hold_case``).
     - Fairness. A change of the hold reaches the crossbar with the requests
       of cycle ``p + 4``, and the holder's tile wins on a new hold from
       ``p + 5``. In cycle ``p + 4`` the pointer decides, also when the new
       holder asks for the previous hold's tile. A passed hold is recorded
       with 3 refusals, is passed on by a merge, left as it is by a retry as
       waiting and made active by a refusal. The hold keeps its tile's set
       and the last free slot, wherever that slot is, and the holder's other
       tiles are held like any other. A core reset clears the hold and the
       waiting rows. A hold made active by issued retries holds no other set.

``ring_reset``, ``transfer``, ``starve_issued`` and ``starve_holder`` can
also be given to ``+test`` to run one part alone, and ``+per_row=N`` sets the
tiles per row of the fairness run. The testbench reads one data file,
``tests/cases/bench_limits.hex``, which the reference model writes.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 52

   * - Figure
     - Run
     - Target
     - Measured as
   * - ``accepts_per_cycle``
     - workload
     - 4.0
     - accepted burst requests over the cycles from the first to the last
       accepted one. Every burst request must be accepted at once
   * - ``beats_per_cycle``
     - workload
     - 1.0
     - beats of the burst tiles over the cycles from their first to their last
       beat (64 tiles). Any idle cycle fails the run
   * - ``accept_cycles``
     - all
     - at most 8
     - worst request to answer of bank 3 tiles
   * - ``credit_to_beat_cycles``
     - workload, credits
     - at most 12
     - worst credit pulse to first beat, bank 3, with the tile staged and
       nothing else in the tree
   * - ``sustained_accepts_per_cycle``
     - workload
     - at most 1.0
     - accepts over the 3000-cycle sustained window
   * - ``sustained_beats_per_cycle``
     - workload
     -
     - beats over the same window, which shows that the tree is the limit
   * - ``sustained_from_ns``, ``sustained_to_ns``
     - workload
     -
     - the sustained window, for the power analysis
   * - ``fairness_wait_cycles``
     - fairness
     -
     - worst first presentation to acceptance, rows in step. Each request is
       held to its bound (2,762 cycles with a free every 16 cycles)
   * - ``fairness_spread_wait_cycles``
     - fairness
     -
     - the same, rows at random phases
   * - ``stray_beats``
     - axi
     -
     - beats sent with an ID that has no read
   * - ``random_accepts_per_cycle``
     - random
     - at most 1.0
     - accepts over the whole run

Over any window the testbench also checks that accepts do not exceed the
window's cycles plus the accepts that full tables can already hold, 16 rows
for each of ``4 x FETCH_SLOTS`` tiles (1,536 with 24 fetch slots).

Fairness bound
~~~~~~~~~~~~~~

The review case is the traffic that the hold of the Interface (section
Fairness) exists for. Bank 0's fetch slots are full, and all 16 rows keep
asking it for new tiles. Each answer comes 6 cycles after its request, so
every row presents again every 7 cycles, all in the same cycle. The tree
retires one tile every 16 cycles. With no hold the crossbar's turn and the
slot frees fall into a fixed pattern, and 9 of the 16 rows are never
accepted (the model shows this).

The bound follows from the Interface's rules for ``N`` rows that ask bank 0,
each presenting once a round of 7 cycles, either all in step or each at its
own phase. Let ``T`` be the longest time for the turn to pass through every
row: ``7 N`` cycles in step, and ``7 + 2 + 7 N`` at their own phases (a
round, the 2 cycles before a lapsed turn is taken, and a turn of every row).
A request first presented in cycle ``t0`` is then accepted after at most
these steps:

* Reaching the bank. The row with the turn wins at its first or second
  presentation, also against a holder that presents the hold's tile, so a
  turn lasts at most two rounds. The row has its first decision at the bank
  within two turns of every row, by ``t0 + 2 + 14 N``.
* The hold that it finds. The row is refused and waits. That hold may still
  need 3 refusals of its row to become active, each within ``T``.
* The holds. The row gets the hold after at most ``N - 1`` other holds and is
  accepted with its own. An active hold keeps the last free slot for its
  tile, so it takes the first free after its activation, and its row wins
  within two rounds. The hold then passes as a record, and the next holder's
  refusal, within ``T``, makes it active.

We take a slot as freed in the cycle in which the last beat of a bank 0
multicast reaches the rows, which is at most 7 cycles after the bank freed
it. A free counts towards a step only if it is seen more than one round
after the step starts, so that no counted free can have been taken earlier.
With ``F(c)`` the first free seen after cycle ``c + 7``, 3 cycles from a
presentation to its decision, and

   ``S(0) = t0 + 2 + 14 N + 3 T``, ``F(k) = F(S(k - 1) + 3)``,
   ``S(k) = F(k) + 14 + T``

the request must be accepted in a presentation no later than
``F(N) + 14``. With 16 rows in step and a slot freed every 16 cycles this is
2,762 cycles after ``t0``. The reference model writes this figure to
``tests/cases/bench_limits.hex``, with the time from a free to the next
activation after a pass in step (14 + 112 = 126 cycles) and the sustained
slack (1,536 accepts).

The testbench evaluates the bound for every request of a phase once it has
drained and every free is known. A request whose bound needs frees that never
came was accepted before them, and so within the bound. A phase fails if no
request could be held to its bound. The bound is loose. It is there for a row
that a pointer-only arbiter, or a hold that never reaches it, passes over for
ever.

Starvation cases
~~~~~~~~~~~~~~~~

The starve run ends with the cases of design review RF-2 and RF-3, in which
release 1.3's rules starve row 5. Each holds row 5 to the in-step fairness
bound of 2,762 cycles from its first presentation and runs for that long plus
two rounds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Traffic
   * - ``starve_issued``
     - RF-2. Row 3 presents tile 0x100 in every cycle that rows 4 to 6 leave
       free. These three join 12 cycles after row 3 and present the tile
       together once a round, so the turn brings row 5 to bank 0 only every
       third round. Row 3 allocates the tile again as each multicast ends.
       The fabric's latency is 23 cycles, so each entry of the tile lasts 84
       cycles, four visits of row 5.
   * - ``starve_holder``
     - RF-3. Rows 1 and 2 present tiles of one full set of bank 0 in every
       cycle, so the hold passes between them and its holder always
       presents. From 300 cycles on, row 5 asks bank 0 once a round for a
       tile of another set, which is accepted once it reaches the bank.

The first case starves release 1.3's rules only at that latency and phase.
On release 1.3's RTL with the default latency of 8 cycles, row 5 was
accepted within 28 to 91 cycles, so a change of the pipeline's depth could
make the case pass without the fault being fixed.

Waiting bank in the tree
~~~~~~~~~~~~~~~~~~~~~~~~

The credits run ends with this case, once with bank ``b`` = 1 waiting and
once with ``b`` = 3. Every window is 6, ``axi_arready`` is always high and
the R beats of a read start 1 to 5 cycles after its AR. Bank ``b + 1`` is the
busy bank and bank ``b + 2`` the third bank.

* Row 0 takes a tile of bank ``b`` and keeps its credit. Its second tile of
  bank ``b`` is staged and waits for that credit.
* Rows 2 to 13 ask the busy bank for new tiles, at most two each. They keep
  the credits of their first tiles until the busy bank's eight staging slots
  are full, and then return each credit as a tile starts. R and the tree both
  carry one beat per cycle, so without this start the busy bank has no tile
  staged ahead of the tree, and the third bank's read by itself opens a gap
  that lets its tile go.
* Row 14 asks the third bank for one tile and keeps its credit. Its mask
  shares no row with row 0's. From the cycle of its last R beat to its first
  beat at row 14, at most one tile of the busy bank may start, because a busy
  tile granted just before row 14's tile reached the root can start after
  that beat.
* Row 0's credit is returned once. Row 0 then asks bank ``b`` for a tile,
  which waits again, and the third bank for a tile, which shares row 0 and so
  cannot go while bank ``b`` waits. Once row 0's credit is returned, no tile of
  the busy bank may start between the first beats of these two tiles, because
  the busy bank had the last grant.

Settings after a test-mode reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test-mode part of the resets run ends with four cases, with ``scan_en``
at 0 and AXI always ready. Each starts with both resets and writes window 100 to every
bank (136 shifts and an update). Two cases add a second update, so that the
transfers since the ring reset are odd in two cases and even in the others.
Then either ``core_rst_n`` is low for two cycles, with a request for a tile
of bank 0 in the cycle of the rise, or ``ring_rst_n`` is low for one ring
cycle, with the request 4 ring cycles and 12 core cycles after the rise. A
second request follows 100 cycles after the first. Both reads must rise
between 20 and 24 cycles after their requests, for the default window of 16.

In the earlier test-mode case with a capture in the ring cycle in which a
ring reset of one ring cycle rises, the capture may read all the counts from
before the reset or none. The core clears them through the ring reset's
synchronizer, and a capture reads counters up to three ring cycles old.

Latency testbench
-----------------

``brc_latency_tb`` takes tiles of bank 3 to rows 0, 15 and 7. Each row first
takes a tile and keeps its credit, then asks for a second tile, which is
read and staged. The testbench returns the credit and records the first cycle
of ``u_bank3.u_staging.read_valid`` and the first beat at the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Design
     - Bound
   * - ``credit_to_read_cycles``: credit to first staging read
     - 3
     - 5
   * - ``read_to_beat_cycles``: staging read to first beat
     - 6
     - 7

The testbench fails when a bound is exceeded.

Reference model
---------------

``model/brc_model.py`` steps the combiner one cycle at a time at transaction
level, with the Interface's design latencies: crossbar with its turn, lookup
with the retry causes in their order, merge and allocate, the fairness hold,
windows, the fetch queue, eight staging slots per bank, an in-order fabric,
credits and the tree with its turn rule. ``FETCH_SLOTS`` is read from
``brc_pkg``. The model passes a turn only to rows that waited before the
cycle, takes a lapsed turn from the rows waiting during the cycle, and after
a core reset takes row 0 as the row that last had the turn (Interface,
section Arbitration). ``release="1.4"`` (``fairness="recorded"``,
``arbiter="alternate"``) selects the design's rules. The model's own default
is release 1.3's rules (``fairness="passing"``, ``arbiter="turn"``), which
are kept for comparison with the pointer alone (``arbiter="pointer"``), the
single record and no hold.

* ``python3 model/brc_model.py figures`` prints the burst and sustained
  figures (4.0 accepts and 1.0 beats per cycle, sustained accepts below 1.0),
  the in-step fairness bound and the sustained slack, under the release 1.4
  rules unless ``--release 1.3`` is given.
* ``python3 model/brc_model.py fairness`` prints the worst fairness waits
  in step and at random phases, for release 1.4's rules, release 1.3's hold
  passed between waiting rows, the single record that it replaced, no hold,
  and the pointer alone, with the requests past their bound, and the
  three-row case with and without the turn (``--per-row N`` tiles each, 8
  by default, ``--seed N``). Release 1.4's rules are held to the bound of
  the section Fairness bound, the others to release 1.3's bounds (974 cycles
  in step with a slot freed every 16 cycles).
* ``python3 model/brc_model.py cases`` writes ``tests/cases/bench_limits.hex``
  (the time from a free to the next activation after a pass, the sustained
  slack and the in-step fairness bound for a free every 16 cycles, under the
  release 1.4 rules), which the testbench reads.

Under release 1.3's rules and bounds, with eight tiles per row, the model
shows what the hold and the turn are for. With the single record that the
hold replaced (one record, cleared when its row is accepted, nothing passed
on), the worst wait in step is 1,645 cycles, with 2 requests past their
bound, and 1,491 cycles with no hold at all. With the hold passed between
waiting rows it is 616 cycles. At random phases, an arbiter without the turn
leaves 9 rows of seed 1 never accepted while others keep asking, and breaks
the bound in 11 of 20 seeds. In the three-row phase with the pointer alone,
row 10 loses the crossbar 423 times in 3,000 cycles and is never accepted,
which breaks its bound. With the turn, the worst wait at random phases is
273 to 357 cycles over 20 seeds, at least 1,197 cycles inside the bound.

``python3 -m pytest -q tests`` runs the model's tests: each retry cause,
merges, windows, the turn against the pointer and after a lapse, credit to
first beat, the figures, the hold (active at the fourth refusal, passed to the
next waiting row), the release 1.4 hold (issued retries counted, the last
free slot kept, a passed hold recorded until a refusal, the holder's tile one
cycle after the crossbar sees the hold), the cases of RF-2, RF-3 and RF-3a,
the fairness cases and their bounds, that the limits file is current, and
checks fed with bad input to show that they fail (a late answer, a late
acceptance, an unserved request, the in-step case with the single record and
with no hold, the three-row case and random phases with the pointer alone,
and release 1.3's rules on random traffic).

Results
-------

On the RTL as it stands all twelve runs pass, in 42.5 s together when run
one after another at commit 4193926 (21.3 s of it in the retry run). The
cases of the waiting bank and of the test-mode settings were run on the RTL
before the fixes of commit 91ee204 (the tree's round-robin and the test-mode
resets) and on the RTL as it stands (seeds 1 to 5, and seeds 1 to 3 from
random starting registers). They add 0.2 s to the credits run and 0.6 s to
the resets run.

The AR order cases of the ``axi`` run and the case of the previous hold's
tile in ``hold_rules`` were run on the RTL as it stands and on three copies
with one line changed each. The AR order check fails on a pointer that
stays on the bank just taken and on one that moves only while AR stalls,
and the hold case fails on a crossbar that lets the holder's match count in
the first cycle of a new hold. They add about 0.3 s to the ``axi`` run and
0.6 s to ``hold_rules``. With them the top's mutants check (``make
mutants-top``) draws 28 of 30 and 16 of 20, with the six survivors that the
README lists.

.. list-table:: Waiting bank and test-mode settings
   :header-rows: 1

   * - Case
     - Before the fixes
     - As it stands
   * - row 14's tile, bank 1 or 3 waiting
     - still waiting 301 cycles after its read, while the busy bank was
       granted 18 tiles
     - starts 15 to 30 cycles after its read, behind 0 or 1 busy tiles
   * - the third bank's tile after the waiting bank's grant
     - one busy tile goes first, with bank 1 and with bank 3 waiting
     - follows at once
   * - core reset after one update
     - both reads 106 cycles after their requests
     - within 20 to 24 cycles
   * - core reset after two updates
     - within 20 to 24 cycles
     - within 20 to 24 cycles
   * - ring reset after one update
     - within 20 to 24 cycles
     - within 20 to 24 cycles
   * - ring reset after two updates
     - both reads 106 cycles after their requests
     - within 20 to 24 cycles

The other figures were measured on earlier sources. The fairness hold was
first built as a functional ECO on release 1.3, with its RTL and testbench
as patches applied to a copy. Those patched sources are now the RTL and the
testbench, without the two fixes of commit 91ee204. The ECO's own files stay
in the tree, outside the build and CI, as they ran at commit e355987.
Release 1.3's figures are those of the signed-off release.

Patched sources
~~~~~~~~~~~~~~~

The twelve runs passed on the patched sources in about 15 s together. The
workload's figures and the fixed latencies were those of release 1.3, whose
column comes from its sign-off (``runs/top_route_11``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Patched sources
   * - accepts per cycle (burst) / beats per cycle
     - 4.0 / 1.0
     - 4.0 / 1.0
   * - sustained accepts / beats per cycle
     - 0.0963 / 0.992
     - 0.0963 / 0.992
   * - request to answer / credit to first beat (cycles)
     - 6 / 9
     - 6 / 9
   * - accepts per cycle of the random run
     - 0.0790
     - 0.0838
   * - worst fairness wait, in step / at spread phases (cycles; 8 tiles
       per row in release 1.3, 16 on the patched sources)
     - 616 / 301
     - 602 / 476

With 16 tiles per row the fairness run held 124 of 256 requests to the
bound in step and 108 of 256 at random phases, with about 2,300 cycles of
margin against waits of about 500. On release 1.3's RTL the same testbench
failed the runs retry (14 errors), fairness (7), starve (6) and hold_rules
(20), and passed the others. RF-3a's case in the starve run passes on both,
since under release 1.3 the holder wins over the turn anyway.

The reference model's sustained run, whose traffic retries more often,
gives 0.209 accepts per cycle under the release 1.3 rules and 0.183 under
release 1.4's (seed 1, and 0.213 and 0.197 for seed 2), because issued
retries now make holds active.

Two altered copies of the patched RTL were caught: a hold that kept no last
slot (``hold_rules`` and ``retry`` fail) and a hold that passed on any
acceptance (``hold_rules`` and ``starve`` fail). The first mutant draw on the
patched sources left four survivors in the changed logic. In the bank they
were ``~hit`` stuck at 1 in ``refused_allocation``, and ``spare_slot`` never
set when slot 4 is the highest free one. In the top they were ``spare_slot``
of bank 1 set when slot 20 is free, and the hold-tile register of bank 3
loaded in every cycle of an active hold. Four cases of ``hold_rules``, run on
every bank, now catch each of them: ``waiting_row_case``,
``slot_sweep_case``, ``reserve_case`` and ``hold_tile_case``. Each survivor
was applied by hand to a copy of the patched RTL, and ``hold_rules`` failed
while the other runs passed. A later draw in the top left bit 13 of
``request & hold_onehot`` inverted in bank 2's ``hold_hit``, which matters
only while row 13 holds bank 2, and ``holder_sweep_case`` catches it. The
last draws, on the sources that are now the RTL, left only survivors that
release 1.3's draws left too: numbers 12 and 92 in the bank, and numbers 6,
11, 92 and 102 in the top (102 is ``rst_n`` stuck at 1 in bank 2's
fetch-table entry 13).

Release 1.3
~~~~~~~~~~~

Release 1.3's twelve runs (with ``ring_reset`` and ``transfer`` as runs of
their own, and without ``starve`` and ``hold_rules``) passed on its RTL from
registers that start at zero and from random starting registers
(``+verilator+rand+reset+2``), with seeds 1 to 3, in about 13 s of
simulation in all (2.4 and 2.9 s for the retry and ecc runs), as Verilator's
wall time with the runs six at a time. The workload run gave 4.0 accepts and
1.0 beats per cycle, 6 cycles from request to answer and 9 from credit to
first beat, and 0.99 beats per cycle through the sustained window. The
latency testbench measured 3 cycles from credit to staging read and 6 from
staging read to first beat. The model's tests passed.

.. list-table:: Fairness on release 1.3, eight tiles per row, worst wait in cycles
   :header-rows: 1

   * - Phase
     - Model
     - Testbench, seeds 1 to 16
     - Held to the bound
     - Least margin
   * - 16 rows in step
     - 616
     - 616
     - 105 to 107 of 128
     - 345
   * - rows 3 and 10 with row 2 one cycle ahead
     - 
     - 
     - 24 of 24
     - 152
   * - 16 rows at random phases
     - 273 to 357
     - 287 to 315
     - 32 to 77 of 128
     - 1,176

Each new check was run once against a bad input, in a scratch copy of the
testbench, to show that it fails: the random-phase bound cut to 100 cycles,
reads required 3 cycles later than ``W + 4``, the issue order turned round,
the test-mode part run with ``test_mode`` at 0, and double errors of a
moving setting left uncounted. The crossbar follower failed on the turn
search of an earlier RTL, which took the lowest waiting row after a lapse.

.. list-table:: Mutants caught on release 1.3 (bar 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - First pass
     - Second pass
     - After the window bound
   * - top, all
     - 24 of 30
     - 28 of 30
     - 28 of 30
   * - top, control
     - 16 of 20
     - 15 of 20
     - 16 of 20
   * - bank, all
     - 24 of 30
     - 29 of 30
     - 29 of 30
   * - bank, control
     - 17 of 20
     - 18 of 20
     - 19 of 20

The counter check had let every count pass once more than 511 beats were
expected, because the difference modulo 256 went negative. It is now taken
modulo 256 from below, and the counters are held exactly, which catches the
synchronizer mutants of their low bits.

The draws changed with the RTL after freeze. Five survivors of the new
draws were killed by new cases: the age order of a reused fetch slot against
an older one, the window of every fetch slot of every bank timed alone
(which catches a countdown or a due bit changed in one slot), a hold passed
among rows 10, 7 and 9, and a row retried as issued while the bank is full,
which must not wait. The eight left change nothing that we found at the
ports:

* Top, the response register gate of row 11 held open. Only
  ``leaf_rsp_data`` and ``leaf_rsp_tile`` in cycles without
  ``leaf_rsp_valid`` change, and the Interface does not specify them.
* Top, three terms of the window counters' gate enables (the reset term of
  two entries and the due term of a third). The counter is loaded at every
  allocation and matters only while its entry is not due.
* Top, the reset term of a fetch-table entry's gate. An entry's tile and
  way are loaded at allocation and read only while it is live.
* Top, the reset gate of a check-bit row in bank 2. Each row is written by
  a fill before a multicast reads it, so its value after reset does not
  leave the bank.
* Bank, write-mask bit 0 of the way-1 tag SRAM held on. A merge rewrites
  that tag bit with the value it already holds, since the tags are equal on
  a hit.
* Bank, the check-bit error test of the high half's decoder. Injection flips
  data bits after the check bits are computed, so a syndrome with a single
  bit set cannot be made at the ports.

The sign-off runs of the seventh pass (``bank_route_7``, ``top_route_7``),
after the fetch register's enable changed, drew the same counts and left
the same eight survivors. After the AXI read port's change of the eighth
pass, ``make mutants-top`` drew 28 of 30 and 16 of 20 again, with the same
six survivors at the top (numbers 6, 11, 91, 100, 105 and 108 of its draw).
The top's sign-off of the ninth pass (``top_route_9b``), whose RTL is that
of the eighth, drew 28 of 30 and 16 of 20 with the same six survivors. So
did the top's sign-offs of the tenth pass (``top_route_10`` and
``top_route_10b``), on the same RTL. In the eleventh pass's make
(``bank_route_11``, ``top_route_11``), on the same RTL, the top drew the
same counts and six survivors, and the bank 29 of 30 and 19 of 20 with the
two bank survivors listed above (numbers 12 and 91 of its draw).

Checks on the layout
--------------------

Sign-off judges the layout at each level. The checks below are the
project's own, for what it does not trace or does not gate, and run in
``make signoff`` after the final stage of each level.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Seen to fail on
   * - ``scan-flush-bank``, ``scan-flush-top``
     - Traces every chain from ``scan_in`` to ``scan_out`` through the
       final netlist (the top's with the bank's netlist under its four
       instances), checks that every scan flop is on a chain with its SE
       pin driven from ``scan_en`` through buffers alone (the proof behind
       the functional mode's false path into SI), that no chain mixes
       clocks or ends on a synchronizer's first stage, and shifts a
       pseudo-random stream
       through each chain in Verilator with cell models built from the
       Liberty. Every bit must come back after exactly the chain's length,
       with its polarity.
     - a swapped SI, a flop taken out of a chain, a flop moved to the other
       clock, a chain ending on a first stage, a clock gate's test enable
       tied low, one SE pin of the bank's final netlist moved to its flop's
       D net (``scan enable comes from core_rst_n, not scan_en``)
   * - ``reset-x-bank``, ``reset-x-top``
     - Icarus simulation of the final netlist with every flop and SRAM
       word unknown, both resets held for the minimum of the Interface's
       reset table, inputs idle. No handshake, answer or error output may
       be X or Z in the 256 cycles after.
     - a reset synchronizer's input tied high, a clock gate held closed
   * - ``layout-bank``, ``layout-top``
     - Utilization of each partition (cells and macros over the core, at
       most 56%), channel widths at the top (at most 12 um), SLVT share by
       cell count (at most 32%), and a report of the clock arrival at port
       registers and of clock slew.
     - a copy with cells swapped to SLVT and buffers added, a bank moved
       4 um, a SPEF of another database
   * - ``flat-timing``
     - The top's and the bank's final netlists together with both levels'
       parasitics, one mode and one corner a session, and the slack across
       each group of bank pins.
     - a SPEF with nets removed, a netlist with a cell that has no Liberty

The four-state simulation covers DR-4 only in part. With the gate of the
fetch slot held closed through reset, which is the case of DR-4, it still
passes, because the unknown state of that slot reaches no control output
while the inputs are idle. DR-4 rests on the ``core_reset`` run of the
testbench. Coverage is measured by the coverage check of sign-off
(``make coverage``), which needs no script of ours.

Open items
----------

* The testbench accepts both readings of two turn rules, whether "one cycle
  later" counts from the loss or from the first cycle of waiting, and whether
  a turn passes to a row that lost in the same cycle. The Interface (section
  Arbitration) rules out the second, so the check is looser there than the
  Interface. The design passes the turn only to rows that waited before the
  cycle.
* ``leaf_rsp_data`` and ``leaf_rsp_tile`` in cycles without
  ``leaf_rsp_valid`` are not specified, so they are not checked.
* The AR order is checked only for reads loaded while every bank still has
  reads waiting (the ``axi`` run's stalled start). The order among banks of
  which some are idle, and the start at bank 0 after a core reset, are not
  checked.
* The fairness bound is loose (see Fairness bound). It counts frees of
  fetch slots alone, and the fairness run's traffic is built for that, with
  no set shared between rows.
* The slot-aimed cases take the lowest free fetch slot as the one allocated,
  which the RTL does and the Interface leaves free. If that choice changed,
  they would still check what the Interface specifies, but would no longer
  reach those particular slots.
* On the RTL of commit 38fb973 the top's draw caught 28 of 30 and 16 of 20
  mutants and the bank's 29 of 30 and 19 of 20, and coverage was 100% of
  lines and branches at both levels. The survivors, all on clock-gate
  enables, are listed in the README (Closed and open); no better test was
  written for them.
* Scan is not exercised here. The scan flush has a separate simulation.
