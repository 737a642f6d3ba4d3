Top, tenth pass, second layout: repeatable placement, slew limit, crossbar skew
==============================================================================

The top of commit 3588599, built in a clean clone by ``make top-gds
NUM_CORES=10`` on a copy of ``bank_route_10``'s build folder, with the
bank's ten stage stamps held (``-o``) and the top's synthesis kept (its
RTL and settings are unchanged). The top's stages reran from the
floorplan, since its configuration and constraints changed. This is a hand
step, as for ``top_route_9b``.

.. image:: top_route_10b.png

Changes
-------

Over ``top_route_10`` (release 1.2's flow):

* The placement skips the mirroring step (``PLACE_MIRRORING = 0``). The
  placement stage of this commit, run on this build's floorplan database
  once more on 4 threads, gave a placement database identical byte for
  byte to this run's on 10.
* The top's mode constraints set the library's 320 ps max_transition on
  the design, which binds at the banks' input pins. The placement's repair
  found 346 slew violations and put 598 buffers in 407 nets, against 355
  in 300 nets in ``top_route_9b``.
* The request crossbar's ``turn_row`` and ``output_tile`` registers join
  the response root's on the skew buffers, at most 12 a buffer::

    after_tree: 158 registers on 28 skew buffers, 29.0 ps later on average, top's registers 423.9 ps

Flow
----

::

    stage            worst setup   worst hold
    tree                 +1.7         -86.3
    global route         -3.4         -80.4
    repair, start       -16.2         -62.9
    final                -0.5         +4.1

The flow's figures include its margins, as in ``top_route_9b``. The
repair's setup pass ended at +20.5 ps at the crossbar's ``turn_row``; the
detailed routing after it ended with no violation. The final worst setup
path in the flow is ``axi_rid[4]`` into ``u_axi_read_port.outstanding[11]``
(-0.5 ps), through a BUFx2 and an HB4xp67 that the hold repair put there
for the 25 ps input hold margin, into a register clocked 42 ps before the
top's mean. The threshold-voltage stage swapped one driver and left one
slew of 318.1 ps at SS at ``place3298/A`` (the flow's limit there is 304 ps
and the library's 320).

Sign-off
--------

``signoff run signoff/brc_top.toml -j 10 --record`` in the same clone, with
the bank's sign-off folder of ``bank_route_10`` (which judged this stream
of the bank) in place for the levels check, from 01:46 to 02:02::

    SIGNOFF PASS brc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are now the project's record (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - setup, func
     - +6.9 ps
     - +124.8 ps
     - +165.4 ps
   * - hold, func
     - +31.7 ps
     - +17.4 ps
     - +9.0 ps

The clock slew is 28.2 ps at worst (limit 60 at TT), the port registers
lie within 40.4 ps of the mean (limit 47.15), static IR drop 1.84%, power
200.8 mW for the combiner at the sustained workload, 2,900.3 um2 of cells
(+30.7 um2 over ``top_route_9b``: the slew buffers and the skew buffers),
20,712 placed cells. The routing, drc and electrical checks passed. The
mutant draw caught 28 of 30 and 16 of 20, with the survivors of the eighth
pass (numbers 6, 11, 91, 100, 105 and 108).

Own checks
----------

``make -k scan-flush-top reset-x-top layout-top`` with the bank's stamps
held: scan flush, reset X and the layout check pass. The bank's own checks
are those of ``bank_route_10``, on the same netlist. Flat timing, by
``make -f checks/flat.mk flat-timing`` (the sessions alone, which do not
rebuild the held bank)::

    flat func WC: setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 25.8 ps, TNS 0.0 ps
    flat func BC: setup WNS 155.8 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
    flat shift WC: setup WNS 767.6 ps, TNS 0.0 ps; hold WNS 31.0 ps, TNS 0.0 ps
    flat shift BC: setup WNS 860.7 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

Every session passes; the worst setup at SS is the bank's own path, as in
``top_route_9b``.

``make boundary-slew`` on this build: no pin inside the banks is over the
library's 320 ps at SS or FF; the worst is 244.2 ps at SS behind
``u_bank3/req_tile[1]`` (217.4 ps at FF), and 157 of the 752 bank inputs
see more than 150 ps at SS (609 in release 1.2).

Not run
-------

* One ``make signoff`` from an empty folder at commit 3588599. This layout
  was built on a copy of ``bank_route_10``'s build folder with the bank's
  stages held, which is a hand step.
* ``signoff run --release``, ``make handoff`` and ``make pin-order`` on
  this layout. Release 1.2 stays the release.
* Whether the top's later stages repeat exactly: only the placement was run
  twice.
