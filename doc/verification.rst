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
and ``test_mode`` is 0 except in the last part of the resets run.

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

In the crossbar parts of the retry run, in its per-bank cases and in the
three-row phase of the fairness run, the testbench follows the arbiter of
each bank from the answers. It keeps all states that the Interface allows
(pointer, turn, the row that last had it, the waiting rows) and drops those
that do not give the row that the bank accepted. The state after a reset is
open, so the pointer and the row that last had the turn start with all 16
values. Two points of the turn rules can be read two ways. They are whether
"one cycle later" counts from the loss or from the first cycle of waiting,
and whether a turn passes to a row that lost in the same cycle. Both
readings are kept, but one of them must then hold throughout. A row that the
bank has retried since its last acceptance, or accepted in the last 6
cycles, may win out of turn, because it can hold the fairness hold. The
check fails when no state is left.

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
       row 2, row 1 refused a fourth time, a slot freed while row 3 asks for a
       new tile and row 4 for a tile still waiting, row 1 accepted, then a
       slot freed while row 5 asks for a new tile. Then at every bank:

       * one tile in three consecutive cycles
       * both ways of a set live (way 1 with an odd tag), merges one and two
         cycles after the allocation and from the tag SRAM, and a third tile
         of the set
       * a row retried six times as issued, then an allocation
       * the bank full of row 0's tiles, row 13 refused three times, a slot
         freed for row 6, row 13 holding the bank from its fourth refusal,
         rows 2 and 10 held, a merge by row 14, and three freed slots
     - Requests (all six causes), Arbitration (the turn), Requests that meet
       (same tile and same set in consecutive cycles, last way and last
       slot), and Fairness:

       * active at exactly the fourth refusal, counting the one that records
         the row
       * issued retries record nothing
       * a freed slot goes to the holding row
       * merges go on
       * the hold passes, active, to the next waiting row, from row 13 to
         row 2 across row 0
   * - ``+test=fairness``
     - The review case: bank 0's fetch slots full, then all 16 rows ask bank 0
       for eight new tiles each, one at a time, presenting every 7 cycles in
       step. Then rows 3 and 10 in the same cycles and row 2 one cycle ahead.
       Then all 16 rows, each at a random phase of the 7 cycles. Every tile of
       a phase has its own set.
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
     - Random traffic with AR ready 30 to 100%, latency 1 to 80 cycles, R gaps,
       interleaved reads, error responses and beats with an ID that has no
       read.
     - Reads (AXI form, interleaving, dropped beats), Errors.
   * - ``+test=core_reset``
     - Three core resets (4, 5 and 9 cycles) in mid-traffic with random
       requests and credit pulses while the reset is low, a quiet reset, and
       a reset that cuts tiles off, then the same tiles again.
     - Resets (simulation column). The first request after each reset, in
       cycle 2, is accepted and read after the programmed window of 50
       (design review: core reset kept the settings). Counters kept. Same
       tiles after the reset (design review: gate closed in reset).
   * - ``+test=ring_reset``
     - A ring reset in mid-traffic, a ring write whose first shift is in ring
       cycle 3 after a reset, and a quiet ring reset.
     - Resets: traffic goes on, settings and counters return to their
       defaults, the first ring operation takes effect in ring cycle 3.
   * - ``+test=resets``
     - Nine rounds of random traffic and fabric, each ended by a core reset, a
       ring reset or both at their minimum lengths (4 cycles, 4 ring cycles),
       both at a random offset. Then in test mode: a core reset of one cycle
       in mid-traffic, one of two cycles with a request in the cycle of the
       rise, a ring reset of one ring cycle with a capture of counters that
       are not zero in the ring cycle of the rise, and a ring reset in
       mid-traffic with a ring write whose first shift is in the ring cycle
       of the rise. Then window 100 after one update and after two, each
       followed by a core reset of two cycles or a ring reset of one ring
       cycle (below).
     - Resets alone and together at their minimum length from a random start
       state, and the first request after each core reset. Test ports (outputs
       quiet from cycle 1, a request in the cycle of the rise answered and
       read after the default window, the core settings and counters cleared
       by either reset whatever the updates before, the first ring operation
       taking effect).
   * - ``+test=transfer``
     - A core reset in each core cycle from 0 to 8 + 3 ring cycles after an
       update (each update moves every bank's window to its neighbour by a
       32-cell shift, so bank 3 alternates between 3 and 14), then a ring
       reset in each ring cycle from 0 to 5 after an update.
     - Settings in the core. After a core reset the transfer completes and
       the window is the programmed one, and after a ring reset it is 16.
   * - ``+test=random``
     - 6000 cycles of random traffic with tiles that share a set, mixed rows
       and a random fabric.
     - Sustained accept bound over a long run, and all common checks.

