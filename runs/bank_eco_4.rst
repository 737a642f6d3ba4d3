Bank, fairness ECO, second revision's first start: stopped in routing to rename the new registers
================================================================================================

``make eco-bank NUM_CORES=8`` on the working tree after commit 9d8dc0b, with
the patch's second revision in the bank (the hold tile's register-only
load enable) and the stage's least-length placement, 17:45 to 18:07,
beside other runs. The edits were 586 cells added and 217 removed, 1,002
nets touched; placement settled in 7 rounds and legalized without moving a
frozen cell::

    eco route: netlist edits add 586 cells, remove 217, touch 1002 nets
    eco route: placement settled after 7 rounds (largest last step 0.71 um)
    eco route: legalized with a window of 0 um

A sign-off run on ``bank_eco_3``'s final layout then showed that the equiv
and rtl checks find no partner for new registers named by the ECO's prefix
(``eco_fairness_u_lookup_hold_tile_0___DFFE_PP_``) and fail on the
registers behind them (1,335 in rtl). The run was stopped in the router's
second pass (3,868 violations after the first) so that the edits could give
the new registers the synthesis's names, and nothing of it was kept.
