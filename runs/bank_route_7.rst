Bank, seventh pass: the fetch register's enable, and sign-off passes
===================================================================

The bank built by ``make -k signoff-bank NUM_CORES=10 JOBS=4`` in a clean
clone of commit d1e9578, in an empty build folder, with no hand step.
Sources to views took 2 hours 9 minutes (04:10 to 06:19), 64 minutes of it
in detailed routing and 51 in the repair stage. The run shared the machine
with probes of the top's tree stage, so these times are longer than the
87 minutes of ``bank_route_5``.

.. image:: bank_route_7.png

Changes
-------

* The fetch register's entry, tile and slot load whenever the register is
  empty or hands its read over (Specification, section Units). In
  ``bank_route_6`` they loaded on the whole of ``select_valid``, which put
  two gates and a buffer between ``fetch_ready`` and the enable's fan-out
  of 27 registers, and the path ended 12.3 ps short.
* The views are written with ``test_mode`` at 0, so the top no longer
  times ``core_rst_n`` through the test-mode reset bypass.
* A threshold-voltage stage (``flow/scripts/vt_eco.tcl``) runs between the
  repair stage and the final stage. It extracts the final routing, swaps
  the driver of any net over 304 ps of slew (320 ps less 5%) to its SLVT
  twin and slows one cell on any path under 3 ps of hold, and the final
  stage applies the swaps. In this pass it found nothing to swap.
* The SRAMs' clock target moved from 40 to 60 ps ahead of the registers'
  mean. It made no difference. The tree's own nets reach the SRAMs no
  earlier than 294.8 to 311.6 ps against a mean of 281.7 ps at the tree
  stage, the same feed as before.

Flow
----

The worst slack at each stage, at SS, against ``bank_route_6``::

    stage         bank_route_6   this run
    tree              -20.9        -6.7
    global route      -26.6       -11.5
    repair, start      -1.5       -16.1
    repair, end        +6.4       +20.1
    final              -1.4        +6.5

The repair stage met its 20 ps margin for the first time::

    [INFO RSZ-0094] Found 79 endpoints with setup violations.
        final | ... |   20.149 |     -769.9 |        0.0 |      0 | mc_req_mask[6]
    [INFO RSZ-0032] Inserted 13 hold buffers.

The worst paths left are the tag reads into the fetch table's entry clock
gates, and ``fetch_tile`` at +6.5 ps. On the sixth pass's final layout an
entry gate's clock arrived about 140 ps ahead of the registers' mean: the
tree below each gate has two levels of BUFx12 for its 33 registers, and the
gate's enable has 60 ps of setup. This pass's gates were not read.

Sign-off
--------

The first sign-off run said ``SIGNOFF FAIL``: slack and electrical failed
only because their pending rows had nothing under them. With those rows
removed (commit e3e910f), the second run::

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same build gave the same line, and a run
with ``--record`` wrote the figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - bank_route_6
     - this run
   * - setup, func, SS
     - -12.3 ps, 27 endpoints
     - +6.5 ps
   * - hold, func, FF
     - +9.5 ps
     - +9.3 ps
   * - slew over 320 ps, SS
     - 2 pins (341.3 ps)
     - none
   * - port registers' worst distance from the mean, SS
     - 42.8 ps
     - 24.6 ps (``fetch_tile[13]``), 0 of 591 beyond 47.15 ps
   * - IR drop
     - 0.62%
     - 0.64%
   * - utilization of the core
     - 53.44%
     - 53.26%
   * - cells at synthesis
     - 20,501
     - 20,466
   * - power at the sustained workload
     - 48.4 mW
     - 48.3 mW
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The two mutant survivors are the same as before (``tag_write_mask[0]``
stuck at 1 at ``u_tag1``, and the syndrome's power-of-two test in the
high half's decoder stuck at 0). Sign-off notes that 2,041 of 15,596 compare
points of ``equiv`` rest on 20,000 random cycles, not a proof.

The benches passed on the changed RTL before the pass: ``make latency
bench-bank bench-top``.

Not run in this record: the bank's own checks (scan flush, reset X,
layout) and flat timing, which run with the top's final layout.