The testbench reads one data file, ``tests/cases/bench_limits.hex``.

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
       held to its bound (974 cycles with a free every 16 cycles)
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

With rows in step only the crossbar winner of a round reaches the bank, and
while a hold is active the holder wins every round. Otherwise the row with the
crossbar's turn wins, and the turn passes through the losers in row order, so
a row joins the waiting rows only on its own turn. A round is 7 cycles, and a
rotation of the turn through 16 rows is 112 cycles. From the Interface's
rules, a request first presented in cycle ``t0`` is accepted after at most
these steps:

* Within one rotation the row has its first decision at the bank, unless a
  hold that the row is not part of becomes active first. That hold passes
  only among rows that already wait, at most 15, and each takes one freed
  slot, so its last holder is served by the 15th free.
* The last holder takes that slot within a round, which releases the hold.
  The next decision, a round later, is refused, because frees are at least
  16 cycles apart. It records its row, which becomes active after 3 further
  refusals, one rotation apart. Our row has had its decision in the first of
  these rotations and now waits. From the 15th free this takes
  7 + 7 + 3 x 112 = 350 cycles.
* The row then gets the hold after at most 15 other holds, and it is
  accepted in the round after the 16th free.

We take a slot as freed in the cycle in which the last beat of a bank 0
multicast reaches the rows, which is at most 7 cycles after the bank freed
it. A free counts towards a step only if it is seen more than one round
after the step starts, so that no counted free can have been taken earlier.
With ``F(c, n)`` the ``n``-th free seen after cycle ``c + 7``, the request
must be accepted in a presentation no later than

   ``F(F(t0 + 112, 15) + 350, 16) + 7``

which is 974 cycles after ``t0`` when a slot is freed every 16 cycles.

Rows at their own phases
~~~~~~~~~~~~~~~~~~~~~~~~

When each of the ``N`` rows that ask presents every round at its own phase of
the 7 cycles, several rows can win the bank in one round. Every tile of the
phase has its own set, so a refusal is always for slots full or held, and
only frees decide. A request first presented in cycle ``t0`` then goes
through these steps:

* Reaching the bank. A row that loses gets the turn after at most ``N - 1``
  other turns, one of each row at most, since the turn moves on in row order
  and our row waits. A turn ends at its row's next presentation, a round
  later, unless the row with an active hold presents in the same cycle. That
  row must be one that already waited at the bank when the turn began and
  presents at the same phase. Any other row at that phase loses to the row
  with the turn, and so cannot be refused and wait. Each such row stops a
  given turn once, for one hold, which ends within a round after the next
  free. With ``m`` rows at a phase, the turns of all rows therefore meet at
  most ``B``, the sum of ``m (m - 1)`` over the 7 phases, holds. With ``G``
  the longest gap between two frees of the phase, each such hold costs at
  most ``G + 14`` cycles, so the row has its first decision by
  ``t0 + 2 + 7 N + B (G + 14)`` (the 2 cycles are those before a lapsed turn
  is taken).
* Activation. The row is refused and waits. If no hold is active, one is
  recorded, and its row has 3 further decisions to make. Without an active
  hold no turn is stopped, so each comes within ``7 + 2 + 7 N`` cycles of the
  last. We add 3 cycles for the decision itself.
* The row then gets the hold after at most ``N - 1`` other holds, and it is
  accepted in the round after the ``N``-th free.

The request must therefore be accepted no later than ``F(R + 3 + 3 (9 + 7 N),
N) + 7``, with ``R`` the first decision's bound above. The bound is loose: a
phase of the fairness run gives ``B`` around 20 and bounds of 1,500 to 2,200
cycles against worst waits near 300. It is there for a row that a
pointer-only arbiter passes over for ever. In the three-row phase (rows 3 and
10 at one phase, row 2 at another) ``B`` is 2, and the bound is a few hundred
cycles.

