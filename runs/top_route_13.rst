Top, sixteenth pass: one make signoff from an empty folder at fac6f9c
=====================================================================

``make -k -j2 signoff NUM_CORES=13 JOBS=10 FLAT_JOBS=4`` in a clean
worktree of commit fac6f9c, with an empty build folder and no hand step
and no ``-o``: the bank (``bank_route_13``), the top on the bank's views,
both sign-offs and the own checks, from 18:34 to 22:54 on 2026-12-29
(4 hours 20 minutes). The make ended with status 0. For about ten
minutes near its start, a trial of the bank's last stages ran beside it on
two other cores, on a copy of ``bank_route_12``'s repair-stage database.

What the make built
-------------------

The bank is that of ``bank_route_12`` (see ``bank_route_13``). The top is
that of run 12j of ``top_route_12``: its synthesized netlist and its
floorplan, power-grid, placement, clock-tree, global-route, detailed-route
and route-fix databases compare equal byte for byte with 12j's, as do its
final netlist and DEF. 12j's stages up to the repair stage had been made at
commit 0858967 and its later stages at commit d0e32d3 on 14 threads; this
make ran every stage at one commit on 13 threads and gave the same
result, route-fix stage included.

The route-fix stage took ``net3609`` (shorted to ``u_bank0``), repaired
the repair stage's routing for slew (9 cells changed or added), built the
scan-enable tree, and its routing went from 13,029 violations after the
first pass to 0 after the seventh. The threshold-voltage stage swapped the
same six cells as in 12j and left::

    vt eco: port registers within 43.5 ps of the mean arrival at SS (limit 47.15 ps)
    vt eco: slew 310.2 ps at gen_branch[0].u_branch_station.out_tile[1]$_DFF_P_/D: place3098 is SLVT already, left
    vt eco: slew 307.8 ps at gen_branch[1].u_branch_station.out_tile[1]$_DFF_P_/D: place3098 is SLVT already, left

The flow's own figures at the final stage::

    worst slack max 6.4
    worst slack min 4.5

.. image:: top_route_12.png

The picture of 12j stands for this top, whose DEF is the same.

Sign-off
--------

``signoff run signoff/brc_bank.toml -j 10``: ``SIGNOFF PASS brc_bank``,
29 checks (``bank_route_13``). ``signoff run signoff/brc_top.toml -j 10``,
which read the bank's run for its levels check::

    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        30 of 30 items passed, 82 s
    PASS  clocks       16 of 16 items passed, 353 s
    PASS  ir           2 of 2 items passed, 512 s
    PASS  drc          3 of 3 items passed, 1262 s
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of its report:

* slew/func/SS: 0 pins over; worst
  ``gen_branch[0].u_branch_station.out_tile[1]$_DFF_P_/D`` 0.3102 ns (at
  most 0.32)
* setup/func/SS: 0.010859 ns,
  ``gen_leaf[14].u_leaf_station.req_tile[0]$_DFF_P_/QN`` to
  ``u_request_crossbar.gen_bank[1].pointer[1]$_SDFFE_PN0P_/D``
* hold/func/FF: 0.009874 ns,
  ``gen_branch[0].u_branch_station.out_data[9]$_DFF_P_/QN`` to
  ``gen_branch[1].u_branch_station.out_last$_DFF_P_/SI``
* port_skew/func/SS/core_clk: 0.043462 ns (at most 0.04715); 0 of 1952
  port registers over
* clock slew 38.9 ps at TT, static IR drop 1.84%, 202.5 mW at the
  workload, 19,122 cells at synthesis, 24,422 placed
* mutants 28 of 30 and 16 of 20; survivors 6 and 12 (all), 92, 101, 106
  and 109 (control), all on clock-gate enables, the same as in 12j

Flat timing (the make's ``flat-timing``)::

    flat func WC: setup WNS 10.9 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
    flat func BC: setup WNS 178.4 ps, TNS 0.0 ps; hold WNS 3.3 ps, TNS 0.0 ps
    flat shift WC: setup WNS 780.7 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
    flat shift WC: 23053 registers, 0 unclocked; 0 unconstrained endpoints
    flat shift WC: scan_en to the SE pins of 792 clock gates, setup 1597.6 ps, hold 345.4 ps
    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup 695.8 ps, hold 169.2 ps
    flat shift BC: setup WNS 862.5 ps, TNS 0.0 ps; hold WNS 3.3 ps, TNS 0.0 ps
    flat shift BC: scan_en to the SE pins of 22946 scan flops, setup 1409.4 ps, hold 100.6 ps
    FLAT TIMING PASS

Every session reports 23,053 registers, 0 unclocked, and 0 unconstrained
endpoints.

The own checks (the make's ``own-checks``)::

    SCAN FLUSH PASS (brc_bank)
    SCAN FLUSH PASS (brc_top)
    RESET X PASS (brc_bank)
    RESET X PASS (brc_top)
    LAYOUT CHECK PASS brc_bank
    LAYOUT CHECK PASS brc_top

Result
------

The layout that the make at commit fac6f9c builds passes sign-off at both
levels, flat timing in all four sessions and the own checks, in one
unattended run. It is the layout of ``bank_route_12`` and 12j of
``top_route_12``. It has not been released: no ``make handoff``, ``make
pin-order`` or ``signoff run --release`` ran on it.
