Top, ninth pass: one make signoff from an empty folder, to its end
=================================================================

``make -k -j2 signoff NUM_CORES=10 JOBS=4`` in a clean clone of commit
ed41a1b with an empty build folder: the bank (``bank_route_9``), the top on
its views, both sign-offs and the own checks, with no hand step, from 14:54
to 18:52 (3 hours 58 minutes). The make ended with status 2, since the
top's sign-off and flat timing failed.

The top's final database and netlist are identical byte for byte to those
of ``top_route_9a``, which the same flow built on 5 threads on a copy of
the eighth pass's bank (the streams differ in their header date). The
picture, the flow's figures and the diagnosis are in ``top_route_9a``.

Sign-off
--------

::

    FAIL  slack        29 of 30 items passed, 291 s
            fail setup/func/SS: -0.003932 ns (at least 0), gen_leaf[8].u_leaf_station.req_tile[0]$_DFF_P_/QN to u_request_crossbar.gen_bank[1].turn_row[1]$_SDFFE_PN0P_/D; 2 of 3974 endpoints miss, by 0.004906 ns in all
    FAIL  record       27 of 28 items passed, 0 s
            fail cell_area_um2: 2869.8, recorded as 2799.1 (within 56)
    SIGNOFF FAIL brc_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Hold passed at +1.5 ps. Clocks passed: the register that the tree builder had left on a trunk net
in ``top_route_8`` is gone. The record check compares with the figures of
release 1.1 (``top_route_7``); the hold buffers of the new input margins
added 70.7 um2 of cells.

Own checks
----------

Scan flush, reset X and the layout check passed at both levels. Flat
timing failed 3 of 4 sessions, with the figures of ``top_route_9a``::

    flat func WC: setup WNS -11.1 ps, TNS -22.4 ps; hold WNS -7.8 ps, TNS -7.8 ps
    flat func BC: setup WNS 166.7 ps, TNS 0.0 ps; hold WNS -18.2 ps, TNS -18.2 ps
    flat shift WC: setup WNS 799.9 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps
    flat shift BC: setup WNS 870.3 ps, TNS 0.0 ps; hold WNS -12.8 ps, TNS -12.8 ps

This run shows that one make from a clean checkout and an empty folder
rebuilds and judges both levels unattended, in four hours on 10 threads.
It does not show a signed-off design: that layout is ``top_route_9b``'s,
which was built by hand on this flow's later commit.
