Bank, fairness ECO, second revision: routed clean, then lost to an edit of the running script
=============================================================================================

``make eco-bank NUM_CORES=10`` on the working tree after commit 9d8dc0b
(the sources of ``bank_eco_4`` with the new registers renamed to the
synthesis's names), 17:58 to 18:40, beside other runs. The routing ended
with no violation in 42 minutes, and the stage then stopped::

    eco route: 5_3_eco_route took 42 min
    eco route: 5_3_eco_route left no violation
    worst slack max -56.8
    worst slack min -33.5
    cells added                       586
    cells removed                     217
    existing nets rerouted           2375
    Error: eco_route.tcl, 265 key "u_lookup.hold_tile\[0\]$_DFFE_PP_" not known in dictionary

The error came after the stage had printed its figures, one line past the
end of the script as the run had read it, and make deleted the routed
database because the recipe failed (the flow's makefile sets
``.DELETE_ON_ERROR``). ``eco_route.tcl`` had been edited while the run
went on, and OpenROAD reads a script as it runs it, so after the last
command it went on reading the new file from the old offset and ran a
piece of it. The same figures procedure, run on the frozen bank with the
same edits in a session of its own, gave the same counts without an error.
``bank_eco_6`` failed in the same way before the cause was seen; runs since
then start from a separate worktree of a commit. The slack above is the
routing stage's own report, on no extracted parasitics, and was not traced.
