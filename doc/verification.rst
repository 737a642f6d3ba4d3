Verification
============

The combiner is verified at its ports. The sign-off testbench ``brc_top_tb`` is
written from the Interface document alone and never looks inside the design.
Every run applies its own traffic, and a monitor judges every port in every
cycle against the Interface. A second testbench, ``brc_latency_tb``, observes
the farthest bank's staging read to measure the two latencies that lie inside
the bank. A Python reference model (``model/brc_model.py``) works the same
rules at transaction level and gives the figures and bounds that the
testbench checks.

Testbench
---------

The testbench stands the design once as ``dut`` and surrounds it with models
of the things that the combiner talks to:

* 16 row models. Each row presents its own requests, presents every retried
  request again, unchanged, until it is accepted, and keeps a 16-beat buffer
  with one credit. A row returns its credit in one of three ways: at once once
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
the simulation column of the reset table assumes.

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
       ``core_rst_n`` is low in any cycle from 2 cycles before it to 5 cycles
       after it. Such a request may be answered only in the 2 cycles after the
       fall.
   * - one per bank
     - At most one of the requests presented in one cycle for one bank is
       accepted.
   * - deliveries
     - Every accepted request gets exactly one delivery of its tile: 16 beats
       in consecutive cycles, beat 0 first, ``leaf_rsp_last`` on the 16th,
       the row's own slice, the full tile number on every beat, and data equal
       to what the fabric returned.
   * - error flag
     - ``leaf_rsp_error`` is set exactly on beats that the fabric returned
       with an error response or that carry an injected double error. Data is
       checked on every other beat, so single-bit injection must be corrected.
   * - merges
     - When a tile's multicast starts, every accepted request for that tile
       that has been answered rides on it. A second read of a tile never starts
       before the multicast of the first.
   * - waiting and issued
     - A request is never accepted while its row already waits on the tile,
       nor when it is presented 6 or more cycles after the tile's read rose on
       AR and before that read's multicast started.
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
     - From cycle 3 after ``core_rst_n`` falls, ``leaf_ack_valid``,
       ``leaf_rsp_valid``, ``axi_arvalid`` and ``axi_rready`` are 0.
       ``axi_rready`` is 1 from cycle 3 after the rise and in every cycle
       outside reset.
   * - drain
     - At the end of each phase every accepted request has been delivered and
       every completed read has been multicast.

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
       with four rows each. Then 3000 cycles in which rows in groups of four
       walk shared tiles with private ones between, eager and stalling rows,
       and a fabric with gaps and interleaving. This run is also the activity
       for power.
     - Throughput (peak, sustained and delivery), the sustained accept bound
       (design review: peak accept rate), request to answer and credit to
       first beat at the farthest bank.
   * - ``+test=retry``
     - Each retry cause on purpose: crossbar losers and the round-robin
       pointer, a row asking twice, requests around the issue of a read, three
       tiles of one set, ``FETCH_SLOTS`` + 1 tiles of one bank, and the hold:
       bank 0 full and stalled on held credits, row 1 refused three times, a
       slot freed for row 2, row 1 refused a fourth time, a slot freed while
       row 3 asks for a new tile and row 4 for a tile still waiting, row 1
       accepted, then a slot freed while row 5 asks for a new tile.
     - Requests (all six causes), Arbitration, Requests that meet (same tile
       and same set in consecutive cycles, last way and last slot), Fairness
       (active at exactly the fourth refusal, counting the one that records
       the row; a freed slot goes to the holding row; merges go on; the hold
       passes, active, to the next waiting row).
   * - ``+test=fairness``
     - The review case: bank 0's fetch slots full, then all 16 rows ask bank 0
       for eight new tiles each, one at a time, presenting every 7 cycles in
       step. The same traffic again with each row at a random phase of the
       7 cycles.
     - Fairness bound (below), in step. At random phases only the common
       checks (see Open items).
   * - ``+test=credits``
     - A credit pulse while the credit is held. Ten tiles for one row that
       holds no credit for 300 cycles. A bank waiting for a credit against a
       tile with an overlapping mask and one with a disjoint mask. Two staged
       tiles released in one cycle. 2500 cycles of eager and stalling rows.
     - Credits, Arbitration of the tree, no idle cycle between granted tiles,
       a wait longer than a window stamp's range (design review: expiry), the
       review case of stalling and eager leaves.
   * - ``+test=window``
     - Windows 16, 0, 5, 40 and 255 with one request at a time; a change in
       mid-traffic; long windows (60, 200) changed to short ones (5, 10) while
       entries wait, with bank 1's staging held full; a window lengthened
       after an allocation.
     - Reads (read between ``W + 4`` and ``W + 8`` cycles after the request,
       the window in force at allocation, oldest due entry first), Ring
       registers (read back).
   * - ``+test=ecc``
     - Injection modes 1, 2 and 3 with random bits and the wrap of a double
       error at bit 63, then other modes on each bank, fabric error responses
       on top, and injection off. Every tile is asked for by four rows, one
       per slice.
     - Errors, the ``corrected``, ``uncorrectable`` and ``axi_errors``
       counters.
   * - ``+test=axi``
     - Random traffic with AR ready 30 to 100%, latency 1 to 80 cycles, R gaps,
       interleaved reads, error responses and beats with an ID that has no
       read.
     - Reads (AXI form, interleaving, dropped beats), Errors.
   * - ``+test=core_reset``
     - Three core resets (4, 5 and 9 cycles) in mid-traffic, with random
       requests and credit pulses while the reset is low; a quiet reset;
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
       both at a random offset.
     - Resets alone and together at their minimum length from a random start
       state; the first request after each core reset.
   * - ``+test=transfer``
     - A core reset in each core cycle from 0 to 8 + 3 ring cycles after an
       update (each update moves every bank's window to its neighbour by a
       32-cell shift, so bank 3 alternates between 3 and 14), then a ring
       reset in each ring cycle from 0 to 5 after an update.
     - Settings in the core: after a core reset the transfer completes and
       the window is the programmed one; after a ring reset it is 16.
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
       accepted one; every burst request must be accepted at once
   * - ``beats_per_cycle``
     - workload
     - 1.0
     - beats of the burst tiles over the cycles from their first to their last
       beat (64 tiles); any idle cycle fails the run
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
     - worst first presentation to acceptance, rows in step; each request is
       held to its own bound (974 cycles with a free every 16 cycles)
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

