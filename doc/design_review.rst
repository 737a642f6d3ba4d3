Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported only faults that they could
show with a case. A second reading added R2-1 to R2-3. Each row gives the
failing case, the fix now in the Specification and the Interface, and the
run that covers it. Bench runs are named by their plusargs (Verification,
section Runs), model runs by their name in the Protocol model.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - 16 rows each ask for a new tile every cycle across the four banks.
       Every fetch slot is live after about 18 cycles, and the tree retires
       one tile per 16 cycles, so accepts fall far below 4 per cycle. A tile
       answers at most 16 accepts, so no traffic sustains more than 1.0.
     - serious
     - The peak of 4.0 is measured over a burst from empty tables that the
       tables can hold. The sustained bound of 1.0 accept per cycle is
       stated (Interface, section Throughput).
     - ``test=workload`` (``accepts_per_cycle``,
       ``sustained_accepts_per_cycle``), ``test=random``
   * - DR-2
     - Window set to 64, a core reset in mid-traffic, a request in the first
       cycle after it. The core's copy of the settings was reset to the
       default and could only be refreshed from the ring, so the first
       allocations used a window of 16.
     - serious
     - The core's settings copy is reset by the ring reset only, and in
       test mode by the core reset as well. The core half of the handshake
       has no reset and its acknowledge follows the request, so no reset
       leaves a transfer for the core to take (Specification, section Clocks
       and resets).
     - ``test=core_reset`` (window of the first allocation after each
       reset), ``test=resets`` (its transfer part)
   * - DR-3
     - In ``shift`` a bank's ``ring_clk`` flop feeds the first ``core_clk``
       flop of the next segment of a shared chain. The two trees are never
       balanced, so the hop carries their whole insertion difference as
       hold skew, untimed when the clocks are asynchronous.
     - serious
     - One ``scan_in`` and ``scan_out`` bit per chain, each chain inside
       one clock domain and one level (Interface, section Test ports).
       ``scan_en`` stays free in the flow's constraints so that shift paths
       get hold repair. The ``shift`` constraints hold ``scan_en`` only at
       the scan flops' SE pins and leave the clock gates' SE pins free, so
       that every register, gated or not, is clocked and timed.
     - scan shift simulation through every chain on the final netlists,
       ``shift`` setup and hold at both corners in sign-off and in flat
       timing. Flat timing fails on a register without a clock or an
       endpoint without a check, and times ``scan_en`` to every SE pin
   * - DR-4
     - Fetch slot 5 is live with its read issued when a core reset comes.
       Its clock gate is closed during the reset, so the slot stays live
       with a tag word pointing back to it, and every later request for the
       tile is retried.
     - serious
     - Every clock gate is open while the reset of its registers is
       asserted (Specification, section Clocks and resets).
     - ``test=core_reset`` (the same tiles again after a reset that cut
       them off), four-state reset simulation with no unknown control
       output
   * - DR-5
     - 26,000 cells at about 0.128 um2 each and 1,686 um2 of SRAM fill 54%
       of a 136 x 68 um bank at synthesis. Scan, clock tree, hold buffers
       and repair add 8 to 24% on ASAP7, which ends at 57 to 63% against the
       56% limit.
     - serious
     - The bank outline is sized from the placed area of the first full
       pass and fixed at RTL freeze (first estimate 150 x 68 um).
     - floorplan check of the placed bank in CI (utilization at most 56%),
       die area goal from RTL freeze
   * - DR-6
     - The accept table put the output register and the port one cycle
       apart, the staging table in one cycle, so staging read to first beat
       came out at 5 in one table and 6 in the other.
     - minor
     - One convention for every table, in which an input is captured at the
       end of its cycle and a register drives in the next. Accept 6, staging
       read to first beat 6, credit to bank issue 3.
     - ``test=workload`` (``accept_cycles``, ``credit_to_beat_cycles``),
       latency testbench
   * - DR-7
     - Sign-off needs all three latency bounds measured, but only throughput
       was a goal, and the staging read and the bank issue cannot be seen
       from the top's ports.
     - minor
     - Goals ``bench_accept_cycles`` (at most 8) and
       ``bench_credit_to_beat_cycles`` (at most 12). A second testbench
       observes the farthest bank's staging read.
     - ``test=workload``, latency testbench (``credit_to_read_cycles``,
       ``read_to_beat_cycles``)
   * - DR-8
     - Window 200, entry A allocated in cycle 50, the window set to 10 in
       cycle 100, entry B allocated in cycle 101. With expiry tested only at
       the head of the queue, B waits behind A until cycle 250. In a long
       credit stall the head's wrapping stamp reads as not expired.
     - minor
     - Each fetch-table entry has its own down-counter and sticky due bit,
       and the queue issues the oldest due entry (Interface, section Reads).
     - ``test=window`` (long windows cut short while entries wait),
       ``test=credits`` (a wait longer than a stamp's range)
   * - DR-9
     - The internal reset follows ``core_rst_n`` by two or three cycles, so
       ``axi_arvalid`` and the leaf outputs keep their values after the pin
       falls, and a row whose reset ends with the pin can present a request
       that nothing answers.
     - minor
     - The Interface (section Resets) gives the cycles to quiet ports after
       the fall and to the first answered request after the rise.
     - ``test=core_reset``, ``test=resets``
   * - DR-10
     - 136 + 80 + 136 by 68 + 10 + 68 + 30 is 352 x 176 um, against the
       stated 350 x 175 um.
     - minor
     - The plan states the sums with DR-5's numbers.
     - floorplan check of the placed top
   * - R2-1
     - A bank's fetch slots are full and several rows retry new tiles in
       step every 7 cycles. The round-robin pointer and the slot frees fall
       into a fixed pattern, and some rows are never accepted.
     - serious
     - The fairness hold, passed between waiting rows (Interface, section
       Fairness), and the crossbar's turn for rows that lost their bank
       (section Arbitration). The models bound the wait for windows no
       shorter than the retry loop. Retries for cause issued, left open
       here, are bounded since the fix of RF-2 (below).
     - ``test=fairness``, ``test=retry``, model runs
       ``brc_lookup_fairness``, ``brc_lookup_free_row`` and
       ``brc_lookup_three_rows``
   * - R2-2
     - A row returns its credit early while it still drains a tile. If the
       next tile can reach it sooner than the row empties each slot, a beat
       that it has not taken is overwritten.
     - serious
     - The credit rule (Interface, section Credits). The first beat comes no
       earlier than 9 cycles after the credit pulse, and beat ``k`` of the
       current tile is taken by cycle ``c + 8 + k``.
     - ``test=credits`` (first beat against the pulse, no beat into a full
       buffer), model run ``brc_messages``
   * - R2-3
     - The top's IR-drop analysis counts only the top's own cells. Each
       bank draws its cells at workload activity plus 6 x 1.0 mW of SRAM
       through its M6 supply pins, so without these loads the top's share
       of the drop is understated about eightfold.
     - serious
     - The sign-off drop analysis at the top gives each bank instance the
       power read from the bank's sign-off run. In ``top_route_2`` the
       power list in its script names ``u_bank0`` to ``u_bank3`` at 48.5 mW
       each (cells at workload activity and six SRAMs).
     - sign-off IR drop at the top, with the bank loads
   * - Cells
     - The locked ``cells`` is twice each level's estimate (52,000 for a
       bank, 28,000 for the top), because synthesis settings alone move the
       count by half.
     - none
     - Not changed. It is a ceiling on the synthesized netlist, not the
       size target. ``FETCH_SLOTS`` is set nearest the estimate, and at 24,
       the largest accepted, the bank still counts below it (Specification,
       section Sizing).
     - sign-off cell count, the project's own count after synthesis

