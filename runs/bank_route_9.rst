Bank, ninth pass: rebuilt from an empty folder by make signoff
==============================================================

``make -k -j2 signoff NUM_CORES=10 JOBS=4`` in a clean clone of commit
ed41a1b, with an empty build folder and no hand step. The bank's design,
constraints and flow are those of ``bank_route_7`` and ``bank_route_8``;
only comments in its scripts changed since. Sources to views took 1 hour
52 minutes (14:54 to 16:46) on 10 threads, beside a run of the top on 5.

The layout is that of ``bank_route_7`` (picture there): the final netlist
and the slow-corner view are identical byte for byte to those of
``bank_route_8``, which equal ``bank_route_7``'s.

Sign-off
--------

::

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    brc_bank sign-off exit status 0

The same make then built the top on these views and ran its sign-off and
the own checks, to the end (``top_route_9``). The bank's own checks passed:
scan flush, reset X and the layout check.
