Top, sixth pass on the bank of bank_route_6
===========================================

The top on the views of ``bank_route_6``, under the same ``make -j2 -k
signoff NUM_CORES=14 JOBS=4`` in a clean clone of commit f18caae, with no
hand step. The top's synthesis was taken from the fifth pass's build folder
(its stamp was unchanged); every later stage ran again, since the bank's
views changed. Floorplan to GDS took 87 minutes (01:00 to 02:27): 11 in the
tree stage, 33 in detailed routing and 34 in the repair stage. The top's
sign-off then ran under the same make, and ``signoff run --release`` beside
it from the same clone.

Inputs new since ``top_route_4``:

* ``test_mode`` is buffered at its port: its hold by case analysis is
  lifted around port buffering and every ``repair_design``.
* The functional constraints drop setup into the banks' ``scan_in`` pins
  at this level, for the reason that they drop it into the SI pins.
* Late leaves are fed again from 25 ps after the mean (was 30), judged at
  the worse of SS and FF, with the 12 nearest tree nets tried.
* The repair stage: slew margin 10%, setup margin 20 ps, hold repair with
  plain buffers and a setup margin, a second setup repair, and a delay cell
  before a load pin with setup to spare where hold is still missed.

.. image:: top_route_6.png

Clock tree
----------

::

    core_clk pins of u_bank0 on clkbuf_macro_0, fed by core_clk: arrival 151.9 ps against 152.2
    core_clk pins of u_bank1 on clkbuf_macro_2, fed by core_clk: arrival 169.5 ps against 154.8
    core_clk pins of u_bank2 on clkbuf_macro_4, fed by delaynet_15_core_clk: arrival 156.6 ps against 157.4
    core_clk pins of u_bank3 on clkbuf_macro_6, fed by delaynet_15_core_clk: arrival 163.0 ps against 157.6
    late leaf clknet_leaf_59_core_clk_regs: 414.2 ps against a mean of 372.1, fed by clknet_3_5_0_core_clk_regs: 42.1 ps off the mean at worst

    after the tree:        core_clk WC: 3187 registers, arrival 330.5 to 407.1, mean 366.6
    after the new feeds:   core_clk WC: 3187 registers, arrival 336.0 to 413.6, mean 373.2
    final, extracted:      core_clk WC: 3187 registers, arrival 298.2 to 371.9, mean 331.5
                           core_clk BC: 3187 registers, arrival 177.7 to 228.7, mean 197.8

Four leaves were fed again, and the stage took 11 minutes (87 in
``top_route_4``). On routed parasitics every register lies within 40.4 ps
of the mean, and sign-off's port skew check passes. The top's mean fell
41.7 ps from the tree stage to the final stage, while the banks' clock pins,
fed near the root, kept their arrivals; in flat timing the banks' register
means are 373 to 393 ps at SS, 40 to 60 ps after the top's.

Routing
-------

Global routing had no overflow (17.1% of the resources used). Detailed
routing ended with 4 violations after 64 iterations, and the repair stage's
routing with the same four::

    violation type: Short       srcs: inst:u_bank0 net:req_slice\[1\]  on Layer M6  (151.541, 137.152)
    violation type: Short       srcs: inst:u_bank0 net:net4163         on Layer M6  (151.541, 109.824)
    violation type: Cut Short   srcs: obstruction: obstruction: net:req_slice\[1\]  on Layer V6
    violation type: Cut Short   srcs: obstruction: obstruction: net:net4163         on Layer V6

Both are V6 vias on the east edge of ``u_bank0`` (151.578 um), inside the
V6 obstruction that the floorplan puts across each bank's spine edge, with
their M6 pads in the abstract's M6 blockage. ``top_route_4`` routed the
same edge clean. Why the router took that track for these two nets was not
traced.

Repair stage
------------

::

    worst slack max -33.6
    worst slack min -2.9
    [INFO RSZ-0034] Found 90 slew violations.
    [INFO RSZ-0038] Inserted 26 buffers in 79 nets.
    [INFO RSZ-0094] Found 94 endpoints with setup violations.
       final | ... |  -32.648 | ... |      4 | u_bank3/core_rst_n
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    nets routed again: 20959

No hold miss was left for the delay-cell step, which therefore put no
cell. The four setup misses left are the banks' ``core_rst_n`` pins.