With rows in step only the crossbar winner of a round reaches the bank, so a
row joins the waiting rows only on its own turn, and while a hold is active
the holder wins every round. A round is 7 cycles, and a rotation of the
crossbar through 16 rows is 112 cycles. From the Interface's rules, a
request first presented in cycle ``t0`` is accepted after at most these
steps:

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

which is 974 cycles after ``t0`` when a slot is freed every 16 cycles. The
testbench evaluates this for every in-step request once the phase has
drained and every free is known. A request whose bound needs frees that
never came was accepted before them, and so within the bound.

Eight tiles per row are enough for the bound to fail under the mechanism
that the hold replaced (one record, cleared when its row is accepted,
nothing passed on). In the model the worst wait is then 1,232 cycles, with 4
requests past their bound, and 1,491 cycles with no hold at all. With the
hold passed between waiting rows the model's worst wait is 644 cycles.

At random phases a row can lose the crossbar in every presentation and so
never wait, and the Interface gives no bound (see Open items). The second
phase therefore has only the common checks and the drain, and its worst wait
is printed as ``fairness_spread_wait_cycles``.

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
level, with the Interface's design latencies: crossbar, lookup with the
retry causes in their order, merge and allocate, the fairness hold, windows,
the fetch queue, eight staging slots per bank, an in-order fabric, credits
and the tree with its turn rule. ``FETCH_SLOTS`` is read from ``brc_pkg``.

* ``python3 model/brc_model.py figures`` prints the burst and sustained
  figures (4.0 accepts and 1.0 beats per cycle, sustained accepts below 1.0).
* ``python3 model/brc_model.py fairness`` prints the worst fairness waits
  in step and at random phases, for the hold passed between waiting rows, the
  single record that it replaced, and no hold (``--per-row N`` tiles each).
* ``python3 model/brc_model.py cases`` writes ``tests/cases/bench_limits.hex``
  (the fairness record time, the sustained slack and the fairness bound for a
  free every 16 cycles), which the testbench reads.

``python3 -m pytest -q tests`` runs the model's tests: each retry cause,
merges, windows, credit to first beat, the figures, the hold (active at the
fourth refusal, passed to the next waiting row), the fairness case and its
bound, and checks fed with bad input to show that they fail (a late answer, a
late acceptance, and the fairness case run with the single record and with
no hold).

Results
-------

On the RTL as it stands, all twelve runs pass from registers that start at
zero, in 7 to 10 s of simulation in all (0.25 to 0.4 s for the fairness
run), as Verilator's wall time with the runs eight at a time. They also
pass from random starting registers (``+verilator+rand+reset+2``, seeds 1 to
3). The workload run gives 4.0 accepts and 1.0 beats per cycle, 6 cycles
from request to answer and 9 from credit to first beat, and at least 0.98
beats per cycle through the sustained window. The latency testbench measures
3 cycles from credit to staging read and 6 from staging read to first beat.
The model's tests pass.

.. list-table:: Fairness, eight tiles per row
   :header-rows: 1

   * - Hold
     - Model, in step
     - Testbench, in step
     - Model, random phases
     - Testbench, random phases
   * - passed between waiting rows (Interface)
     - 644
     - 630 to 637
     - 1,925
     - 1,533 to 1,967
   * - single record, no passing
     - 1,232 (4 past the bound)
     -
     - 1,764
     -
   * - none
     - 1,491 (5 past the bound)
     -
     - 1,827
     -

The figures are worst waits in cycles, for testbench seeds 1 to 16. In the
testbench the in-step phase is held to its bound on 105 to 107 of its 128
requests, with at least 328 cycles to spare. With the bound cut by 330
cycles (a record time of 20 in place of 350) the run fails, which shows that
the check can fail.

Open items
----------

* The Interface (section Fairness) says that every row that keeps
  presenting its retried request is accepted within a bounded time. This
  does not hold when rows present in different cycles. A row only starts to
  wait after a decision at the bank, and the crossbar's pointer can keep it
  from ever winning. Case: bank 0's fetch slots full, rows 3 and 10 present
  new tiles for bank 0 in cycles ``7k``, row 2 in cycles ``7k + 6``, and each
  row asks again as soon as it is answered. Row 2 wins its cycles alone and
  leaves the pointer at row 3, so row 3 wins every cycle ``7k``. In the model
  row 10 loses the crossbar 423 times in 3,000 cycles, never waits and is
  never accepted, while rows 2 and 3 pass the hold between them. With all 16
  rows at the random phases of the model's seed 1 and unlimited tiles, 9
  rows are never accepted in 4,000 cycles (``python3 model/brc_model.py
  fairness`` prints both cases). The fairness run's second phase ends only
  because its rows run out of tiles, so no bound is checked there.
* Scan and ``test_mode`` are not exercised here. The scan flush has its own
  simulation.
