Top, tenth pass: one make signoff from an empty folder at 859cd66
=================================================================

``make -k -j2 signoff NUM_CORES=10 JOBS=4`` in a clean clone of commit
859cd66, whose RTL, constraints and flow are release 1.2's, with an empty
build folder and no hand step: the bank (``bank_route_10``), the top on its
views, both sign-offs and the own checks, from 20:43 to 00:38 (3 hours 55 minutes). The make
ended with status 2, since the top's sign-off and flat timing
failed.

.. image:: top_route_10.png

The top did not come out as release 1.2's top (``top_route_9b``), which the
same commit's flow had built by hand on a copy of an earlier build folder.

Sign-off
--------

::

    FAIL  slack        29 of 30 items passed, 181 s
            fail setup/func/SS: -0.007969 ns (at least 0), gen_leaf[6].u_leaf_station.req_tile[1]$_DFF_P_/QN to u_request_crossbar.gen_bank[3].output_tile[5]$_DFF_P_/D; 6 of 3974 endpoints miss, by 0.03464 ns in all
    FAIL  routing      5 of 6 items passed, 791 s
            fail rules/Short/M6: 1 in .../signoff/brc_top/routing/violations.txt: inst:u_bank0 and req_tile[27] at 151.431 139.472 um
    SIGNOFF FAIL brc_top (not signed off): 28 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, faults

Setup missed by 8.0 ps at SS on 6 of 3,974 endpoints, all of them the
request crossbar's ``turn_row`` and ``output_tile`` registers of bank 3,
from the leaf stations' request registers. The routing check found one
short on M6 between a wire of ``req_tile[27]`` and ``u_bank0``'s
obstruction at its pin edge. The flow's repair stage had ended its
detailed routing with that one violation left, and the flow does not stop
on one. Every other check
passed, the clock slew (39.5 ps) and port skew (36.6 ps) among them;
hold was +10.1 ps at FF, the cells took 2,869.6 um2, and the record check
passed, since these figures lie within 2% of release 1.2's.

Flow
----

::

    stage            worst setup   worst hold
    tree                 -0.2         -86.7
    global route         +0.1         -35.7
    repair, start        -9.8         -34.2
    final                -8.0         +10.1

Own checks
----------

Scan flush, reset X and the layout check passed at both levels. Flat timing
failed in one session of four::

    flat func WC: setup WNS -8.0 ps, TNS -34.6 ps; hold WNS 22.0 ps, TNS 0.0 ps
    flat func BC: setup WNS 161.5 ps, TNS 0.0 ps; hold WNS 6.5 ps, TNS 0.0 ps
    flat shift WC: setup WNS 799.9 ps, TNS 0.0 ps; hold WNS 31.0 ps, TNS 0.0 ps
    flat shift BC: setup WNS 870.3 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

``make boundary-slew`` on this build (a report, run after the make): 19
pins inside the banks see more than the library's 320 ps max_transition
at SS, the worst 477.7 ps behind ``u_bank1/scan_in[1]``, and 3 at FF
(471.8 ps).

Why the layout differs
----------------------

The top's synthesized netlist and floorplan database are identical byte
for byte to those of ``top_route_9b``; its placement database is not. The
placement logs agree line for line up to the mirroring step after
detailed placement, which mirrored 6,829 cells here and 6,830 in
``top_route_9b`` (8 threads). The placement stage run once more on this
build's floorplan database, on 8 threads, mirrored 6,828 and gave a third
database. The step itself does not repeat, at the same thread count or across
counts. From there on the layouts
differ, and the top's setup, which sits within about 10 ps of zero at the
crossbar, came out at -8.0 ps here against +9.1 ps in ``top_route_9b``.

In ``top_route_9`` and ``top_route_9a`` the same step had given the same
database on 10 and 5 threads; the bank's placement, which runs it too,
has repeated in all four of its builds.

Release 1.2 therefore cannot be rebuilt by ``make`` from its commit: its
top is one of the layouts that the flow can give, and the one that passed.
The next commit (3588599) drops the mirroring step at the top and adds
margin at the crossbar. Its placement stage, run on one floorplan database
of that commit on 10 threads and again on 4, gave two identical placement
databases.

Not run
-------

* ``signoff run --record`` and ``--release`` on this layout.
