Bank, eighth pass: rebuilt from an empty folder by make signoff
===============================================================

``make -k -j2 signoff NUM_CORES=10 JOBS=4`` in a clean clone of commit
9066474, with an empty build folder and no hand step. The bank's design,
constraints and flow are those of ``bank_route_7``, whose run started from
an empty folder as well but by ``make -k signoff-bank``. Sources to views
took 2 hours (09:34 to 11:34) on 10 threads, beside a run of the top on 5,
about 55 minutes of it in detailed routing and 55 in the repair stage.

The layout is that of ``bank_route_7`` (picture there): at the same thread
count the flow gave a final netlist and slow-corner view identical byte for
byte to that run's. The SPEF files differ in their header.

Sign-off
--------

::

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    brc_bank sign-off exit status 0

The record check passed with the figures that ``bank_route_7`` recorded
(setup +6.5 ps at SS, hold +9.3 ps at FF, power 48.3 mW, 20,466 cells at
synthesis). The sign-off took about 16 minutes on 4 jobs.

``signoff run --release`` on a copy of this build (the bank of
``top_route_8``) said the same. The same make went on to the top on these
views, with the top's flow of commit 9066474, and was stopped during the
top's detailed routing, on 5 cores, to give the machine to the run of
``top_route_8``. Its top has no figures.
