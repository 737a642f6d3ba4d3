Bank, third pass at the frozen outline
======================================

The bank at the outline fixed at RTL freeze (151.578 x 68.040 um), with
the RTL after freeze (the window's lower bound, the fetch register loaded
by enable) and the sources of commit 2e336f1. It went from synthesis
to the repair stage on the routed layout by ``make bank-final`` on 8
threads. Two hand steps followed, both said below: the build's stamps were
taken over once, and the final stage ran on the detailed route because the
repair stage's routing did not converge.

.. image:: bank_route_3.png

Clock tree
----------

The port-register balancing of the second pass is gone, and the stock tree
is left as built. The SRAMs' clock pins hang only on the tree's own nets,
since a trial that hung them on the delay chain at the root moved every
register by 13 ps (mean 281.2 to 294.4 ps at SS). The registers' arrival,
from the flow's clock report::

    after the tree, estimated wires:  core_clk WC: 4714 registers, arrival 233.8 to 283.2, mean 264.0
    routed, extracted (repair stage): core_clk WC: 4714 registers, arrival 222.2 to 277.3, mean 256.0
                                      core_clk BC: 4714 registers, arrival 126.7 to 161.2, mean 146.5

Every register stands within 34 ps of the mean at SS and 20 ps at FF on
the routed layout, inside the 47.15 ps that sign-off allows port registers.
The SRAMs could not be clocked 40 ps ahead of the mean from the tree's own
nets: the nearest feed, the tree's root net, clocks them 5 to 25 ps after
it (269 to 289 ps against a target of 221 ps at SS).

Scan order and hold
-------------------

The chains are stitched by location at placement, and reordered after the
tree so that the flops of one leaf net follow each other::

    scan: chain 1, 1178 flops on 199 leaf nets, 956 leaf changes before
    scan: 5 chains ordered by leaf, 0 idle buffers removed

A hop between two leaves is where the capture clock can be later than the
launch clock. The second pass had 3,229 of its 4,277 hold buffers in front
of scan inputs, behind such hops (launch at 125 ps, capture at 200 ps at FF
in one trial). With the chains in leaf order, hold repair placed 276
buffers after the tree, 24 after global routing and 8 on the routed layout,
308 in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_route_2
     - this run
   * - hold buffers
     - 4,277
     - 308
   * - cells and SRAMs after the tree
     - 5,625 um2 (trial with the stitch order of placement)
     - 5,394 um2
   * - cells and SRAMs after global routing
     - 5,708 um2 (routed)
     - 5,401 um2

Setup
-----

``fetch_ready`` now has 650 ps outside the bank, the flat figure of the
second pass plus about 30 ps. Its clock gate is gone, but the path from the
port to the fetch register still runs through the fetch selection
(258 ps of logic at global routing), and the fetch register is clocked
25 ps before the mean::

    Startpoint: fetch_ready (input port clocked by core_clk)
    Endpoint: u_fetch_queue.fetch_tile[5]$_DFFE_PP_
    ...
                             -37.2   slack (VIOLATED)

Routing brought it to -34.0 ps and the repair stage to -18.1 ps (42
endpoints, all ``fetch_tile``). At 600 ps, the old budget, this path would
meet with about 30 ps to spare, so the budget splits wrongly by about
20 ps; whether the sum closes is for flat timing.

Routing
-------

Global routing had no overflow (M2 at 41.6%, M3 38.8%, M4 36.8%). Detailed
routing took 60 minutes on 8 threads and ended with no violation.

The repair stage on the routed layout changed 94 nets (8 hold buffers, 37
pin swaps, 3 resized cells) with every unchanged cell locked. Its detailed
routing stopped with DRT-1231 at a different pin in each attempt, each time
on a scan pin of an unchanged flop (SE of ``u_staging.g_check_row[8]
.row_check[5]``, then SI of ``u_window_timer.g_entry[14].remaining[7]``).
Pin access itself finds an access point on every pin (``#stdCellPinNoAp
= 0``), and a rerun of the repair on a copy stopped at the same pin, so the
error is repeatable. A dump of the repaired placement found no new or
resized cell within 2 um of any of the three flops named so far (these two
and ``u_staging.g_check_row[61].row_check[15]`` of the second pass). All
three are SDFHx1, whose SE pin includes an M2 bar. Two further trials on a
copy of the routed bank settle where it comes from: ``detailed_route`` run
again in a new session on ``5_route.odb`` with no repair at all stops with
DRT-1231 at the same pin, with the fillers removed and with them in place,
with and without an incremental global route before it. The routed layout
read back from disk cannot be routed again in a new session; what the
repair changes does not matter. The cause is therefore not in the placement
or the grid. A repair that runs inside the routing stage's own session,
after its detailed route and before the database is written, avoids the
second session and is the next thing to try. The stage's third attempt ran without the error but
did not converge: its iterations ended at 2,947, 2,682 and 2,683
violations, where the full route had fallen from 7,052 to 227 in as many.
It was stopped after 40 minutes, and the final stage was run on the
detailed route (``5_route.odb`` copied as ``5_3_eco.odb``). The repair it
would have applied stays open: -18.1 ps of setup instead of -35.2, and 8
hold buffers.

The stamps of the bank's build were written again once by hand, without
rerunning a stage: ``flow/scripts/clock_pins.tcl`` gained the top's way of
placing a bank's clock buffer while this bank was routing, which the bank
does not use (``hang_launch`` is unset for it).

Sign-off
--------

``SIGNOFF FAIL brc_bank``: 25 checks pass, among them routing, drc, lvs,
ir (0.56%), clocks, gatesim, equiv, bench, coverage and mutants. Slack
fails, and electrical is open:

.. list-table::
   :header-rows: 1

   * - Item
     - bank_route_2
     - this run
   * - setup, func, SS
     - -12.7 ps, 11 endpoints
     - -35.2 ps, 59 endpoints (``fetch_ready`` to ``fetch_tile``)
   * - output setup, func, SS
     - met
     - -4.0 ps, 1 endpoint (``mc_beat_data[34]``, 610 ps budget)
   * - hold, FF
     - -7.9 ps (func), -9.7 ps (shift)
     - met, +5.6 ps
   * - port registers beyond 47 ps of the mean
     - 87 of 586
     - 0 of 591 (-33.4 to +18.1 ps at SS)
   * - clock slew at register clock pins, TT
     - 345 ps on 250 pins
     - 50.0 ps worst
   * - slew over 320 ps, SS
     - 47 to 75 clock pins
     - 2 data pins (362.5 ps worst)
   * - utilization of the core
     - 56.58%
     - 52.98% (3,716 um2 of cells, 1,685 um2 of SRAMs, in 10,195 um2)
   * - SLVT share of the cells
     - 7.5%
     - 9.2%

The own checks pass: the layout check (utilization, channels, SLVT, port
skew and clock slew at every corner), the scan flush through all five
chains (1,178, 1,178, 1,178, 1,179 and 84 flops) and the four-state reset
simulation.

Not run in this pass: ``signoff run --release``, and flat timing until the
top is routed (see ``top_route_3``).
