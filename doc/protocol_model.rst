Protocol model
==============

We model-check the request protocol with rumur (v2025.02.02) on two small
Murphi models:

* ``model/murphi/brc_messages.m`` follows every message from request to the
  returned credit, between the rows, one bank, the AXI fabric and the root
  of the response tree. A message that the receiving state does not expect
  is an error.
* ``model/murphi/brc_lookup.m`` is the lookup pipeline of one bank, cycle by
  cycle, with the tag SRAM, the fetch table, the two forwarding stages, the
  retry causes in the order of the Interface, the fetch queue, the end of
  the multicast, the crossbar's turn, the fairness hold with the way and
  fetch slot that it keeps, and the register that the crossbar puts on the
  hold.

The models describe release 1.4, the fairness hold (Specification, section
Fairness hold), as the Interface states it (section Fairness). Only the
lookup model carries the hold and the crossbar, and its constant
``RELEASE_13`` switches it back to the rules of release 1.3 for comparison.
``make model`` runs release 1.4 only.

``make model`` (``model/Makefile.model``) generates each verifier, compiles
it with ``cc -O2 -mcx16`` and runs it. It runs outside CI. A run fails on a
violated invariant or assertion, an unreached cover, a failed liveness
property or a deadlock, and after five minutes. Both models are at the
smallest size at which requests collide, and fields that hold nothing are
left undefined, so idle states do not multiply.

Messages model
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Message
     - From, to
     - Error when
   * - request, accept or retry
     - row, bank, row
     - a row is accepted twice for a tile before its first beat
   * - AR
     - bank, fabric
     - the ID is still outstanding
   * - R beat
     - fabric, bank
     - no entry fills that staging slot, another tile, or out of order
   * - multicast request, grant
     - bank, root, bank
     - the granted tile is not the oldest staged tile
   * - beat
     - tree, row
     - the row does not wait for the tile, holds no credit for it, or has
       not taken the beat that the slot still holds
   * - credit
     - row, root
     - the root already holds the row's credit

The rows, the fabric and the row buffers act at any time, any number of
times within a cycle. A clock rule moves everything that the design times:
the fetch queue, the window, the multicast issue, the root's grant, the
staging reads, the tree and the rows' take deadlines. The tree is scaled
down with the tile:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Design
     - Model
     - Form
   * - beats per tile
     - 16
     - 2
     - ``B``
   * - grant to first staging read
     - 2
     - 1
     -
   * - staging read to beat at the leaf
     - 6
     - 1
     -
   * - credit to first beat, ``L``
     - 9
     - 3
     - 1 + the two above
   * - latest take of beat ``k`` after a credit at ``c``
     - ``c + 8 + k``
     - ``c + 2 + k``
     - ``c + L - 1 + k``
   * - next grant after a grant
     - 16
     - 2
     - ``B``

A row gives its credit back once for each tile, at any time after the
tile's first beat. If beats of the tile are still in its buffer or still to
come, the take deadline applies to them. A beat taken in a cycle frees its
slot from the next cycle, so a beat that arrives in the cycle of the take
is an overwrite.

Sizes: 2 rows, 2 tiles, 2 fetch slots, 2 staging slots, window 0 or 1, one
request in flight per row, up to 2 multicasts in the tree.

The window of this model counts clock rules, and the rows and the fabric are
not timed against it, so it only sets how soon a new entry can be issued. It
stays at 0 or 1, because the lower bound of the window register matters only
to the fairness runs of the lookup model.

Lookup model
------------

The model's cycles map onto the Interface's request table as follows. The
leaf station's input register and the three registers on the way back are
pure delay and are left out, and the crossbar's output register is merged
with the bank's request register.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Model cycle
     - Request cycle
     - Step
   * - 0
     - 1, 2
     - crossbar (holder's request for the hold's tile, then turn row, then
       round robin), request register, tag SRAM read captured at the end of
       the cycle
   * - 1
     - 3
     - forwarding from the two decision registers, compare, fetch-table
       check, cause and decision, with the fetch table updated at the end
   * - 2
     - 4
     - tag and mask SRAM write at the end, and the answer leaves the bank
   * - 3
     - 7
     - earliest presentation of a retried request (the retry loop is
       3 cycles in the model, 7 at the leaf)

