Top, third pass at the frozen outline, and flat timing
======================================================

The top at the outline fixed at RTL freeze (353.160 x 176.040 um), with
the crossbar's hold register, on the views of the bank of ``bank_route_3``,
and the sources of commit 2e336f1. The flow ran through detailed
routing under ``make top-final`` on 7 threads. The views were first written
from the bank's detailed route, because the bank's repair stage was still
running; written again from the bank's final database, they are the same
files byte for byte, so the top is built on the views that sign it off.
As in the bank, the final stage ran on the detailed route by hand, and the
repair stage on the routed layout was not run.

.. image:: top_route_3.png

Clock tree
----------

Each bank's clock buffer now stands beside its feed's driver at the root,
and the feed is chosen by its own arrival plus 40 ps::

    core_clk pins of u_bank0 on clkbuf_macro_0, fed by delaynet_15_core_clk: arrival 155.2 ps against 160.1
      moved beside the feed's driver: arrival 145.4 ps

On the 3_place views of an earlier trial, the buffer beside the bank's pins
had put 100 to 150 um of wire on the root's own net and moved the top's
registers by 24 ps (mean) and 80 ps (latest). The arrival is read at the
buffer's output, before the long wire to the pins, and flat timing shows
what that leaves out: the north banks' registers are clocked at a mean of
426 to 429 ps at SS, the south banks' at 362 to 367 ps, against the top's
own mean of about 380 ps. The wire to the north banks adds about 60 ps that
the choice did not see.

The top's tree itself has a late tail: its registers run from 343.7 to
440.5 ps at SS (mean 380.0) at global routing, and sign-off finds 9 of
1,888 port registers over 47.15 ps from the mean, the worst 67.2 ps late
(``u_axi_read_port.outstanding[0]``). Clock slew passes.

Routing
-------

Global routing had no overflow, and no guide on M8. Detailed routing, held
to M2 to M7, took 60 minutes. It reached 6 violations in its fifth
iteration and then stayed at 5 to 7 until the 64th: four shorts on M5 and
M6 where nets meet the abstracts of the west banks at their east edge
(x = 151.53 to 151.58 um), and one M2 spacing between ``test_mode`` and
``u_bank2``. The banks' abstracts block M5 and M6 up to their edge, and the
router cannot move a via that lands there. No net is on M8.

Sign-off
--------

``SIGNOFF FAIL brc_top`` from ``signoff run signoff/brc_top.toml
--record``: 21 checks pass (lvs, drc, equiv, bench, gatesim, coverage,
mutants, crossings, power and the goals among them), and slack, clocks,
routing, ir and electrical fail, with levels, because the bank fails. The
combiner draws 200.9 mW with its banks.

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_2
     - this run
   * - setup, func, SS
     - -91.2 ps, 119 endpoints (crossbar behind ``ack_hold_row``)
     - -36.5 ps, 20 endpoints (leaf ``req_valid`` to the crossbar's output
       tile)
   * - hold
     - -31.6 ps (``axi_rid`` to ``fill_valid``)
     - -24.3 ps at SS, -22.6 ps at FF, same path
   * - scan output setup
     - -5.3 ps
     - met (not timed in the functional mode)
   * - port registers beyond 47 ps of the mean
     - 139 of 1,889
     - 9 of 1,888
   * - clock slew at TT
     - 295 ps on 82 pins
     - passes
   * - slew over 320 ps, SS
     - 6 to 34 pins
     - 16 pins (447.7 ps worst)
   * - routing
     - 22 nets on M8
     - none on M8; 5 markers at the west banks' edge
   * - IR drop
     - VSS 9.09% at the north-east corner
     - VDD 2.91%, VSS 3.24%, at the south banks' supply
   * - macros
     - built on the first bank's LEF
     - passes
   * - drc
     - 475 M7.W.2 markers in the north strip
     - passes (130 of 648 windows)

The drop has moved from the top row, whose VSS rail had no via to the
straps, to the banks: each M6 to M9 stack over a bank now takes four
columns of cuts, which keeps its M7 pad under M7's maximum width but gives
each stack about a third of the cuts it had. A bank draws 48.4 mW.

The own checks: the scan flush passes through all 25 chains and the
four-state reset simulation passes on the final netlists. The layout check
passes: top cells take 2,864 um2 of the 20,678 um2 outside the banks
(13.85%), the channels are 10.008 um, SLVT is 10.0% of the top's cells, and
it now reads the clock tree as built.

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Session
     - top_route_2
     - this run
   * - func, SS, setup
     - -181.4 ps (bank SI pins)
     - -40.3 ps (``axi_rid`` into the AXI port's data clock gate)
   * - func, FF, hold
     - -24.6 ps
     - -7.0 ps (``mc_grant``)
   * - shift, FF, hold
     - -7.9 ps
     - -7.0 ps
   * - shift, SS, setup
     - passes
     - passes

The ports across the boundary, worst of the four banks in R0 and MY at SS
(the delay outside the bank, and the flat slack through it):

.. list-table::
   :header-rows: 1

   * - Group
     - Old budget
     - New budget
     - Outside, measured
     - Flat slack
   * - ``req_*``, ``fill_*``
     - 377
     - 377
     - 243.4, 175.2
     - 305.3, 223.7
   * - ``fetch_ready``
     - 600
     - 650
     - 646.7
     - -17.6
   * - ``mc_grant``
     - 519
     - 519
     - 176.3
     - 442.1
   * - ``ack_*`` (with ``ack_hold_*``)
     - 472 and 566
     - 472
     - 153.4
     - 389.0
   * - ``fetch_*``
     - 566
     - 610
     - 705.2
     - 0.2
   * - ``mc_req_*``
     - 613
     - 745
     - 750.8
     - -40.1
   * - ``mc_beat_*``
     - 519
     - 610
     - 671.2
     - 33.6

The hold row's path, 99 ps over the period in sum in the second pass, is
gone. ``fetch_ready`` and ``mc_req_*`` still sum over the period, by 17.6
and 40.1 ps, and the ``fetch_*`` and ``mc_beat_*`` outputs now take more
outside than their budgets give, so no single set holds for both levels
yet. Part of it is the north banks' late clock (about 60 ps, above); the
rest is the top's own logic between the AXI port and the banks.

Not run: the repair stage on the routed layout at either level,
``signoff run --release``, and ``make signoff`` from a clean checkout.
