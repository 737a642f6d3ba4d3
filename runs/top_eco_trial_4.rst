Top, fairness ECO, fourth trial: per-row compares, placed at the least length
============================================================================

A trial of the top's ECO stage outside make, on the frozen bank's views, on
the working tree after commit 9d8dc0b with the second revision as
committed in 7db5183: each row's next tile is compared with each bank's next
hold tile, and only the 16 results per bank are selected by
``ack_hold_row``. The edits are 4,506 cells added and 4 removed (1,920 of
them XNOR and XOR cells of the 64 compares, 368 registers and 4 clock
gates). Placed at the least squared length of their nets and legalized with
``ECO_STOP=place``::

    eco route: netlist edits add 4506 cells, remove 4, touch 5710 nets
    eco route: placement settled after 11 rounds (largest last step 0.99 um)
    eco route: legalized with a window of 0 um

``flow/scripts/report.tcl`` on placement estimates for every net reads
-819.4 ps of setup at ``hold_present`` (TNS -70,310.6 ps) and -222.9 ps of
hold. The same estimates also put frozen paths at -300 ps or so
(``lost`` of the crossbar's banks, ``leaf_rsp_valid`` of two leaf
stations), which met timing on release 1.3's extracted parasitics, so they
are not a measure of the routed layout. The new cells settled in one block
of about 40 by 20 um at the crossbar, the spine's north end, so the fifth
trial spreads them.