The testbench evaluates the bound for every request of a phase once it has
drained and every free is known. A request whose bound needs frees that never
came was accepted before them, and so within the bound. A phase fails if no
request could be held to its bound.

Eight tiles per row are enough for the in-step bound to fail under the
mechanism that the hold replaced (one record, cleared when its row is
accepted, nothing passed on). In the model the worst wait is then 1,645
cycles, with 2 requests past their bound, and 1,491 cycles with no hold at
all. With the hold passed between waiting rows the model's worst wait is 616
cycles. At random phases, an arbiter without the turn leaves 9 rows of the
model's seed 1 never accepted while others keep asking, and with eight tiles
per row it breaks the bound in 11 of 20 seeds. In the three-row phase with the
pointer alone, row 10 loses the crossbar 423 times in 3,000 cycles and is
never accepted, which breaks its bound. With the turn, the model's worst wait
at random phases is 273 to 357 cycles over 20 seeds, at least 1,197 cycles
inside the bound.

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
``brc_pkg``. Where the Interface leaves the crossbar open, the model passes a
turn only to rows that waited before the cycle, takes a lapsed turn from the
rows waiting during the cycle, and starts after reset as if row 15 had last
had the turn. The pointer alone (``arbiter="pointer"``) is kept for
comparison. ``release="1.4"`` (``fairness="recorded"``,
``arbiter="alternate"``) selects the fairness ECO's rules, and the default
stays release 1.3's.

* ``python3 model/brc_model.py figures`` prints the burst and sustained
  figures (4.0 accepts and 1.0 beats per cycle, sustained accepts below 1.0).
* ``python3 model/brc_model.py fairness`` prints the worst fairness waits
  in step and at random phases, for the hold passed between waiting rows, the
  single record that it replaced, no hold, and the pointer alone, with the
  requests past their bound, and the three-row case with and without the
  turn (``--per-row N`` tiles each, ``--seed N``).
* ``python3 model/brc_model.py cases`` writes ``tests/cases/bench_limits.hex``
  (the fairness record time, the sustained slack and the in-step fairness
  bound for a free every 16 cycles), which the testbench reads, and
  ``tests/cases/bench_limits_eco.hex`` with the same figures under the
  release 1.4 rules, which the ECO's testbench reads.

``python3 -m pytest -q tests`` runs the model's tests: each retry cause,
merges, windows, the turn against the pointer and after a lapse, credit to
first beat, the figures, the hold (active at the fourth refusal, passed to the
next waiting row), the fairness cases and their bounds, and checks fed with
bad input to show that they fail (a late answer, a late acceptance, an
unserved request, the in-step case with the single record and with no hold,
and the three-row case and random phases with the pointer alone).

Results
-------

On the RTL as it stands, all twelve runs pass from registers that start at
zero and from random starting registers (``+verilator+rand+reset+2``), with
seeds 1 to 3, in about 13 s of simulation in all (2.4 and 2.9 s for the retry
and ecc runs), as Verilator's wall time with the runs six at a time. The
workload run gives 4.0 accepts and 1.0 beats per cycle, 6 cycles from request
to answer and 9 from credit to first beat, and 0.99 beats per cycle through
the sustained window. The latency testbench measures 3 cycles from credit to
staging read and 6 from staging read to first beat. The model's tests pass.

.. list-table:: Fairness, eight tiles per row, worst wait in cycles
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

The cases of the waiting bank and of the test-mode settings were run on the
RTL before its fixes of the tree's round-robin and of the test-mode resets,
and on the RTL as it stands (seeds 1 to 5, and seeds 1 to 3 from random
starting registers). They add 0.2 s to the credits run and 0.6 s to the
resets run.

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

.. list-table:: Mutants caught (bar 26 of 30 and 14 of 20)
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

The slot-aimed cases take the lowest free fetch slot as the one allocated,
which the RTL does and the Interface leaves free. If that choice changed,
they would still check what the Interface specifies, but would no longer
reach those particular slots.

Listed misses
-------------

