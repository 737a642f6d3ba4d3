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
  the multicast, the crossbar's turn, the fairness hold and the register
  that the crossbar puts on the hold.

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
     - crossbar (hold row, then turn row, then round robin), request
       register, tag SRAM read captured at the end of the cycle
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

* Tag word per way: tag, leaf-present mask and fetch-table entry, with no
  valid bit. A word is live only while its entry is valid and points back
  to the same way. A read and a write of one word at one edge return the old
  word. The SRAMs start with any stale word, naming any tile and any entry.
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
* Fairness hold as in the Interface (section Fairness): waiting rows, the
  record at the first refusal for set full or slots full, active at the
  fourth refusal, passed active to the next waiting row.
* Hold at the crossbar: the crossbar registers the bank's hold output again
  and arbitrates with that copy, so a change of the hold reaches the
  crossbar in the second cycle after the decision that made it.
* Window in design cycles, as the register stores it. The entry counts down
  from 4 less (``WINDOW_OFFSET``), because the model's retry loop is 4
  cycles shorter than the leaf's. This keeps the race between a new entry's
  read and a retried row as it is at the leaf.

Every decision is also made a second time from the settled words (the SRAM
with the pending write applied), as a lookup that decides one request at a
time would make it, and the two must agree in outcome, way, entry and cause.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 10 10 30

   * - Run
     - Rows
     - Tiles
     - Fetch slots
     - Window
     - Turn
     - Rows behave
   * - ``brc_lookup``
     - 2
     - 3
     - 2
     - 6
     - no
     - freely: any tile or none in any cycle
   * - ``brc_lookup_fairness``
     - 2
     - 3
     - 2
     - 6
     - yes
     - one request each, presented again in the first cycle after each
       retry
   * - ``brc_lookup_free_row``
     - 2
     - 3
     - 2
     - 6
     - yes
     - row 1 as above, row 0 freely but never asking for row 1's tile
   * - ``brc_lookup_three_rows``
     - 3
     - 4
     - 1
     - 6
     - yes
     - as in the fairness run, and no two rows after one tile

All runs have one set of 2 ways, one staging slot and a hold at the fourth
refusal. Every run uses a window of 6, the smallest that the register
stores. The runs after the first are the same model with constants changed
by the Makefile. With two rows the turn always names the row that the
pointer favours next, so it changes no outcome. The fairness runs check this
as an invariant, and the main run leaves the turn out.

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
     - One live entry per tile and per way, each with its tag word pointing
       back. The hold is held by a waiting row. With two rows the turn
       names the pointer's next row.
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
     - Liveness in the fairness runs. Bounded wait: while a row keeps
       presenting a refused request, other rows make at most 5 allocations
       (8 with a free row 0, 6 with three rows).

Covers make sure that the cases of interest happen. In the messages model:
a merge, a tile staged ahead of an older read, a credit returned before the
tile is drained, a next tile arriving while the row still reads the last, a
multicast waiting for a credit, a grant while the last tile streams, and a
tile for both rows. In the lookup model: every outcome and every cause but
slots full (with one set of 2 ways and 2 entries, set full always comes
first), a decision that needs the older forwarding stage, one that needs the
newer, a stale tag word that names a reused entry, two rows in the crossbar,
a merge in the cycle the read is issued, the hold row winning against the
pointer, the crossbar taking a row for a hold that the bank has already
passed on or released, and (with three rows) the turn row winning against
the pointer.

Left out
--------

* Several banks: the tree's arbitration between banks and the AR arbiter.
* More than 3 rows. The bound on the wait grows with the rows, and the
  model gives it only for the sizes that it checks.
* In the fairness runs, a row with several requests outstanding is
  followed only against a free row 0 of two, and rows that give up a
  retried request are not followed at all.
* Data, slices, SEC-DED, error responses, resets and the ring.
* Windows other than 6 in ``make model``. With the window chosen freely
  between 6 and 7 at each allocation, which also covers a window changed
  between two allocations, the main run takes longer than the time limit.
  It and the fairness run were run once that way (see Results).
* Full tile length and latencies. Both models are scaled as in the tables
  above.
* In the messages model, more than one request in flight per row and the
  lookup pipeline. In the lookup model, more than one staging slot, with
  the multicast order left to the messages model.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 12 36

   * - Run
     - States
     - Bits each
     - Time
     - Result
   * - ``brc_messages``
     - 1,840,506
     - 162
     - 111 s
     - no error, liveness proven, 7 covers hit
   * - ``brc_lookup``
     - 404,284
     - 159
     - 120 s
     - no error, 14 covers hit
   * - ``brc_lookup_fairness``
     - 138,602
     - 159
     - 31 s
     - no error, liveness proven
   * - ``brc_lookup_free_row``
     - 328,083
     - 161
     - 102 s
     - no error, liveness proven
   * - ``brc_lookup_three_rows``
     - 657,502
     - 195
     - 236 s
     - no error, liveness proven, turn cover hit

Times are wall clock with two threads on a shared machine
(``MODEL_RUMUR_FLAGS="--threads 2 --set-capacity 268435456"``), 10 minutes
for all five. The three-row run is the closest to the limit. The bounds of
the fairness runs are tight, and the runs fail with bounds of 4, 7 and 5.

``make model`` was run again at commit f0addf2, with the models as in the
table, rumur v2025.02.02 and two threads, beside a ten-thread flow run on
the same machine. All five runs gave the states and results of the table,
in 117, 159, 34, 114 and 271 s (12 minutes for all five, compiles
included). The three-row run then came within 29 s of the five-minute
limit, so on a busier machine it can fail by time-out alone; a time-out
counts as a failure.

Two runs with the window chosen freely between 6 and 7 at each allocation
were made once by hand, outside ``make model``:

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 12 36

   * - Run, window 6 or 7
     - States
     - Bits each
     - Time
     - Result
   * - ``brc_lookup``
     - 795,268
     - 161
     - 450 s
     - no error, 14 covers hit
   * - ``brc_lookup_fairness``
     - 185,412
     - 161
     - 78 s
     - no error, liveness proven

Each model fails on a broken rule. These variants are not kept:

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
  which the model's two and three rows cannot show. That case is open, and
  so is RF-3, a holder that keeps another row from its bank.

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
  crossbar are decided by the hold in the bank. The fairness runs pass with
  the same bounds as with the hold seen one cycle earlier.
* The multicast reads the mask at least two cycles after the read was
  issued, so that the last merge's mask write has landed. The AXI latency
  makes this so by a wide margin.
* Staged tiles are multicast in the order of their last R beat, which
  needs a queue of staged entries, not the fetch table's allocation order.
* A row can be accepted again for a tile whose entry has ended while the
  first tile's beats are still in the tree. It then receives the tile twice,
  in order, once for each accept.
* The crossbar's turn, when no row has it, restarts its search after the
  row that last had it. The crossbar RTL restarts it after row 0 instead,
  which changes the order of turns but not the bound.
* The fairness bound of the Interface holds in the model for rows that
  present every retried request again, with a window of 6 (and of 6 or 7
  in the run by hand), and for a row with several requests outstanding as
  long as it does not share the waiting row's tile. With a window of 4 or
  5 the case above stands. The window register now stores any value below
  6 as 6, so such a window can no longer be set.
