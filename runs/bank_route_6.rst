Bank, sixth pass: the repair stage's hold repair with plain buffers
===================================================================

The bank of the sixth pass, under ``make -j2 -k signoff NUM_CORES=14
JOBS=4`` in a clean clone of commit f18caae. The build folder was a copy of
the fifth pass's (``bank_route_5``): the stamps, which hold the hashes of
each stage's inputs, were unchanged up to routing, so make reran the bank
from its repair stage (eco.tcl changed in commit 2854780) and built the
views again. No hand step. The repair stage took 42 minutes, 41 of them
in its routing.

.. image:: bank_route_6.png

Repair stage
------------

The hold repair now takes plain buffers with a 20 ps setup margin, and a
second setup repair follows that keeps every buffer::

    worst slack max -1.5
    [INFO RSZ-0094] Found 104 endpoints with setup violations.
       final | ... |    6.384 |     -743.6 |        0.0 |     14 | mc_req_mask[12]
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    [INFO RSZ-0094] Found 14 endpoints with setup violations.
       final | ... |    6.384 |     -743.6 |        0.0 |     14 | mc_req_mask[12]
    [INFO RSZ-0043] Swapped pins on 8 instances.
    nets routed again: 23329
    [INFO DRT-0199]   Number of violations = 0.

The resizer read the same +6.4 ps before and after the hold repair, in this
pass and in the fifth, so its own estimate did not show what the HB4 cell
of the fifth pass cost. The stage runs on the routing stage's extracted
parasitics, and every net that the repair touches is estimated with no
wire (``EST-0027``). The final stage, on the new routing::

    worst slack max -1.4        (bank_route_5: -36.0)
    tns max -3.2                (bank_route_5: -193.8)
    worst slack min 9.5

The worst path is ``fetch_ready`` into ``fetch_tile[3]`` again, with four
buffers on the selection's fan-out (146 ps of the 288 ps inside the bank).

Sign-off
--------

``SIGNOFF OPEN brc_bank``: 27 checks pass, among them routing, drc, lvs,
ir, clocks, gatesim, equiv, bench, coverage, mutants (29 of 30, 19 of 20)
and record. Slack and electrical fail only under their pending rows.
``signoff run --release`` on the same build says ``SIGNOFF FAIL brc_bank
(not signed off): 27 passed; failed: slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Item
     - bank_route_4
     - bank_route_5
     - this run
   * - setup, func, SS
     - -16.1 ps, 36 endpoints
     - -48.9 ps, 58 endpoints
     - -12.3 ps, 27 endpoints (``fetch_ready`` to ``fetch_tile[3]``)
   * - output setup, func, SS
     - +17.5 ps
     - +21.0 ps
     - +20.9 ps
   * - hold, FF
     - +9.5 ps
     - +9.6 ps
     - +9.5 ps
   * - port registers beyond 47.15 ps of the mean, SS
     - 0 of 591 (42.1 ps)
     - 0 of 591 (42.4 ps)
     - 0 of 591 (42.8 ps)
   * - slew over 320 ps, SS
     - 26 pins (332.4 ps)
     - 2 pins (341.3 ps)
     - 2 pins (341.3 ps, the same two)
   * - IR drop
     - 0.62%
     - 0.62%
     - 0.62%
   * - utilization of the core
     - 53.43%
     - 53.44%
     - 53.44% (3,704 um2 of cells, 1,685 um2 of SRAMs)
   * - power at the sustained workload
     - 48.4 mW
     - 48.4 mW
     - 48.4 mW

The two slew pins are one net: ``_29353_`` (AO21x1) drives ``place1833``
103 um away. On the routing stage's parasitics its slew was 256 ps at SS,
under the repair's 288 ps (320 ps less 10%), so the stage left it; the new
routing made it 341 ps. A margin that covers a 33% change on one net is not
a margin, so the next step is a repair after the stage's routing, on its own
parasitics, for what the rerouting moved.

Setup from ``fetch_ready`` is 12.3 ps short at sign-off, 10.9 ps more than
the flow's own final report reads. The path has 288 ps inside the bank
against 600 ps outside; the flat sum of both sides is over the period
(``top_route_4``): ``fetch_ready`` is combinational from the banks'
``fetch_valid`` through the top's AR arbiter and back. A register on one
side of the boundary would end that, and is a change to the architecture
that has not been made.