Tables and rules in the model:

* Tag word per set and way: tag, leaf-present mask and fetch-table entry,
  with no valid bit. A word is live only while its entry is valid and
  points back to the same set and way. A read and a write of one word at
  one edge return the old word. The SRAMs start with stale words that name
  any entry. Both sets start with the same two entry pointers.
* A word that is not live is never compared or multicast, and only an
  allocation, which writes the whole word, makes it live again. The model
  therefore drops the tag and leaf bits of such a word and keeps its entry
  pointer, which decides liveness. A live word without a tag after
  forwarding is an error.
* The mask SRAM is written with the same bits at the same edge, so the model
  keeps one copy of the leaf bits and the multicast reads it at its edge.
* Fetch table in flip-flops: state, tile, way, window down-counter and
  allocation order. An allocation takes way 0 if it is free and the lowest
  free entry.
* Back end: the fetch queue issues the oldest due entry once the staging
  slot is free. Fill, mask read (staged), multicast and end then each take
  at least one cycle, at times the model chooses.
* Crossbar turn as in the Interface (section Arbitration). Rows that lost
  wait, the turn goes to the next waiting row one cycle after it lost, and
  passes on when its row wins.
* Fairness hold of release 1.4. A retry as issued, held, set full or slots
  full is a refusal and makes the row wait, and an accept ends the wait.
  The first refusal other than held records the hold with a count of 1,
  and the fourth makes it active. The hold's tile is the tile of the
  activating request. While the hold is active, a request that would
  allocate is held if its tile is in the hold's set or if fewer than two
  fetch slots are free, unless it is the holding row's request for the
  hold's tile. A recorded hold passes at any accept of its row, an active
  one only at its row's accept for the hold's tile. It passes to the next
  waiting row with a count of 3, or is released when no other row waits. A
  retry as waiting leaves the hold as it is.
* Hold at the crossbar: the crossbar registers the bank's hold output again
  and arbitrates with that copy, so a change of the hold reaches the
  crossbar in the second cycle after the decision that made it. Only the
  holder's request for the hold's tile wins on the hold, and only from the
  cycle after the crossbar's copy first shows the hold, since the crossbar
  loads the hold's tile at that cycle's edge. When it meets a
  request of another row that has the turn (a contest), one yield bit
  decides. It is cleared at reset and toggled at every contest, so the
  holder wins the first contest and the two sides alternate.
* Back end in the fairness runs: a busy back end stalls at most one cycle
  in a row (``STALL_LIMIT``), so each of fill, mask read and end takes one
  or two cycles. Without such a limit no wait has a bound in presentations.
  In the two-set run it never stalls.
* Window in design cycles, as the register stores it. The entry counts down
  from 4 less (``WINDOW_OFFSET``), because the model's retry loop is 4
  cycles shorter than the leaf's. This keeps the race between a new entry's
  read and a retried row as it is at the leaf.

Every decision is also made a second time from the settled words (the SRAM
with the pending write applied), as a lookup that decides one request at a
time would make it, and the two must agree in outcome, way, entry and cause.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 7 9 9 7 32

   * - Run
     - Rows
     - Tiles
     - Sets
     - Fetch slots
     - Window
     - Turn
     - Rows behave
   * - ``brc_lookup``
     - 2
     - 3
     - 1
     - 2
     - 6
     - no
     - freely: any tile or none in any cycle
   * - ``brc_lookup_two_sets``
     - 2
     - 3
     - 2
     - 2
     - 6
     - no
     - freely, but one row in a cycle
   * - ``brc_lookup_fairness``
     - 2
     - 3
     - 1
     - 2
     - 6
     - yes
     - one request each, presented again in the first cycle after each
       retry
   * - ``brc_lookup_open_window``
     - 2
     - 3
     - 1
     - 2
     - 6 or more
     - yes
     - as in the fairness run
   * - ``brc_lookup_free_row``
     - 2
     - 3
     - 1
     - 2
     - 6
     - yes
     - row 1 as above, row 0 freely but never asking for row 1's tile
   * - ``brc_lookup_three_rows``
     - 3
     - 3
     - 1
     - 1
     - 6
     - yes
     - as in the fairness run, and no two rows after one tile

