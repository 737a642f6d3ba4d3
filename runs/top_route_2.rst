Top, second pass to GDS, and flat timing
========================================

This is the top with the RTL of commit 37b7244 (the original crossbar),
placed, given its tree, repaired and routed with the stage scripts of
commit f6366ba. Two departures from ``make top-gds`` were forced by time:

* The top was built against the views of the first-pass bank
  (``bank_route_1``), because the second bank was still routing. Its GDS
  merge, the whole sign-off and flat timing use the second bank
  (``bank_route_2``).
* The repair stage on the routed layout was started and then stopped after
  25 minutes of detailed routing, and the final stage was run by hand on
  the detailed route.

Detailed routing took 30 minutes on 8 threads and ended with no violation.
The whole ``signoff run signoff/brc_top.toml --record`` followed, and then
the own checks.

.. image:: top_route_2.png

Clock tree
----------

With the lead 20 ps short of the bank's insertion, three banks' ``core_clk``
pins are fed from the delay chain at the tree's root and one (``u_bank1``)
still from the port's net::

    core_clk pins of u_bank0 on clkbuf_macro_0, fed by delaynet_19_core_clk: arrival 151.6 ps against 139.7
    core_clk pins of u_bank1 on clkbuf_macro_2, fed by core_clk: arrival 125.0 ps against 142.1

Flat timing puts the four banks' registers at a mean of 357 to 400 ps at
SS, against the top's own 352 ps, so the hang keeps the levels within about
50 ps of each other. The port-register balancing found 1,145 registers and
ended its third round with 66 early and 83 late, and it left leaf nets with
up to 72 clock pins behind one BUFx4.

Timing
------

``SIGNOFF`` slack at SS in the functional mode is -91.2 ps, 119 of 7,157
endpoints, all in the crossbar behind the banks' ``ack_hold_row`` (turn
rows, turn flags, output tile and slice). Hold misses by 27 to 32 ps at
``u_axi_read_port.fill_valid`` from ``axi_rid``, and one scan output misses
its output setup by 5.3 ps.

Flat timing (``make flat-timing``), both levels' netlists and parasitics,
one corner a session:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - -181.4 ps
     - -5,649.8 ps
     - -5.7 ps
   * - func, FF
     - +41.0 ps
     - 0
     - -24.6 ps
   * - shift, SS
     - +696.9 ps
     - 0
     - +29.7 ps
   * - shift, FF
     - +825.7 ps
     - 0
     - -7.9 ps

The worst flat paths in the functional mode end at scan inputs inside the
banks (``u_bank3/u_staging.write_data[46]/SI``, -181.4 ps), which neither
level's own run shows. After them come the crossbar paths, as at the top.

Bank port budgets
-----------------

Flat timing measures, for each group of bank pins, the part of the worst
path outside the bank, counted as the bank's budgets count it. The worst of
the four banks, one set for R0 and MY, against the present budget and the
bank's own slack at that budget (``bank_route_1``):

.. list-table::
   :header-rows: 1

   * - Group
     - Budget outside
     - Measured outside
     - Bank's slack
     - Sum against 943 ps
   * - ``req_*``, ``fill_*``
     - 377 ps
     - 345 and 294 ps
     - 51 and 44 ps
     - fits
   * - ``fetch_ready``
     - 600 ps
     - 619 ps
     - 9 ps
     - 10 ps over
   * - ``mc_grant``
     - 519 ps
     - under 172 ps
     - 96 ps
     - fits
   * - ``ack_*`` (hold row)
     - 566 ps
     - 713 ps
     - 48 ps
     - 99 ps over
   * - ``fetch_*``
     - 566 ps
     - 580 ps
     - 136 ps
     - fits
   * - ``mc_req_*``
     - 613 ps
     - 724 ps
     - 99 ps
     - 12 ps over
   * - ``mc_beat_*``
     - 519 ps
     - 584 ps
     - 78 ps
     - fits

The budgets are not changed in this pass, because the bank could not be
rebuilt in time. The next pass moves ``fetch_*`` and ``mc_beat_*`` out to
the measured figure, which the bank can give. The hold row does not fit at
all: the bank's 518 ps and the crossbar's 713 ps sum to 99 ps over a
period, which needs a change of the crossbar's logic or of the cycle in
which it uses the hold, and ``fetch_ready`` and ``mc_req_*`` are 10 to
12 ps over.

Sign-off
--------

``SIGNOFF FAIL brc_top``: 21 checks pass (among them lvs, equivalence,
the RTL check, crossings, structure, gatesim, bench, coverage, mutants,
power and the goals), and macros, routing, IR drop, drc, slack, clocks,
electrical and levels fail, each with its row in ``signoff/pending``. The
deck finds 475 markers of M7's 640 nm maximum width in the north strip,
whose cause is not yet found, and the drop on VSS is 9.1% against 2%.

Scan flush through all 25 chains and the four-state reset simulation pass
on the final netlists (the top's with the banks'). The own layout check
gives 14.82% for the top's cells outside the banks, 10.008 um channels and
17.6% SLVT, and fails because it takes a clock net with 72 sinks as an
unbuilt tree.