``make fairness-misses`` builds the top testbench alone and runs two
directed cases of the design review that fail on release 1.3's RTL, so they
stay out of ``make test`` and CI. The fairness ECO's testbench runs both,
where they pass (Fairness ECO, run ``test=starve``):

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result today
   * - ``test=starve_issued``
     - RF-2: row 5 is retried as issued while rows 4 to 6 share the turn
       and row 3 allocates the tile again as each multicast ends (fabric
       latency 23 cycles, rows joining 12 cycles into a 21-cycle round)
     - fails, with row 5 retried 142 times in 988 cycles and never
       accepted, against the bench's fairness bound of 974 cycles
   * - ``test=starve_holder``
     - RF-3: rows 1 and 2 pass the hold between them and present every
       cycle, and row 5 asks for a tile in a free set of the same bank
     - fails, with row 5 retried 142 times in 988 cycles and never
       accepted

The first case starves only at that latency and phase. With the bench's
default latency of 8 cycles row 5 was accepted within 28 to 91 cycles, so a
change of the pipeline's depth could make it pass without a fix.

Fairness ECO
------------

The fairness ECO (Specification, section Fairness ECO) has its own
testbench, the patch ``eco/fairness/tb.patch`` on the top testbench, which
make applies with the RTL patch to a copy in the build folder. It was
brought to the release 1.4 rules of the Interface (Fairness) from the rules
alone. Its predictor of the crossbar follows each bank's hold as those
rules give it: issued retries count as refusals, a passed hold is recorded
and becomes active at its row's next refusal, the crossbar takes the hold
4 cycles late, matches its tile from the cycle after and gives it priority
only for that tile, and a hold
keeps only a way of its tile's set and the last free fetch slot. The ECO's
sign-off configurations (``signoff/brc_top_eco.toml``,
``signoff/brc_bank_eco.toml``) run these 12 runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Release 1.3
   * - ``test=workload``, ``test=credits``, ``test=window``, ``test=ecc``,
       ``test=axi``, ``test=core_reset``, ``test=random``
     - as in release 1.3
     - pass
   * - ``test=retry``
     - as in release 1.3, with the issued-hold case of each bank: a row
       retried as issued takes the hold, another row's new tile of another
       set is accepted, one in the hold's set is held, and the row allocates
       the tile itself once the entry ends
     - fails (14 errors)
   * - ``test=fairness``
     - the fairness bound on every phase, with the release 1.4 bound and 16
       tiles per row
     - fails (7 errors)
   * - ``test=resets``
     - the release 1.3 runs ``ring_reset``, ``resets`` and ``transfer`` in
       one run
     - pass
   * - ``test=starve``
     - RF-3 (a holder presenting in every cycle against a row with the turn),
       RF-3a's case (the holder's allocating request and, a cycle later, a
       tile it already waits on), RV-2's case (the holder merges another
       tile and the freed way still goes to the hold's tile), then
       ``starve_issued`` and ``starve_holder`` of the listed misses
     - fails (6 errors); the RF-3a case passes on both releases, since in
       release 1.3 the holder wins over the turn anyway
   * - ``test=hold_rules``
     - RF-1's lag for an activation and for a passing, the three outcomes
       of a passed hold, the kept set and slot (``reserve_case``), RV-1's
       case (``issued_hold_case``), a core reset in mid-hold, and every row
       but row 0 as the holder of every bank (``holder_sweep_case``)
     - fails (20 errors)

The fairness bounds come from ``tests/cases/bench_limits_eco.hex``, which
the reference model writes for release 1.4 (``python3 model/brc_model.py
cases``): 126 cycles from a free to the next activation after a pass, 1,536
accepts of sustained slack, and 2,762 cycles in step with a slot freed every
16 cycles. A passed hold is not active at once under these rules, and freed
slots can go to other rows meanwhile, so the release 1.3 formulas do not
apply. The 1.4 bound is far from the waits seen: with 16 tiles per row the
fairness run checks 124 of 256 requests in step and 108 of 256 at random
phases, with about 2,300 cycles of margin against waits of about 500.

