Top, fairness ECO, third trial: the registered hold match behind a 16-way select, placed only
===========================================================================================

A trial of the top's ECO stage outside make, on the frozen bank's views, on
the working tree after commit 9d8dc0b with a draft of the second revision
in which ``hold_present`` selected each bank's holder among the rows' next
tiles by ``ack_hold_row`` and compared it with the next hold tile. Its
edits were 4,967 cells added and 4 removed, and the stage's first
placement stopped on cells whose only placed neighbours lie on nets of more
than 32 pins (the selects), which led to the fall-back that counts every
net for such cells. Placed and legalized with ``ECO_STOP=place``, the
placement estimate read -4,260.2 ps at ``hold_present``, behind a bank's
``ack_hold_row`` pin driving 486 loads unbuffered::

    eco route: netlist edits add 4967 cells, remove 4, touch 6168 nets
    eco route: placement settled after 36 rounds (largest last step 0.96 um)
    486  454.7 2956.4  607.6  770.0 ^ u_bank3/ack_hold_row[0] (brc_bank)
                            -4260.2   slack (VIOLATED)

Its global routing (``ECO_STOP=grt``) had not ended after 20 minutes, in
the router's maze stage, and was stopped. The draft was replaced by the
per-row compare of ``top_eco_trial_4``.
