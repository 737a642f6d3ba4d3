Bank, fourth pass: the repair stage reroutes every net
======================================================

The bank built by ``make bank-views`` on 14 threads in an empty build
folder, from the sources of commit e336927 (flow) and 7b1631c (the model
change after it touches no bank input), and then signed off by ``make -j2
-k signoff`` (``JOBS=4``). No hand step: synthesis to the three timing
views took 78 minutes, 34 of them in detailed routing and 31 in the repair
stage's routing.

.. image:: bank_route_4.png

Repair stage
------------

The third pass showed that ``detailed_route`` on a routed bank read back in
a new session stops with DRT-1231, with or without a change. The repair
stage now destroys the wires of every signal net after the repair, keeps
the global route's guides and routes all nets again, as the routing stage
does::

    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    nets routed again: 23329
    [INFO DRT-0199]   Number of violations = 9106.  (first iteration)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:32:30, elapsed time = 00:31:19

No DRT-1231 was reported in either routing, and the iterations fell as in
the routing stage (9,252 then 1,506 there, 9,106 then 1,319 here). The cost
is a second full route, 31 minutes on 14 threads.

The repair was made on the old routing's parasitics with no setup margin,
so routing anew gave some of it back: the flow read -1.5 ps before the
repair, +1.0 ps after it (estimate) and -4.1 ps on the new routing. Sign-off
reads 12 ps more on the same path.

Setup from ``fetch_ready``
--------------------------

The budget outside went back from 650 to 600 ps. The path at the final
stage::

    Startpoint: fetch_ready (input port clocked by core_clk)
    Endpoint: u_fetch_queue.fetch_tile[3]$_DFFE_PP_
                      600.0  871.4 ^ input external delay
         5   16.2   50.2   24.7  898.5 ^ input2597/Y (BUFx4f_ASAP7_75t_SL)
         5    5.5   58.1   52.2  950.7 v _29736_/Y (OAI22x1_ASAP7_75t_SL)
         1    0.7   11.8   35.8  986.4 v place1736/Y (BUFx2_ASAP7_75t_L)
        ...
                      276.7 1219.7   clock network delay (propagated)
                              -4.1   slack (VIOLATED)

The path from the port to the register takes 292 ps, of which 136 ps are
three buffers that placement put on the fan-out of the selection. Sign-off reads
-16.1 ps on 36 endpoints. The flat sum across the boundary is for the top's
run to show.

Clock tree and hold
-------------------

::

    after the tree:    core_clk WC: 4714 registers, arrival 233.2 to 293.2, mean 271.9
    final, extracted:  core_clk WC: 4714 registers, arrival 221.6 to 298.4, mean 263.6
                       core_clk BC: 4714 registers, arrival 127.5 to 174.5, mean 151.1

Hold repair placed 458 buffers after the tree, 20 at global routing and 17
in the repair stage, 495 in all against 308 in the third pass. Why the tree
stage needed more was not looked into.

Sign-off
--------

``SIGNOFF FAIL brc_bank``: 26 checks pass, among them routing, drc, lvs,
ir, clocks, gatesim, equiv, bench, coverage and mutants. Slack fails on
setup, electrical is open, and the record check failed because
``runs/signoff.csv`` still held the third pass's figures (now updated).

.. list-table::
   :header-rows: 1

   * - Item
     - bank_route_3
     - this run
   * - setup, func, SS
     - -35.2 ps, 59 endpoints
     - -16.1 ps, 36 endpoints (``fetch_ready`` to ``fetch_tile``)
   * - output setup, func, SS
     - -4.0 ps (``mc_beat_data[34]``)
     - met, +17.5 ps
   * - hold, FF
     - +5.6 ps
     - +9.5 ps
   * - port registers beyond 47.15 ps of the mean, SS
     - 0 of 591
     - 0 of 591 (42.1 ps worst, 28.1 ps at FF)
   * - clock slew at register clock pins, TT
     - 50.0 ps
     - 33.5 ps
   * - slew over 320 ps
     - 2 data pins (362.5 ps)
     - 26 data pins (332.4 ps at FF, 329.9 ps at SS)
   * - IR drop
     - 0.56%
     - 0.62% VDD, 0.62% VSS
   * - utilization of the core
     - 52.98%
     - 53.43% (3,761 um2 of cells, 1,685 um2 of SRAMs)
   * - SLVT share of the cells
     - 9.2%
     - 8.7%
   * - power at the sustained workload
     - 48.4 mW
     - 48.4 mW (41.0 mW of it the SRAMs' stated figure)

The slew misses are new: the repair stage fixed slew on the old routing
with no margin, and the new routing is a little longer on a few nets.

The own checks pass: the layout check, the scan flush through all five
chains and the four-state reset simulation.

For the next pass: a setup margin in the repair stage covering the 5 ps of rerouting
and the 12 ps between the flow's and sign-off's extraction, and a slew
margin in its ``repair_design``. Either changes the bank's views, so they
wait until the top built on these views is signed off.

Not run: ``signoff run --release``.