Changes after RTL freeze
------------------------

Three changes after the RTL freeze were reviewed in the same way, by a reader
who had the requirements, the Specification, the Interface and the change
only: the register that the crossbar puts on each bank's hold, the
lower bound of 6 on the ring register ``window``, and the turn winning over
the hold (RF-3a, not taken). The reader worked the cases below cycle by
cycle on the RTL or in the reference model, outside the repository. Every
request was answered exactly once, 6 cycles after it was presented, in
every run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RF-1
     - The hold becomes active in the bank at the decision on a request
       presented at t=303. Row 5 presents a tile that would merge at t=306.
       Before the change the crossbar saw the hold at t=307 and retried
       row 5. With the register it sees it at t=308, and row 5 wins and is
       accepted. Release behaves alike. The Specification still said that
       the crossbar sees a change of the hold one cycle after the decision.
     - medium
     - Specification (Decisions, Bank partition ports) and Interface
       (Fairness) now give the lag. A change of the hold reaches requests
       presented 4 or more cycles after the request whose decision made it.
       No RTL fix, since the lag costs a new holder at most one
       presentation for each change of the hold.
     - ``test=hold_rules`` (the lag of an activation and of a passing),
       reference model and protocol model with the lag (Protocol model)
   * - RF-2
     - Window 16. Row 3 presents tile 0x100 in every cycle in which row 5
       does not. Rows 4, 5 and 6 present in the same cycles, so the turn
       lets row 5 reach the bank only on every third presentation, 21
       cycles apart. Row 3 allocates the tile again as each multicast ends,
       and the new entry takes merges for only W + 2 cycles, so row 5 always
       finds the read issued. Row 5 was retried 7,111 times in 50,000 cycles
       and never accepted. Starvation was found for every window from 6 to
       17, so the lower bound of 6 does not give the fairness bound.
     - high
     - Fixed in the RTL (Specification, section Fairness hold). A retry for
       cause issued counts as a refused allocation in the hold, so the row
       waits and can take the hold, and then allocates the tile itself once
       the entry ends. The Interface (Fairness) bounds the wait of a row that
       is retried as issued. The change to the sustained workload is RV-5.
     - ``test=starve`` (case ``starve_issued``, which failed on release
       1.3's RTL with row 5 retried 142 times in 988 cycles), the issued-hold
       case of ``test=retry`` at every bank. ``starve_issued`` reproduces the
       case at one fabric latency (23 cycles) and phase only.
   * - RF-3
     - Window 16. Rows 1 and 2 present, in every cycle, tiles of one set
       that is full, and the hold passes between them from t=300. The
       holder presents in every cycle, so it wins the crossbar every time.
       Row 5 was retried by the crossbar 2,814 times in 20,000 cycles and
       never reached the bank. The fault is there with and without the hold
       register.
     - medium
     - Fixed in the RTL (Specification, section Fairness hold). The holder
       wins over the pointer only with its request for the hold's tile, and
       alternates with the row that has the turn when both present
       (Interface, Fairness). Letting the turn win over the hold was tried
       first and reviewed as below (RF-3a), and was not taken.
     - ``test=starve`` (case ``starve_holder``, and a row with the turn
       against a holder that presents in every cycle). The bench sees only
       the ports, so it checks that row 5 is accepted within the bound
   * - RF-3a
     - Review of the tried fix, turn over hold over pointer. Window 16,
       rows 1 (holder), 3 and 5 on bank 0. Row 1 fills every fetch slot,
       then presents its allocating request and, one cycle later, a tile
       that it already waits on. Row 3 holds the turn in the cycle of the
       allocating request, so row 1 loses there and wins on the hold only
       with the waiting tile, which is retried. Slots free from t=71, but
       bank 0 allocates nothing until t=437, and row 5 is accepted at
       t=439 instead of t=96 (reference model).
     - medium
     - Not taken. A fix must also let the holder's allocating request win
       within a stated number of its presentations, and the Interface
       and the reference model's bound must say how many. With the
       alternation taken for RF-3, the Interface (Fairness) lets it win at
       its first or second presentation of the hold's tile.
     - ``test=starve`` (this case, with the hold's tile accepted at its
       first or second presentation once its way is free), reference model
       (``test_rf3a_allocating_request_wins_against_the_turn``)
   * - RF-4
     - A ring write of ``window`` = 3 reads back 6, and the core uses 6, so
       the read of a tile comes at d + 9 rather than d + 6. The Interface
       still gave the range as 0 to 255.
     - low
     - The Interface (Ring registers, Reads) gives the range as 6 to 255,
       a value below 6 stored and read back as 6, and ``W`` as the stored
       value.
     - ``test=window`` (write and read back 0, 1, 5, 6, 7 and 255)

The review of RF-3a also found that the reference model searched for the
first turn after a reset from row 0, where the Interface (Arbitration) and
the RTL search from row 1. The model now follows the Interface. One model
test expected the old order and was corrected, and it fails on the old
model. Of the model's fairness figures, only the run with a single hold
changed (Verification, Fairness bound).

The fetch register of the bank's fetch queue was also taken off its clock
gate after the freeze and loaded by enable (Specification, Units), because
``fetch_ready`` could not settle the gate's enable ahead of its early
clock. The function is unchanged, and this change was not reviewed.

A second change to the same register followed the sixth layout pass. Its
entry, tile and slot had been loaded by the whole of ``select_valid`` (empty
or handing over, a candidate, a free staging slot), which put two gates and
a buffer between ``fetch_ready`` and the enable's fan-out of 27 registers.
The path ended 12.3 ps short of setup in the bank's sign-off (run
bank_route_6). They are now loaded whenever the register is empty or hands
its read over. The outputs change only while ``fetch_valid`` is low, where
the top does not read them. The AXI read port takes a bank's tile and slot
only from a bank whose ``fetch_valid`` is high, and the queue reads the
register's entry only together with ``fetch_valid``. The top's and the
bank's benches and the latency bench passed on the changed RTL. The change
was not put to an independent review.

