Top, seventh pass: functional bank views, a later top tree, and a threshold-voltage stage
======================================================================================

The top built by ``make top-gds NUM_CORES=11`` in the clean clone of the
seventh pass (commit 2061f98 for the flow; the clone later took commits
that changed only ``signoff/pending``, documents and run records), on the
views of ``bank_route_7``. Floorplan to GDS took 70 minutes (06:19 to
07:29): 10 in the tree stage, 26 in detailed routing and 26 in the repair
stage. The sign-off, the own checks and ``make handoff`` ran from the same
clone. No hand step was made in the flow.

.. image:: top_route_7.png

Changes
-------

* The bank's views are written with ``test_mode`` at 0. The largest value
  of the bank's ``core_rst_n`` setup arc at SS fell from 476.6 ps to
  -0.1 ps, its path to ``core_rst_q`` alone, and ``test_mode`` has no arcs.
* M7 is kept off a 0.2 um strip across each bank's spine edge, as V6
  already was. Routing and the repair stage's routing both ended with no
  violation (``top_route_6``: four markers at ``u_bank0``).
* After the tree is built and the banks are hung on it, the top's registers
  are delayed at the clock port until their estimated mean lies 22 ps after
  the banks' (Floorplan, section Clocking). Four BUFx12 went in. The first
  took the tree's root off the port's net and made the registers 11 ps
  earlier, so the banks' feeds were chosen again afterwards::

      after_tree: banks' registers 396.7 ps, top's registers 369.3 ps, goal 418.7 ps
      after_tree: delay buffer 1, 2 loads, top's registers 358.4 ps (+-11.0)
      after_tree: delay buffer 4, 2 loads, top's registers 424.0 ps (+21.8)
      after_tree: u_bank0 at 145.3 ps
      after_tree: u_bank3 at 164.3 ps
      after_tree: top's registers 420.9 ps

* The threshold-voltage stage swapped 116 drivers to SLVT, nearly all of
  them the ``fill_data`` broadcast into the banks and the banks'
  ``scan_in`` feeds. Forty-one nets stayed over 304 ps at the banks' input
  pins, up to 496.5 ps at ``u_bank1/scan_in[1]`` and 376.4 ps on
  ``fill_data[104]`` at ``u_bank0``, with drivers already SLVT. The banks'
  views set no slew limit on their pins, so sign-off does not judge those
  pins; flat timing times the slow edges into the banks.

Flow
----

::

    stage            worst setup   worst hold
    tree                 +3.5         -50.1
    global route         +0.4         +10.0
    repair, start        -9.2          -4.0
    repair, end         +20.3         +10.0
    final               +16.9          +8.9

The top's registers were estimated at a mean of 420.9 ps at the tree stage
and came out at 393.3 ps on the final layout (350.6 to 436.2 ps at SS,
242.0 ps at FF). The banks' registers come out at 410.3 to 425.0 ps in
flat timing, so the top now runs 17 to 32 ps ahead of the banks, against 40
to 60 ps in ``top_route_6``.

Sign-off
--------

The first run said ``SIGNOFF FAIL brc_top: 29 passed; failed: record``, the
only miss being the recorded setup slack (-33.5 ps recorded, +14.7 ps now).
The figures were recorded by a run with ``--record``, and the next run, and
the ``--release`` run beside it, said::

    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_6
     - this run
   * - setup, func, SS
     - -33.5 ps (the banks' ``core_rst_n``)
     - +14.7 ps
   * - hold, FF
     - +0.04 ps (-0.03 ps at SS)
     - +6.4 ps (+12.8 ps at SS)
   * - port registers' worst distance from the mean, SS
     - 40.4 ps
     - 42.9 ps (``outstanding[1]``), 0 of 1,888 beyond 47.15 ps
   * - slew over 320 ps at cell pins, SS
     - 10 pins (360.5 ps)
     - none
   * - routing markers
     - 4
     - 0
   * - IR drop, VDD and VSS
     - 1.84%, 1.80%
     - 1.84%, 1.80%
   * - cells of the top, area
     - 2,788 um2
     - 2,799 um2
   * - SLVT share of the top's cells
     - 10.2%
     - 11.0%
   * - power at the sustained workload
     - 201.1 mW
     - 200.7 mW
   * - mutants caught
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

Own checks
----------

Scan flush, reset X and the layout check pass at both levels. Flat
timing (``make flat-timing``) fails in one of its four sessions::

    flat func WC: setup WNS -6.2 ps, TNS -6.6 ps; hold WNS 22.5 ps, TNS 0.0 ps
    flat func BC: setup WNS 157.2 ps, TNS 0.0 ps; hold WNS 1.0 ps, TNS 0.0 ps
    flat shift WC: setup WNS 732.9 ps, TNS 0.0 ps; hold WNS 31.0 ps, TNS 0.0 ps
    flat shift BC: setup WNS 848.8 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

The two misses at SS:

* ``axi_rid[0]`` into the AXI port's data clock gate, -6.2 ps (-13.8 ps in
  ``top_route_6``). Flat timing counts the AXI input budget from the mean
  of all registers, 421 ps, where the top's own sign-off counts it from the
  top's mean, 393 ps, and the gate's clock arrives about 100 ps ahead of
  that.
* ``mc_req_*`` from ``u_bank0`` into ``u_response_root.credit[9]``,
  -0.4 ps. This path's sum was +3.0 ps in ``top_route_6``.

Across the banks' boundary, ``fetch_ready`` now keeps +22.1 ps (was
-11.5 ps) and ``fetch_*`` +34.2 ps (was -6.8 ps). The whole table is in the
integration notes, section Outline and pins.

``make handoff`` built and read back every view from this pass's
databases, and ``make pin-order`` regenerated the pin order. The
``--release`` verdicts of both levels are in the README's release section.