Every run has 2 ways per set and one staging slot. All runs but the
two-set run keep every tile in one set, and there every allocation of
another request is held while the hold is active, since it is in the
hold's set. The two-set run puts one tile in a second set, so that each
part of the kept way and slot acts with 2 fetch slots: a request of the
hold's set is held, a request of the other set allocates while both slots
are free, and it is held when only one is free. It activates the hold at
the second refusal, lets only one row present in a cycle and advances a
busy back end in every cycle, to stay under a minute. Set full cannot
occur there, because set 0 has two tiles.

Every run uses a window of 6, the smallest that the register stores,
except the open-window run. There a due read is issued in any cycle that
the model picks, which covers every longer window up to the register's 255
and a window changed between allocations. That run checks no bound in
presentations. It and the free-row run leave liveness to the fairness run.
The runs are the same model with constants changed by the Makefile. The
last four follow rows (``FAIRNESS_CHECK``). With two rows the turn always
names the row that the pointer favours next, and the fairness runs check
this as an invariant. It still changes outcomes through the contests with
the hold. The main run and the two-set run leave the turn out, and with it
the contests.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Property
     - Messages model
     - Lookup model
   * - ownership
     - One live entry per tile, one staging slot per read, and no AR ID
       reused while outstanding.
     - One live entry per tile and per way of a set, each with its tag word
       pointing back. The hold is held by a waiting row, or it is active.
       With two rows the turn names the pointer's next row.
   * - data
     - A row is owed exactly the tiles in the masks of entries and
       multicasts whose first beat has not reached it. No tile goes to a
       row that does not wait for it. Each row holds exactly one credit.
     - Owed tiles match the leaf masks. No second accept before delivery,
       no delivery without an accept, and no accepted row left out of the
       mask.
   * - order
     - Multicasts in staging order, beats of a read in order, and no beat
       into a slot that the row has not emptied.
     - Every answer exactly 2 model cycles after its request, at most one
       answer per row and cycle, and the pipelined decision equal to the
       one-at-a-time decision.
   * - progress
     - Liveness: from every state, all entries can end and all credits
       return. No deadlock.
     - No deadlock, and liveness in the fairness and three-row runs. The
       bounds below.

Every run checks the bank's bounds B2 and B4. The runs that follow rows
also check B1, the crossbar's part of B2 and the wait, each with a counter
that is undefined while it counts nothing:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bound
     - Checked as
   * - B1
     - A row with the turn loses at most one presentation in a row while it
       holds the turn (invariant, counter of 0 to 2).
   * - B2, crossbar
     - The holder's request for the hold's tile, from the first request that
       the crossbar arbitrates with the active hold, loses at most one
       presentation in a row (invariant, counter of 0 to 2).
   * - B2, bank
     - Once the hold is active, its tile has no live entry, and a way of its
       set and a fetch slot are free, the model records the holding row and
       tile. From then on a way of that set and a slot stay free and the
       tile gets no entry of another request (invariant), and that row's
       next request for the tile that reaches the bank allocates
       (assertion). The record ends there. It is kept by row and tile, not
       by the hold, so a hold that moves on too early shows as a lost way
       or slot.
   * - B4
     - A passed hold is active, passed on or released once its row has been
       refused or accepted (invariant on two flags of the hold), and a retry
       as waiting leaves the hold as it is (assertion).
   * - wait
     - A followed request is presented at most 10 times from its first
       refusal on, counting that refusal (17 with three rows). While it is
       presented, other rows make at most 5 allocations (8 with a free row
       0). The free-row run checks only the allocations,
       because its free row may drop a request that holds the hold.