A third change of this kind followed the seventh layout pass, in the top's
AXI read port. Its R data register (``fill_slot``, ``fill_data``,
``fill_error``) was loaded only on a beat whose ID was outstanding, and the
outstanding bit was cleared on such a beat's ``axi_rlast``. Both looked the
ID up among the 32 outstanding bits, and the path from ``axi_rid`` through
that lookup into the register's clock gate ended 6.2 ps short of setup in
flat timing (run top_route_7). The register now loads on every R handshake
and the bit is cleared on every last beat. Clearing a bit that is already
clear changes nothing, and a dropped beat's slot, data and error reach no
bank, since ``fill_valid`` still takes the lookup and a bank reads the bus
only with its ``fill_valid`` bit set (Specification, Bank partition ports). The top's
bench, whose reads include dropped beats, and the latency bench passed on
the changed RTL. The change was not put to an independent review.

Fairness hold
-------------

The fairness hold of release 1.4 (Specification, section Fairness hold),
which fixes RF-2 and RF-3, changes the architecture after the freeze, so it
was reviewed as the plan was: by readers who had the requirements, the
Specification, the Interface and the change only, and who simulated each
case on the changed RTL with a testbench of their own, outside the
repository. A first reading found RV-1 and RV-2, and the change was revised.
A second reading of the revision found RV-3 to RV-6, and RV-3 led to one
more revision, whose rules the RTL now has. That last revision was not put
to a third reading. Its figures below come from the second reading's
testbench, rerun on it.
Every request was answered exactly once, 6 cycles after it was presented,
in every run of both readings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - Window 16, fabric latency 40. Row 0 is retried as issued on tile
       0x10 four times, and the hold becomes active on those refusals alone.
       Rows 2 to 5 then present new tiles of other sets and are held until
       row 0 allocates 0x10: accepted 28 to 56 cycles later than in release
       1.3, and far fewer accepts in a workload in which all rows walk one
       tile sequence.
     - high
     - An active hold now keeps only a way of its tile's set and the last
       free fetch slot. In the same case rows 2 to 5 are accepted in the
       same cycles as in release 1.3.
     - ``test=hold_rules``; reference model,
       ``test_issued_retry_counts_towards_the_hold``
   * - RV-2
     - Window 255, set 0 of bank 0 full. Row 0's hold is active for tile
       0x400. Row 0 then merges into another tile, which passed the hold to
       row 4, and 0x400 was accepted after 139 presentations instead of 46.
     - medium
     - Once active, the hold passes only on an acceptance of its own tile.
       In the same case 0x400 now waits 11 presentations (35 in release
       1.3).
     - ``test=starve`` (the case itself), ``test=hold_rules``; reference
       model, ``test_hold_keeps_the_last_free_slot``
   * - RV-3
     - Saturated random traffic, window 16, four seeds: the longest time a
       row stayed waiting at a bank rose from 1,328 to 1,466 cycles (release
       1.3) to 1,526 to 2,534 cycles. Part of it was the holder's own
       allocations of other tiles, which took the kept slot without passing
       the hold (65 to 110 per run).
     - medium
     - The kept way and slot are now for the hold's tile, not the hold's
       row, so the holder's other allocations are held like any other. In
       the same four runs the longest wait is then 2,058, 1,526, 1,962 and
       1,721 cycles, still above release 1.3. The rest of the rise is not
       explained. The Interface bounds a wait in holds and frees, not in
       cycles, and the wait in cycles stays open (README, Open).
     - reference model, ``test_bounds_on_random_traffic``
   * - RV-4
     - The same run: one request (row 11, tile 0x1c9) waited 7,230 cycles
       and 1,033 presentations while no row waited more than 2,240 cycles.
       Release 1.3 behaves the same (7,531 cycles). The bounds are per row,
       and a row's wait ends at any acceptance.
     - low
     - The Interface (Fairness) now states that the bounds count a row's
       presentations and that the order among one row's requests at one
       bank is free.
     - none; stated
   * - RV-5
     - Shared tiles, window 16: with issued retries counted, a hold is
       active in 19,154 of 20,000 cycles of bank 0 (none in release 1.3),
       and accepts fall by 3.6% for the same number of reads.
     - low
     - Taken as the cost of RF-2's fix. The throughput goals are measured
       by the bench (Verification, section Results).
     - ``test=workload``
   * - RV-6
     - A core reset 5 cycles after a hold becomes active: rows 0, 2, 4 and
       15 receive ``leaf_rsp_last`` 2 cycles after the reset falls, after 3
       beats, where the Interface said that a streaming tile's last beat
       never comes. The fairness change does not touch the response path.
     - low
     - The Interface (Resets) now says that beats stop within the table's
       bound and that a last beat can still arrive before that.
     - ``test=core_reset``

