Bank, fifth pass: repair margins, and a hold cell that took the setup
======================================================================

The bank built by ``make -j2 -k signoff NUM_CORES=14 JOBS=4`` in a clean
clone of commit e872818, in an empty build folder, with no hand step.
Synthesis to the three timing views took 87 minutes (22:18 to 23:45): 35
in detailed routing and 38 in the repair stage. The stages before routing
gave the same figures as ``bank_route_4`` to the last digit, since no input
of theirs changed in a way that reached the bank (``test_mode`` is buffered
at its port in both).

.. image:: bank_route_5.png

Repair stage
------------

The stage repaired on the routed parasitics with the margins added after
``bank_route_4``: slew 10%, setup 20 ps. The setup repair stopped short of
its margin::

    worst slack max -1.5
    [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
    [INFO RSZ-0094] Found 104 endpoints with setup violations.
        Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0*| ... |   -1.539 |     -743.6 |       -2.6 |    104 | u_fetch_table.g_entry\[21\].u_entry_gate.u_icg/ENA
       final | ... |    6.384 |     -743.6 |        0.0 |     14 | mc_req_mask[12]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    nets routed again: 23329
    [INFO DRT-0199]   Number of violations = 0.

The final stage then read -36.0 ps, against -4.1 ps in ``bank_route_4``::

    Startpoint: fetch_ready (input port clocked by core_clk)
    Endpoint: u_fetch_table.slot_owner[2]$_DFFE_PP_
                          600.0  872.2 ^ input external delay
         5   16.4   50.7   25.2  899.8 ^ input2597/Y (BUFx4f_ASAP7_75t_SL)
         5    5.5   60.0   52.6  952.4 v _29736_/Y (OAI22x1_ASAP7_75t_SL)
         1    1.4   44.9  130.8 1083.2 v hold4306/Y (HB4xp67_ASAP7_75t_R)
        11    9.6   47.2   45.6 1128.8 v _30914_/Y (OR2x2_ASAP7_75t_SL)
        ...
                                -36.0   slack (VIOLATED)

Diagnosis: one of the 19 cells of the stage's hold repair went after
``fetch_ready``'s selection gate, an HB4 delay cell of 45.5 ps at FF and
130.8 ps at SS. The hold repair started from +7.0 ps, all 16 endpoints
being under its 10 ps margin and none failing. Which endpoint that cell
was for was not traced. The likely mechanism, not confirmed in the
resizer's code: hold repair weighs a cell by the delay that the hold miss
needs at FF against the setup slack, and an HB4 cell costs about three
times that delay at SS. After the stage, hold through the cell reads
+73 ps at FF, so most of its delay was not needed. Without its 130.8 ps the
path would have about +95 ps; the five ``slot_owner`` registers now miss by
33 to 36 ps.

Fix, in commit 2854780 (not in this pass): the repair stage's hold repair
takes plain buffers, with a setup margin of 20 ps, and a second setup repair
follows that keeps every buffer (``-skip_buffer_removal``).

The top of this pass was built on these views up to detailed routing and
then stopped: its tree stage took 15 minutes (ten late leaves fed again,
against 21 in 87 minutes before), and global routing read -47.7 ps setup
(``core_rst_n`` into the banks) and -4.2 ps hold. With the bank failing by
49 ps, the pass could not sign off, so the sixth pass took over from this
build folder: it reruns the bank from its repair stage and the top from its
floorplan.

Sign-off
--------

``SIGNOFF FAIL brc_bank``: 26 checks pass, among them routing, drc, lvs,
ir, clocks, gatesim, equiv, bench, coverage and mutants (29 of 30, 19 of
20). Slack and electrical are open under their pending rows, and record
fails, since the setup figure moved by more than 2% of the period.

.. list-table::
   :header-rows: 1

   * - Item
     - bank_route_4
     - this run
   * - setup, func, SS
     - -16.1 ps, 36 endpoints
     - -48.9 ps, 58 endpoints (``fetch_ready`` to ``slot_owner``)
   * - output setup, func, SS
     - +17.5 ps
     - +21.0 ps
   * - hold, FF
     - +9.5 ps
     - +9.6 ps
   * - port registers beyond 47.15 ps of the mean, SS
     - 0 of 591 (42.1 ps worst)
     - 0 of 591 (42.4 ps worst, 24.6 ps at FF)
   * - clock slew at register clock pins, TT
     - 33.5 ps
     - 33.4 ps
   * - slew over 320 ps, SS
     - 26 data pins (332.4 ps)
     - 2 data pins (``place1833/A`` 341.3 ps, ``_29353_/Y`` 336.7 ps)
   * - IR drop
     - 0.62%
     - 0.62% VDD, 0.62% VSS
   * - utilization of the core
     - 53.43%
     - 53.44% (3,705 um2 of cells, 1,685 um2 of SRAMs)
   * - SLVT share of the cells
     - 8.7%
     - 8.8%
   * - power at the sustained workload
     - 48.4 mW
     - 48.4 mW (41.0 mW of it the SRAMs' stated figure)

The slew margin took the slew misses from 26 pins to 2. Why those two
nets came out over it was not traced.

``signoff run --release`` on the same build, from the same clean clone,
says ``SIGNOFF FAIL brc_bank (not signed off): 26 passed; failed: slack,
electrical, record``: the release bars take no pending row.