B3 is covered by the wait bound of the fairness runs, whose rows share
tiles and are retried as issued.

Covers make sure that the cases of interest happen. In the messages model:
a merge, a tile staged ahead of an older read, a credit returned before the
tile is drained, a next tile arriving while the row still reads the last, a
multicast waiting for a credit, a grant while the last tile streams, and a
tile for both rows. In the main lookup run: every outcome and every cause
but slots full (with one set of 2 ways and 2 entries, set full always comes
first), a decision that needs the older forwarding stage, one that needs the
newer, a stale tag word that names a reused entry, two rows in the crossbar,
a merge in the cycle the read is issued, and the hold row winning against
the pointer. In the two-set run the same without set full and the meeting
in the crossbar, and in addition: slots full, a request held in the hold's
set, one held for the last slot, the holder's own request for another tile
held, an allocation in the other set while the hold is active, and the
holder accepted for another tile and keeping the hold. In the fairness
runs: the crossbar taking a row for a hold that the bank has already passed
on or released, the hold and the turn each winning a contest, and (with
three rows) the turn row winning against the pointer. The fairness run
itself (``CONTEST_COVERS`` false) reaches no contest: each row has one
request, and the holder loses the first cycle of its hold and then meets
the other row as the turn row itself. The open-window, free-row and
three-row runs must reach both contest outcomes.

Left out
--------

* Several banks: the tree's arbitration between banks and the AR arbiter.
* More than 3 rows. The bound on the wait grows with the rows, and the
  model gives it only for the sizes that it checks.
* In the fairness runs, a row with several requests outstanding is
  followed only against a free row 0 of two, and rows that give up a
  retried request are not followed at all. The free-row run has no bound in
  presentations, because its free row can drop a request that holds the
  hold (see Cases for the testbench).
* The three-row run has 3 tiles (4 in release 1.3), so each row keeps its
  own tile, and one fetch slot. Release 1.3 with 4 tiles came within 29 s
  of the time limit, so 4 tiles were not run again.
* Every run but the two-set run has one set, where the kept way and slot
  cannot be told from holding every other allocation. The two-set run has
  no turn, no contests and no meeting of two rows in the crossbar, no
  set full, a hold at the second refusal instead of the fourth, and a back
  end that never stalls. It follows no rows and checks no wait. With two sets
  the fairness run passed 2.4 million states in two minutes without
  finishing, so the wait bounds are checked with one set only.
* The main run leaves out the crossbar's turn and with it the contests
  between the hold and the turn. The fairness runs check them.
* Back ends that stall more than one cycle in a row in the fairness runs.
  The main run and the messages model keep the back end free.
* Stale tag and leaf bits in words that are not live, which the model
  drops (see the rules above). Stale entry pointers are kept.
* A fixed window above 6. The open-window run covers such windows, and
  more, but only without a bound in presentations.
* Data, slices, SEC-DED, error responses, resets and the ring.
* The main run and the messages model with windows other than 6 (and 0 or
  1 in the messages model).
* Full tile length and latencies. Both models are scaled as in the tables
  above.
* In the messages model, more than one request in flight per row and the
  lookup pipeline. In the lookup model, more than one staging slot, with
  the multicast order left to the messages model.

Results
-------