The hold is in the RTL and the testbench. ``starve_issued`` and
``starve_holder`` pass in run ``test=starve``, and they failed on release
1.3's RTL. RF-3a's case, the holder's allocating request and one cycle later
a tile that it already waits on, is a case of the same run, and RF-1's lag
has directed cases in ``test=hold_rules`` (Verification, section Runs). The
layout of this RTL is signed off but not released, so release 1.3, with
RF-2 and RF-3 open, is still the latest release (README).

The change's second revision (Specification, section Fairness hold)
changes how two signals are built, not the rules: the bank's ``hold_tile``
loads on every decision that could activate the hold, and the crossbar's
``hold_present`` registers one cycle ahead whether the holder presents the
hold's tile. Both give the same outcome for every request, which the bench
checks in all twelve runs against its follower of the Interface's rules,
with ``holder_sweep_case`` added. The revision was not put to a further
reading.

The change's third revision changes only the crossbar and the rows' match
(Specification, section Fairness hold), so that the arbiter reads registers
and the north strip carries the four hold tiles instead of every row's
next tile. It moves one rule: the holder's tile wins on a new hold one
cycle later, from ``p + 5`` (Interface, section Fairness). The reference
model, the protocol model, the bench's follower and the lag cases of
``test=hold_rules`` follow it, and a model test
(``test_holder_wins_on_a_new_hold_one_cycle_after_the_crossbar_sees_it``)
fails on the second revision's model. The third revision was not put to a
further reading.
