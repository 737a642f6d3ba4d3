Bank, fairness ECO, second revision: repaired to a 10 ps setup margin
====================================================================

.. image:: bank_eco_8.png

The repair, threshold-voltage, final and stream steps of the bank's ECO
with the repair stage of commit 47425df (setup repaired to a 10 ps margin),
run from a worktree of that commit with the flow's make targets called
directly on a copy of ``bank_eco_7``'s routed database, its extraction and
the frozen layout's state (``/var/cache`` folder ``bank8``), 21:41 to 22:17;
its final files were then put in place of ``bank_eco_7``'s in
``build/eco/brc_bank``, the three timing views written, and
``signoff run signoff/brc_bank_eco.toml --record`` run, 22:21 onwards. The
make's own chain was not used, since its content stamps would have rerun
the routing for the changed repair script; a make from an empty folder
runs the same stages in order.

Repair. From the same -594.1 ps on the routing's extracted parasitics, the
repair inserted 15 buffers for slew, 43 for setup and 14 for hold, removed
6, resized 174 cells (114 to another threshold voltage) and swapped the
pins of 36. On its estimates, which take the changed nets from placement,
it ended at -21.1 ps (TNS -227.3 ps), since the margin reached frozen paths
whose routed nets it then estimated; 322 nets lost their wires, and the
second routing ended with no violation in 33 minutes (2,028, 621, 3 and 0)::

    [INFO RSZ-0045] Inserted 43 buffers, 2 to split loads.
    [INFO RSZ-0051] Resized 171 instances: 58 up, 0 up match, 0 down, 113 VT
    worst slack max -21.1
    eco route: 5_3_eco_repair took 33 min
    eco route: 5_3_eco_repair left no violation

Final. The threshold-voltage stage found nothing to mend, and the final
stage reads +4.2 ps of setup (TNS 0) and +9.3 ps of hold on its own
extraction, with 5,482 um2 of cells (54% of the core)::

    worst slack max 4.2
    tns max 0.0
    worst slack min 9.3

Sign-off: ``SIGNOFF FAIL brc_bank_eco``, 28 checks passed and equiv failed.
Setup now passes at every corner::

    PASS  slack        36 of 36 items passed, 74 s
    PASS  frozen       4 of 4 items passed, 78 s
    PASS  rtl          7 of 7 items passed, 517 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 633 s
    ERROR equiv        5 of 6 items passed, 996 s
            error registers: 1268 of 4845 registers' next states are undecided: u_staging.beat_corrected, u_staging.beat_data[0], u_staging.beat_data[100], u_staging.beat_data[101], u_staging.beat_data[102] and 1263 more
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL brc_bank_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

With the margin the repair also resized cells in the staging buffer's
error correction, which the ECO does not change, and the check's solver
left 1,268 of its registers undecided (1 in ``bank_eco_7``). The rtl check
against the patched RTL passes, as in ``bank_eco_7``.

Sign-off's frozen figures against the configuration's targets: 663 cells
added (at most 720), 220 removed (at most 240), 111 resized (at most 300),
16 moved (at most 100), 4,059 nets rerouted (at most 5,000); ports, pins,
pin order and outline unchanged. Setup +4.2 ps at SS, hold +9.3 ps at FF,
48.4 mW at the workload; the run's figures are the bank's rows of
``runs/signoff.csv``.

The own checks on these files, run by hand as for ``bank_eco_7``: reset X
and the layout check pass (53.77% of the core, SLVT 7.9% of the cells),
and the scan flush fails on the 30 plain hold-tile registers.