Release 1.4, ``make model`` with rumur v2025.02.02 and four threads
(``--threads 4``) on a shared machine with a load of about 15, on the
patch's third revision. All seven runs, compiles included, took about
375 s. The times are the verifier's own. The
two-set run is the largest lookup run, and the messages model, unchanged,
is the closest to the limit.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 10 10 26

   * - Run
     - States
     - Rules fired
     - Time
     - Threads
     - Result
   * - ``brc_messages``
     - 1,840,506
     - 20,803,973
     - 72 s
     - 4
     - no error, liveness proven, 7 covers hit
   * - ``brc_lookup``
     - 215,682
     - 6,797,160
     - 39 s
     - 4
     - no error, lookup covers hit
   * - ``brc_lookup_two_sets``
     - 726,953
     - 6,542,577
     - 55 s
     - 4
     - no error, lookup and reserve covers hit
   * - ``brc_lookup_fairness``
     - 121,860
     - 502,056
     - 30 s
     - 4
     - no error, liveness proven, contest covers not required
   * - ``brc_lookup_open_window``
     - 455,852
     - 3,404,268
     - 46 s
     - 4
     - no error, both contest covers hit
   * - ``brc_lookup_free_row``
     - 414,052
     - 3,432,549
     - 34 s
     - 4
     - no error, both contest covers hit
   * - ``brc_lookup_three_rows``
     - 300,351
     - 1,015,882
     - 45 s
     - 4
     - no error, liveness proven, turn and contest covers hit

The main run is smaller than the 462,548 states of the earlier form of the
rules because the model now drops stale tag and leaf bits.

The wait bounds are tight. The fairness run fails with 9 presentations or
4 allocations by the other row, and the three-row run with 16
presentations or 4 allocations by other rows. Its bound of allocations was
6 under the earlier form of the rules and is now 5. The free-row run's 8
was not tried lower.

Each new or changed property was made to fail once on a broken rule, with
the variant made on a copy outside the repository. These variants are not
kept. The two-set run activates the hold at the second refusal, so its
traces are short.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Broken rule
     - Run
     - First failure
   * - no last-slot rule: only the hold's set is held
     - two sets
     - B2, bank, after 9 cycles: the holding row's own request for a tile
       of the other set allocates the last free slot (Reserved slot below)
   * - the way and slot kept for the holding row, not its tile (Design
       review, RV-3)
     - two sets
     - B2, bank, after 9 cycles, with the same trace
   * - the hold passes at any accept of its row
     - two sets
     - B2, bank, after 10 cycles: the holder allocates in the other set,
       the hold is released, and row 1 allocates the hold's tile (Hold kept
       over another tile below)
   * - the holding row's request for the hold's tile held like any other
     - two sets
     - B2 assertion after 9 cycles: the holder's request is retried (held)
       while a way and a slot are free for it
   * - a recorded hold passes when its row is retried as waiting (the
       give-up rule of an earlier form of the rules)
     - two sets
     - B4 assertion after 5 cycles: the hold is released at the waiting
       retry (Waiting retry below)
   * - a passed hold arrives with 2 refusals counted
     - fairness
     - B4 invariant after 11 cycles: the new holder is refused and the hold
       stays inactive
   * - an accept of the holding row passes the hold only once it is active
     - fairness
     - waiting-row invariant after 12 cycles: the accepted row keeps a
       recorded hold
   * - release 1.3 (``RELEASE_13``)
     - fairness
     - B1 after 22 cycles, as before: a row with the turn loses twice in a
       row to the holder

The crossbar's part of B2 and the turn are as in the earlier form of the
rules, and their variants (the turn winning every contest, from Design
review, RF-3a, failing B2 after 20 cycles, and release 1.3 without B1,
failing the wait bound) were not run again.

Each model also fails on the broken rules below, which were run on release
1.3 and not again. These variants are not kept:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Broken rule
     - First failure
   * - lookup forwards one stage short
     - pipelined decision differs from the one-at-a-time decision after 4
       cycles, and with that check removed, two live entries for one tile
   * - tree one stage shorter than the credit rule assumes
     - beat overwrites a beat the row has not taken
   * - multicast by allocation order
     - multicast out of staging order
   * - three rows, crossbar without the turn
     - row retried while other rows keep allocating
   * - root never ends its busy count
     - deadlock
   * - entry with two rows never ends (fairness run)
     - liveness "every entry can drain" violated
   * - window of 4 or 5, below the register's bound (fairness run)
     - row retried while other rows keep allocating, also with a bound of
       30 allocations

Cases for the testbench
-----------------------

The counterexamples are given below in request cycles at the leaf. Each is
a test case.

Forwarding two cycles apart (the broken lookup):

