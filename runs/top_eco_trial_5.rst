Top, fairness ECO, fifth trial: per-row compares spread by the global placer, global route of the new nets
==========================================================================================================

.. image:: top_eco_trial_5.png

The trial of ``top_eco_trial_4`` with the stage's spreading step (the top's
backend sets a density of 0.70; the global placer moved the 4,506 new cells
with all 23,153 frozen instances fixed), on the frozen bank's views, on the
working tree after commit ee18e01. In the picture the new cells are drawn
yellow over the placed top: they lie in two lobes on either side of the
crossbar in the top strip::

    [INFO GPL-0007] Movable instances:                4506
    [INFO GPL-0008] Fixed instances:                 23153
    eco route: new cells spread to a density of 0.70
    eco route: legalized with a window of 0 um

The placement estimate reads -724.5 ps of setup (TNS -79,646.2 ps) and
-202.7 ps of hold, with the same caveat as in ``top_eco_trial_4``.

Global routing. With ``ECO_STOP=grt`` the stage's global route had not
ended after 20 minutes, in the maze stage, and was stopped. A separate
session on the placed database, with the router's verbose report and 10
congestion iterations allowed to end with overflow, routed the 4,506 new
nets in 53 s, with 93,126 um of wire and 59 gcell edges over capacity::

    [INFO GRT-0014] Routed nets: 4506
    [INFO GRT-0018] Total wirelength: 93126 um
    Total          2895816        138009            4.77%             8 /  1 / 59

On the frozen routed top the same router routes no net and reports no
demand (``Routed nets: 0``, demand 0 on every layer): it leaves nets with
wires out and does not count their wires against capacity. Its congestion
report for an ECO therefore counts the new nets alone, and the detailed
router meets the frozen wires only when it runs; the 46,606 violations of
``top_eco_trial_1`` came after a global route that had passed. Nothing of
this trial was signed off or kept.
