Top, eleventh pass: one make signoff from an empty folder at f0addf2
=====================================================================

``make -k -j2 signoff NUM_CORES=10 JOBS=4`` in a clean clone of commit
f0addf2, with an empty build folder and no hand step: the bank
(``bank_route_11``), the top on the bank's views, both sign-offs and the
own checks, from 02:33 to 06:58 (4 hours 25 minutes), beside a model-checking run
until 02:47 and the sign-offs with ``--release`` below. The make ended with
status 0.

The top's flow, constraints and RTL are those of commit 3588599, which
``top_route_10b`` built by hand on a copy of an earlier build folder. The
layout is that of ``top_route_10b`` (picture there): the top's synthesized
netlist and its floorplan, placement, tree, global-route, routed, repaired
and final databases and final netlist are identical byte for byte to
``top_route_10b``'s. The top took 1 hour 31 minutes from its floorplan to
its stream (04:47 to 06:18) on 10 threads, beside the bank's sign-off and,
from 05:06, a bank sign-off with ``--release`` on 4 jobs.

So the top's flow now repeats from its floorplan to its final database,
and the first make from an empty folder at this flow gives the layout that
was signed off by hand in the tenth pass.

Sign-off
--------

From the same make::

    PASS  drc          3 of 3 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 2238 s
            note: survivor 6 (all): rtl/common/brc_clock_gate.sv:9: gen_branch[2].u_branch_station.out_valid[3] stuck at 1 at pin ENA of gen_leaf[11].u_leaf_station.u_response_gate.u_icg
            note: survivor 11 (all): rtl/bank/brc_window_timer.sv:35: u_bank2.u_fetch_queue.rst_n stuck at 1 in '~rst_n', in the logic of u_bank2.u_window_timer.g_entry[15].u_counter_gate.enable
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    brc_top make exit status 0

Its figures equal ``top_route_10b``'s, which are the project's record
(``runs/signoff.csv``): setup +6.9 ps at SS, hold +9.0 ps at FF (+31.7 ps
at SS), clock slew 28.2 ps, port skew 40.4 ps, static IR drop 1.84% (VDD) and 1.80% (VSS),
200.8 mW, 2,900.3 um2 of cells, 20,712 placed cells. The mutant draw
caught 28 of 30 and 16 of 20, with the survivors of the eighth pass
(numbers 6, 11, 91, 100, 105 and 108).

Own checks
----------

From the same make: scan flush, reset X and the layout check pass at both
levels, and flat timing passes in all four sessions::

    flat func WC: setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 25.8 ps, TNS 0.0 ps
    flat func BC: setup WNS 155.8 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
    flat shift WC: setup WNS 767.6 ps, TNS 0.0 ps; hold WNS 31.0 ps, TNS 0.0 ps
    flat shift BC: setup WNS 860.7 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

``make boundary-slew`` on this build (a report, run after the make): no
pin inside the banks is over the library's 320 ps max_transition at SS or
FF; the worst is 244.2 ps at SS behind ``u_bank3/req_tile[1]`` (217.4 ps
at FF), as in ``top_route_10b``.

Release 1.3
-----------

In the same clone, on the make's databases:

* ``signoff run signoff/brc_bank.toml --release -j 4`` (05:06 to 05:23)::

      SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* ``signoff run signoff/brc_top.toml --release -j 4``, beside the make's
  own sign-off of the top, with the make's bank sign-off (which judged the
  same bank stream) in place for the levels check (06:19 to 06:58)::

      SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* ``make handoff`` and ``make pin-order``, with the stage stamps of both
  levels held (``-o``), from 06:20 to 06:25: every read-back check passed
  (timing views of each mode at both levels, abstracts, streams and the
  top's eight-combiner array). ``doc/pin_order.rst`` changed only in the
  top database's hash; no pin moved.

Not run
-------

* A second make from an empty folder at this commit. The bank's layout
  has come out identical in five builds (``bank_route_7`` to
  ``bank_route_11``) and the top's in two (``top_route_10b`` and this
  one), on 10 threads each time; other thread counts were tried only for
  the top's placement.