The workload's figures do not move, and the fixed latencies stay as they
were (ECO's bench on the patched RTL against the release 1.3 sign-off,
``runs/top_route_11``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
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
       per row in release 1.3, 16 in the ECO's run)
     - 616 / 301
     - 602 / 476

The reference model's sustained run, whose traffic retries more often,
gives 0.209 accepts per cycle under the release 1.3 rules and 0.183 under
release 1.4's (seed 1; 0.213 and 0.197 for seed 2), because issued retries
now make holds active.

The runs take about 15 s together. Two altered copies of the RTL were
caught: a hold that kept no last slot (``hold_rules`` and ``retry`` fail)
and a hold that passed on any acceptance (``hold_rules`` and ``starve``
fail). The first draw of mutants on the ECO's sources left four survivors in the
changed logic: in the bank, ``~hit`` stuck at 1 in ``refused_allocation``
(number 104) and ``spare_slot`` never set when slot 4 is the highest free
one (107); in the top, ``spare_slot`` of bank 1 set when slot 20 is free
(90), and the hold-tile register of bank 3 loaded in every cycle of an
active hold (25). Two of them act at one fetch slot only, so the kept-slot
case, which freed slots 21 to 23 alone, could not reach them. Four cases of
``test=hold_rules``, run on every bank, now catch each of them (each was
applied by hand to a copy of the patched RTL, and ``hold_rules`` failed
while the other runs passed): ``waiting_row_case`` (a row only retried as
waiting must not receive the hold), ``slot_sweep_case`` (the free slots walk
through all 24 while the hold is active, with an allocation of another set
accepted at two free slots and one held at the last), ``reserve_case`` on
every bank, and ``hold_tile_case`` (another row allocates while the hold is
active, and the holder's tile still wins over the pointer). The draw on the
patch's first revision left only release 1.3's survivors: bank 29 of 30 and
19 of 20 (numbers 12 and 92), top 28 of 30 and 18 of 20 (numbers 6, 11, 92
and 101).

The patch's second revision (Specification, section Fairness ECO: the hold
tile's enable from registers, and the crossbar's ``hold_present``) passes
the same 12 runs with the same figures. Its first draw in the top left one
new survivor, number 5: bit 13 of ``request & hold_onehot`` inverted in bank
2's ``hold_hit``, which matters only while row 13 holds bank 2, and no case
had a holder other than rows 9 and 11. ``holder_sweep_case`` in
``test=hold_rules`` now makes every row but row 0 the holder of every bank
in turn, against the next row, which the pointer alone would favour, and
catches it. The draw on the second revision again left only release 1.3's
survivors: bank numbers 12 and 92, top numbers 6, 11, 92 and 101.

The patch's third revision (Specification, section Fairness ECO: the rows'
match with the hold tiles beside the leaf stations, and the arbiter's hold
and pointer from registers) moves the holder's first win on a new hold to
``p + 5``. The lag cases of ``test=hold_rules`` and the predictor follow
it, and the bench passes all 12 runs. Its draw in the top left release
1.3's survivors alone: numbers 6, 11 and 92, and number 102, which is the
fault that was number 101 (``rst_n`` stuck at 1 in bank 2's fetch-table
entry 13), renumbered by the changed sources. The bank's patch is that of
the second revision.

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
   * - ECO netlist edits (``flow/scripts/eco_netlist.py``, in
       ``eco-bank`` and ``eco-top``)
     - Proves with z3 that every register input, clock-gate enable, macro
       input and output port of the frozen netlist with the edits applied
       equals that of the patched RTL's synthesis, and writes no script
       unless all are proved; an undecided proof fails. ``--check`` proves a
       netlist written after the edits were applied in OpenROAD, and
       ``make eco-equiv-bank`` and ``eco-equiv-top`` run it on each ECO'd
       level's final netlist, in place of sign-off's equiv on the bank
       (``signoff/pending``).
     - one new connection moved to a neighbouring net (``--break-edit``),
       and the same edit in a netlist that OpenROAD wrote (``--check``)

The four-state simulation covers DR-4 only in part. With the gate of the
fetch slot held closed through reset, which is the case of DR-4, it still
passes, because the unknown state of that slot reaches no control output
while the inputs are idle. DR-4 rests on the ``core_reset`` run of the
testbench. Coverage is measured by the coverage check of sign-off
(``make coverage``), which needs no script of ours.

Open items
----------

* The Interface leaves open the arbiter's pointer and the row that last had
  the turn after reset, whether "one cycle later" counts from the loss or
  from the first cycle of waiting, and whether a turn passes to a row that
  lost in the same cycle. The testbench accepts each reading as long as it
  holds throughout. The design passes the turn only to rows that waited
  before the cycle.
* ``leaf_rsp_data`` and ``leaf_rsp_tile`` in cycles without
  ``leaf_rsp_valid`` are not specified, so they are not checked.
* The random-phase bound is loose (see Fairness bound), and it holds for
  the fairness run's traffic, in which every tile has its own set.
* Scan is not exercised here. The scan flush has a separate simulation.
