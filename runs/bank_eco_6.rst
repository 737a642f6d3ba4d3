Bank, fairness ECO, second revision: routed clean again, and lost to an edit of the running script again
=========================================================================================================

``make eco-bank NUM_CORES=10`` on the working tree after commit 9d8dc0b
(the edits and stages that commits 7db5183 to 10ff737 then took in, with
the routing's figures made failure-proof), 18:57 to 19:38, beside the
top's trials and a CI run. The edits, placement and
legalization repeated ``bank_eco_5``, and routing ended with no violation
in 42 minutes (3,496, 1,286, 8 and 0 violations after the four passes)::

    eco route: 5_3_eco_route took 42 min
    eco route: 5_3_eco_route left no violation
    existing nets rerouted           2272
    [ERROR PSM-0058] Argument -net not specified.
    Error: eco_route.tcl, 310 PSM-0058

The error is at line 310, one past the 309 lines of the script as the run
had read it: the spreading step had been added to ``eco_route.tcl`` while
the run went on (see ``bank_eco_5``), and the run read a piece of the new
file as a command. make deleted the routed database. ``bank_eco_7`` runs
from a worktree of commit c160606, which no edit touches.