* Cycle 0: row 1 presents tile T at an idle bank. It is decided in cycle 3
  (allocate, way 0) and written at the end of cycle 4.
* Cycle 2: row 1 presents T again. Its tag read is captured at the end of
  cycle 4, at the edge of the write, and returns the old word. Only the
  older forwarding stage shows the allocation.
* Expected: retry (waiting), one read of T, one delivery. The broken rule
  allocates T again in way 1. With row 2 in place of row 1 in cycle 2 the
  request must merge and ride on the same delivery.

Credit rule at its limit (the short tree):

* Row r returns its credit in cycle ``c``, the cycle of tile A's first
  beat, while tile B of another bank is staged and waits for row r alone.
* Row r takes beat ``k`` of A in cycle ``c + 8 + k``, the latest that the
  Interface allows.
* Expected: B's beat ``k`` arrives no earlier than cycle ``c + 9 + k``. A
  tree that is one stage short delivers B's first beat in ``c + 8`` and
  overwrites A's beat 0.

Staging order:

* One bank, three tiles with reads outstanding: C's multicast waits for a
  credit, and A's read was issued before B's.
* The fabric returns all of B's beats, then all of A's.
* Expected: after C, B is multicast before A.

Crossbar without the turn (three rows, one fetch slot, the current
Interface fixes it):

* Rows 1 and 2 present in the same cycles, row 0 in the cycle before each
  of them, each row again as soon as it is answered.
* Row 0 wins its cycles alone and leaves the pointer at row 1, so row 1
  wins every contest with row 2. Row 2 holds the hold record after three
  refusals, never reaches the bank for the fourth, and rows 0 and 1 take
  every freed slot.
* Expected with the turn: row 2 takes the turn one cycle after it loses and
  wins its next presentation.

Issued retries with a short window (closed by the window register's lower
bound):

* Window 0 at bank b. Row 2 asks for tile X, and asks again in the first
  cycle after each multicast of X has ended, so it allocates X each time.
  With window 0 the read is issued in the cycle after the allocation, so
  only a request decided in that one cycle can merge.
* Row 5 presents X every 7 cycles in step, with the fabric's latency chosen
  so that its decisions never fall in that cycle. Every answer is retry
  (issued), and row 5 never waits, so the hold never reaches it.
* The model finds this with windows of 4 and 5: its row 1 is retried while
  its row 0 allocates X again and again, and the pattern repeats past a
  bound of 30 allocations. With a window of 6 it passes.
* The window register stores a value below 6 as 6 (Interface, section Ring
  registers), which closes this case. Expected: a window of 0 written at
  bank b reads back as 6, and with the same traffic row 5 merges into an
  entry of X.
* The model's rows reach the bank at every presentation. The review of the
  change (Design review, RF-2) found the same retries for every window from
  6 to 17 once a row also loses the crossbar to the turn of two other rows,
  which the model's two and three rows cannot show. Release 1.4 counts the
  retry as issued as a refusal. The fairness run, whose two rows share
  tiles, then bounds the wait, but the three-row run keeps the rows' tiles
  apart, so the case of RF-2 itself is not checked by the model.

Holder that drops its request (release 1.4, free-row run of an earlier
form of the rules, found with a bound of 13 presentations). This is an
assumption of every bound, not a fault:

* Window 6 at bank b, idle. Cycle 0: row 1 presents tile X and allocates.
* Row 0 presents X in the four consecutive cycles that start 6 cycles after
  ``axi_arvalid`` first rose for X. Each is retried (issued), so the fourth
  makes the hold active for row 0 with tile X. Row 0 then presents nothing.
* Row 1 presents tile Y of X's set, which would allocate, from the cycle
  after row 0's last request, and again in the first cycle after each
  retry. It is retried (held) for as long as row 0 stays away, also after
  X's entry has ended. A tile of another set is held in the same way
  whenever fewer than two fetch slots are free, and allocates otherwise.
