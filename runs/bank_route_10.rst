Bank, tenth pass: rebuilt from an empty folder by make signoff at 859cd66
=========================================================================

``make -k -j2 signoff NUM_CORES=10 JOBS=4`` in a clean clone of commit
859cd66 (release 1.2's RTL and flow), with an empty build folder and no
hand step. Sources to views took 1 hour 49 minutes (20:43 to 22:32) on 10
threads, beside the top's synthesis and, from 21:00, a trial run of the top
on 4 threads.

The layout is that of ``bank_route_7`` (picture there). The final netlist
and the slow-corner view are identical byte for byte to those of
``bank_route_9`` and of release 1.2. The streams differ in 1,128 bytes,
all of them date records: ``strmcmp`` between this stream and release
1.2's reports no difference and exits with status 0.

Sign-off
--------

::

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    brc_bank sign-off exit status 0

Own checks
----------

Scan flush, reset X and the layout check passed (same make). The top of
the same make is ``top_route_10``.