Diagnosis of ``core_rst_n``: the bank's timing views are written with no
case analysis, so that they carry the test arcs, and in the bank
``core_rst_n`` reaches the reset logic of the whole bank through the
reset bypass that ``test_mode`` selects. The view's setup arc for the pin
is 476.6 ps at SS. Read on the bank's final layout from the pin with
``test_mode`` free, the longest path is 487.2 ps, into a clock gate's
enable; with ``test_mode`` held at 0, as in the functional mode, the pin
reaches only ``core_rst_q``, in 229.2 ps. The top's functional timing thus
holds the synchronized reset to the test-mode path, which does not exist in
that mode. The fix belongs to the bank's views (one set for each mode, or
the bypass held in the views that serve the functional mode), and changes
both levels; it is not made.

Slew: ten pins over 320 ps, the worst 360.5 ps. They are the ``fill_data``
broadcast: one INVx2 at the south end of the spine drives the same bit into
all four banks. The repair stage met them on the old routing and the new
routing lengthened them, as in the bank (``bank_route_6``).

Sign-off
--------

``SIGNOFF FAIL brc_top``: 24 checks pass, among them drc (258 rules, no
marker), lvs, equiv, bench, gatesim, coverage, mutants (28 of 30, 16 of
20), crossings, power, ir and macros. Routing fails on the four markers
above, which no pending row covered; clocks fails only because the port
skew row had no miss under it any more (now removed); record fails, since
the excepted endpoints (3,284 against 3,264, from the banks' scan inputs)
and hold moved. Slack, electrical and levels are open under their rows.
``signoff run --release`` beside it says ``SIGNOFF FAIL brc_top (not signed
off): 24 passed; failed: routing, slack, clocks, electrical, levels,
record``. The combiner draws 201.1 mW with its banks.

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_4
     - this run
   * - setup, func, SS
     - -47.7 ps, 26 endpoints (``scan_in`` into the banks)
     - -33.5 ps, 4 endpoints (the banks' ``core_rst_n``)
   * - hold
     - -24.3 ps at FF (``fill_valid``)
     - -0.03 ps at SS, +0.04 ps at FF (``leaf_req_tile[470]``, 1 endpoint)
   * - port registers beyond 47.15 ps of the mean
     - 102 of 1,888 (50.1 ps worst)
     - 0 (40.4 ps worst)
   * - clock slew at register clock pins, TT
     - 47.5 ps
     - 48.7 ps
   * - slew over 320 ps, SS
     - 20 pins (502.5 ps, ``test_mode``)
     - 10 pins (360.5 ps, ``fill_data``)
   * - routing
     - passes
     - 4 markers at ``u_bank0``'s spine edge
   * - IR drop
     - VDD 1.84%, VSS 1.80%
     - VDD 1.84%, VSS 1.80%
   * - top cell area
     - 2,815 um2
     - 2,788 um2; 10.2% SLVT

The hand-off views were then built from these databases by ``make
handoff`` (both levels, all three corners, GDS, LEF, Liberty, SPEF, netlist
and the SDC of each mode), and every read-back check passed: ``HANDOFF
CHECK``, ``GDS``, ``TIMING`` (func and shift) and ``ARRAY`` for
``brc_top``, and ``CHECK``, ``GDS`` and ``TIMING`` for ``brc_bank``. ``make
pin-order`` regenerated the pin order from the same databases; only the
databases' hashes changed.

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and parasitics, as part
of the same make:

.. list-table::
   :header-rows: 1

   * - Session
     - top_route_4
     - this run
   * - func, SS, setup
     - -44.1 ps
     - -13.8 ps (``axi_rid[1]`` into the AXI port's data clock gate)
   * - func, FF, hold
     - -3.1 ps
     - passes, +0.3 ps
   * - shift, SS
     - passes
     - passes
   * - shift, FF
     - passes
     - passes

The worst path starts at the AXI input, timed from the mean of all
registers, which flat timing takes over the banks' registers too (401.9 ps
at the reference against 213.2 ps at the clock gate). In the top's own run
the reference is the mean of the top's registers, 331.5 ps. The boundary
ports, worst of the four banks, at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget outside
     - Outside, measured
     - Flat slack
   * - ``req_*``
     - 377
     - 206.7
     - 195.7
   * - ``fill_*``
     - 377
     - 208.8
     - 182.7
   * - ``fetch_ready``
     - 600
     - 601.3
     - -11.5
   * - ``mc_grant``
     - 519
     - 117.9
     - 438.3
   * - ``ack_*``
     - 472
     - 184.1
     - 384.2
   * - ``fetch_*``
     - 610
     - 700.5
     - -6.8
   * - ``mc_req_*``
     - 745
     - 744.4
     - 3.0
   * - ``mc_beat_*``
     - 610
     - 607.1
     - 89.1

``fetch_ready`` and ``fetch_*`` still sum over the period at ``u_bank1``;
``mc_req_*`` now meets by 3.0 ps. The own checks pass: scan flush through
all 25 chains, the four-state reset simulation and the layout check, at
both levels.