* Row 0 breaks the rule that a retried request is presented again, so this
  breaks no fairness rule. The bounds rest on that rule. A holder that stops
  presenting blocks its hold's set and the last free fetch slot of the bank
  until a core reset, and one row can make the hold active with four
  requests inside one retry loop. A testbench row must never drop a
  retried request.

Reserved slot (two-set run, the holder's own request for another tile):

* Window 6 at bank b, a fabric that holds every read until released. Tiles
  X and Y are in set s, tile Z in set t, and the other fetch slots are
  filled with live entries of tiles of neither set, so that X and Y take
  the last two slots.
* Row 1 allocates X, then Y. It then presents Z four times. Each is
  retried (slots full), and the fourth makes the hold active for row 1
  with tile Z.
* X's multicast ends, so one fetch slot is free and set t has a free way.
  Row 1 presents X again, once X has been delivered.
* Expected: X is retried (held), because fewer than two slots are free and
  the request is not for the hold's tile. Row 1's next Z allocates and the
  hold is released. With the slot kept for the holding row instead (Design
  review, RV-3), or with only the hold's set held, X takes the last slot and
  Z is refused (slots full) again.
* Model trace, with X and Y as the only two slots and the hold at the
  second refusal: row 1 presents X in cycle 0, Y in 4, Z in 5 and 6, and X
  in 7. The back end advances in cycles 5 to 7.

Hold kept over another tile (two-set run):

* Window 6 at bank b, 2 or more fetch slots free. Tiles X in set s, Z in
  set t.
* Row 1 allocates X. Row 0 presents X four times after X's read has been
  issued. Each is retried (issued), and the fourth makes the hold active
  for row 0 with tile X. X's multicast then ends.
* Row 0 presents Z and allocates it, since set t is not the hold's set and
  at least two slots are free. Row 1 then presents X.
* Expected: the hold stays active for row 0 with tile X, although row 0 no
  longer waits. Row 1's X is retried (held, X's set). Row 0's next X
  allocates and releases the hold. With passing at any accept, the hold is
  released at Z, row 1 allocates X, and row 0 can again be retried
  (issued) on X.
* Model trace, with the hold at the second refusal: row 1 presents X in
  cycle 0, row 0 presents X in cycles 5 and 6 and Z in 7, and row 1
  presents X in 8. The back end advances in cycles 5 to 7.

Waiting retry (two-set run):

* Window 6 at bank b. Row 1 allocates X and Y, which take the last two
  fetch slots, and presents Z of another set. Z is retried (slots full),
  which records the hold for row 1 with a count of 1.
* Before X is delivered, row 1 presents X again. It is retried (waiting).
* Expected: the hold stays recorded for row 1 with its count, and row 1's
  next three refusals of Z make it active. With the give-up rule of an
  earlier form of the rules the record is dropped at the waiting retry, so
  a row that presents Z and X in turn never reaches the fourth refusal.
* Model trace: row 1 presents X, Y, Z and X in cycles 0 to 3, and the back
  end does not advance.

Longest wait of two rows (release 1.4, fairness run, found again with a
bound of 9 presentations):

* Window 6 at bank b, with the model's one set of 2 ways and 2 fetch
  slots. At full size, tiles of one set are used, so that set full takes
  the place of slots full. Row 1 allocates tile A, and row 0 presents A
  after its read has been issued. It is retried (issued) and records the
  hold.
* Row 0 presents A again after each retry. Row 1 presents a new tile of the
  same set after each accept, in the same cycles as row 0 (B, C, B).
* Row 0's presentations from the refusal on: 2, 4 and 6 lose the crossbar
  to row 1, which allocates each time. 3, 5 and 7 win with the turn and are
  refused, and 7 makes the hold active with tile A. 8 meets row 1 with the
  turn and wins the contest, but no way is free. 9 loses the next contest
  to row 1, after a way has freed. 10 wins and allocates.
* Expected: row 0 is accepted no later than its tenth presentation from
  its first refusal, and row 1 makes at most 3 allocations meanwhile.

Hold and turn alternate (release 1.4, the contest of three rows):

