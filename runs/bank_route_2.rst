Bank, second pass to GDS
========================

This is the bank of ``bank_place_2`` taken again from placement with the
stage scripts of commit f6366ba: ``scan_en`` setup left out of the flow's
constraints, hold repair with the HB delay cells, port registers balanced
after the tree, extraction after the routed database is written, and the
repair stage on the routed layout. That repair stage stopped ten minutes
into its detailed routing with DRT-1231 (``u_staging.g_check_row[61]
.row_check[15]/SE`` has no access point, on a net that the repair did not
touch), so the final stage was run by hand on the detailed route, as in the
first pass. Detailed routing took 70 minutes on 6 threads and ended with no
violation. The whole ``signoff run signoff/brc_bank.toml --record``
followed.

.. image:: bank_route_2.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_route_1
     - this run
   * - cells and SRAMs after routing
     - 5,672 um2 (56.2%)
     - 5,708 um2 (56.6%)
   * - functional setup, SS
     - +0.4 ps
     - -12.7 ps, 11 endpoints
   * - hold, FF
     - +3.8 ps
     - -7.9 ps, 11 endpoints (shift: -9.7 ps, 18)
   * - routing and drc rule items
     - 11,671 and 963
     - 0 and 0
   * - GDS wires missing
     - 5
     - 0 (lvs passes)
   * - crossings without an entry
     - 34
     - 0
   * - port registers over 47 ps from the mean, SS
     - 62 of 586
     - 87 of 586
   * - register clock pins over 60 ps of slew, TT
     - 0
     - 250 of 4,815

Writing the database before extraction cured the routing and deck rules
and the GDS wires at once: the router's patches were what extraction had
dropped.

The port-register balancing made the clocks worse. After the tree it found
240 of the 282 port registers it traces more than 25 ps late on estimated
wires, and moved them a level up the tree, which made many of them early.
The next round then put up to 86 registers behind one BUFx4, whose output
has 345 ps of slew at TT. The registers' arrival now spreads from 239 to
460 ps at SS (222.7 to 312.0 in the first pass)::

    clock core_clk WC: 4714 registers, arrival 239.1 to 460.4, mean 285.3

The balancing must limit a buffer's load, move a late register up only
where the net above is not early, and judge on the routed parasitics. It
is open.

The setup misses (``u_fetch_queue.issue_entry`` into ``fetch_tile``) and
hold misses (``mc_req_mask`` into ``mc_beat_mask``, and the ring reset into
the Gray counter in shift) are the ones that the failed repair stage would
have taken.

Sign-off
--------

``SIGNOFF FAIL brc_bank``: 24 checks pass, and slack, clocks and electrical fail (all in ``signoff/pending``). DRC passes on the deck's windows, with 13,508 markers in 14 rules that stock blocks break too, which sign-off does not judge. Bench, gatesim, mutants and coverage pass.

Scan flush through all five chains (1,178, 1,178, 1,178, 1,179 and 84
flops) and the four-state reset simulation pass on the final netlist. The
own layout check fails on utilization, 56.58% of the core (55.92% of the
outline), and finds SLVT at 7.5% of the cells.
