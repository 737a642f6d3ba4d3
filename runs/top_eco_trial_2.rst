Top, fairness ECO, second trial: placed at the least squared length, global route stops, the hold-tile select misses by 4 ns
==========================================================================================================================

.. image:: top_eco_trial_2.png

A trial of the top's ECO stage outside make, on the frozen bank's views
(``BANK_VIEWS=build/brc_bank``), on the working tree after commit 9d8dc0b
with the first revision of the patch (the crossbar compares the holder's
row tile, selected by ``hold_row``, with ``hold_tile`` in the cycle of the
arbitration). The netlist edits were regenerated with the new registers'
names: 3,850 cells added and 4 removed, as in ``top_eco_trial_1``.

Placement. The new cells were placed where the squared length of their nets
is least (11 rounds, the largest last step 0.99 um) and legalized with
every frozen cell locked, without moving any::

    eco route: netlist edits add 3850 cells, remove 4, touch 4549 nets
    eco route: placement settled after 11 rounds (largest last step 0.99 um)
    eco route: legalized with a window of 0 um

Global routing. Closed incrementally after the edits, and in a second start
run in full after the touched nets had lost their wires (715 of them had
wires), the global router stopped both times before its first report::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (236, 302) usage=65535 limit=3900
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (227, 302) usage=65535 limit=3900

The edge lies in the top strip near the north edge (row 302 of 308 gcells,
570 nm each). The cause was not found in this trial.

Timing at placement. ``flow/scripts/report.tcl`` on the placed edits, with
placement estimates for every net, reads -4,065.7 ps of setup (TNS
-1,014,771.8 ps) and -257.3 ps of hold. The worst paths start at
``u_request_crossbar.hold_row``, whose bits select the holder's tile for
the 30-bit compare, and one of them drives 492 loads unbuffered::

    492  460.3 5878.3 2148.3 2625.2 ^ u_request_crossbar.hold_row[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            5454.9   data arrival time
                            -4065.7   slack (VIOLATED)

Behind the select and compare, the frozen arbiter takes 520 ps from the new
``hold_in_force`` to ``turn_row``. In release 1.3 the paths from
``hold_valid``, which ``hold_in_force`` replaces, have 121 ps of slack at
the least, and those from ``hold_row`` 39 ps (an OpenSTA session on
release 1.3's final top). A buffered select and a 30-bit compare cannot fit
into 121 ps, so the patch's second revision registers the match one cycle
ahead (Specification, Fairness ECO). Nothing of this trial was signed off
or kept.