* Rows 0, 1 and 2 present for bank b, the hold active for row 0 with tile X
  as the crossbar sees it. Row 0 presents X every 7 cycles, row 1 and row 2
  present Y and Z in the same cycles, and row 1 has the turn.
* Expected: row 0 wins the first contest after reset, row 1 the next, then
  row 0, and row 2 (now with the turn) the one after. Neither row 0 nor a
  turn row loses two contests in a row. With the turn winning every
  contest, row 0 loses every one of them while rows 1 and 2 pass the turn
  between them.

Found against the first fairness rule, in which one record cleared when its
row was accepted and nothing passed on:

* Row 0 keeps two requests: tile Y, which it asks for again after each
  delivery, and tile X, which is refused (slots full) and records row 0.
  Row 1 presents X and is refused too, but the record is taken.
* A slot frees. Row 0's Y is decided first and allocates, which clears the
  record. Row 0's X, already past the crossbar, is refused in the next
  cycles and records row 0 again before row 1's X comes back.
* This repeats and row 1 is never recorded. With the Interface's current
  rule row 1 waits from its first refusal and gets the hold when row 0 is
  accepted. The same model also showed the record being cleared by the
  holding row's acceptance for another tile.

Decisions
---------

What the models had to assume, and which the Specification should state:

* Allocation takes way 0 when it is free, and the lowest free fetch-table
  entry.
* Fetch-table state is checked in the decision cycle (request cycle 3) with
  the flip-flops as they stand, so it sees every change up to the end of
  cycle 2. The request table of the Specification (section Request and
  response flow) lists the fetch-table read in cycle 2.
* The crossbar registers the bank's hold output again, so it sees a change
  of the hold in the second cycle after the decision that made it. For that
  cycle it can still favour the row that held it. Requests already past the
  crossbar are decided by the hold in the bank. The fairness runs of
  release 1.3 passed with the same bounds as with the hold seen one cycle
  earlier. This was not run again for release 1.4.
* The multicast reads the mask at least two cycles after the read was
  issued, so that the last merge's mask write has landed. The AXI latency
  makes this so by a wide margin.
* Staged tiles are multicast in the order of their last R beat, which
  needs a queue of staged entries, not the fetch table's allocation order.
* A row can be accepted again for a tile whose entry has ended while the
  first tile's beats are still in the tree. It then receives the tile twice,
  in order, once for each accept.
* The crossbar's turn, when no row has it, restarts its search after the
  row that last had it.
* The fairness bound holds in the model for rows that present every
  retried request again, with a window of 6, and for a row with several
  requests outstanding as long as it does not share the waiting row's tile.
  With a back end that stalls at most one cycle in a row, a followed
  request is accepted within 10 presentations from its first refusal with
  two rows and within 17 with three. These figures depend on the back
  end's latency against the retry loop, so the Interface should state the
  bound in holds and turns, not in presentations.
* A retry as waiting is no refusal and leaves the hold as it is, also a
  recorded or passed one. The row stays a waiting row if it was one.
* The holding row, once accepted for another tile while the hold is
  active, no longer waits but keeps the hold until it is accepted for the
  hold's tile. When the hold then passes, the search for the next waiting
  row skips the holding row as before. The Interface gives both rules but
  not this consequence, and should state it.
* The hold's tile is the full tile of the activating request, and the
  contest uses the holder and the turn as the crossbar sees them, with the
  lag of the hold register.
* The bank's part of B2 holds for every other request, the holding row's
  own for other tiles included, and the two-set run checks it with a free
  holding row. The Interface's bounds table says that "no other row" can
  take the way and slot, and should say "no other request".
* The set rule holds every other allocation in the hold's set, so it keeps
  both ways of that set when both are free, where the Interface speaks of
  keeping a way.
* Fewer than two free fetch slots holds every other allocation of the bank,
  also when the hold's tile already has a live entry and needs no slot (a
  retry as issued, B3). The rule is as the Interface states it, and the
  model checks it as stated.
