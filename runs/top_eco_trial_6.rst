Top, fairness ECO, sixth trial: routed with the frozen wires, not converging
===========================================================================

The top's ECO stage of commit 88b129b, outside make in a worktree of that
commit, on the frozen bank's views (``BANK_VIEWS=build/brc_bank``), on 3
threads beside the bank's runs, 19:39 onwards. The edits, placement and
spreading are those of ``top_eco_trial_5``. The touched nets lost their
wires, and the global route of the 5,726 nets without wires, bounded to 10
congestion iterations, ended with 199 gcell edges over capacity and
158,053 um of wire::

    eco route: 1220 nets lose their wires
    Total          2928295        235301            8.04%            13 /  9 / 199
    [INFO GRT-0018] Total wirelength: 158053 um

The detailed router's first pass, which meets the frozen wires, took 38
minutes and left 27,152 violations, mostly shorts and end-of-line spacing on
M2 to M6 (46,606 in ``top_eco_trial_1``, with the first revision's edits at
their neighbours' mean)::

    [INFO DRT-0199]   Number of violations = 27152.
    Short                0   4168    145   2642    138   2385     89    685     21    731      9     88
    eolKeepOut           0   3438      0   1585      0   2302      0    588      0    302      0     48

Its second pass, the first to rip up wires at a violation, still had
25,227 violations at half of the pass when the trial was stopped at 21:46
to give the machine to the bank's runs; the trial did not show that
the top's edits can route among the frozen wires.
Nothing of this trial was signed off or kept.
