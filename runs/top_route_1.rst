Top, first pass to GDS
======================

This is the top of ``top_place_2``, placed again on the views of the
finished bank of ``bank_route_1`` and taken through the clock tree, global
and detailed routing, extraction and the GDS merge with the stage scripts
of commit 37b7244. The RTL is that of commit 37b7244, before the two
crossbar changes. The final stage was run by hand with the database read
from detailed routing, because the repair stage on the routed layout did
not exist yet when routing started. Detailed routing took 34 minutes on 8
threads and ended with no violation.

.. image:: top_route_1.png

Clock tree
----------

Each bank's two clock pins are hung on the top's register tree, at a
target ahead of the top's registers by the bank's mean insertion (250.6 ps
for ``core_clk`` and 120.5 ps for ``ring_clk`` at the slow corner, from
the bank's views)::

    core_clk pins of u_bank0 on clkbuf_macro_0, fed by core_clk: arrival 123.6 ps against 119.7
    core_clk pins of u_bank2 on clkbuf_macro_4, fed by delaynet_19_core_clk: arrival 136.6 ps against 148.9
    clock core_clk WC: 3167 registers, arrival 323.6 to 401.0, mean 360.2

Two of the four banks are fed from the clock port's own net, which reaches
them unbuffered with over 500 ps of slew at the far end. The lead is now
20 ps short of the insertion, which keeps the feed on the tree's buffers.

Timing
------

With the routed parasitics, in the functional mode::

    worst slack max -104.3
    tns max -5166.7
    worst slack min -11.8

All 40 endpoints that fail setup are in the crossbar: 16 turn rows, 2 turn
flags, 21 output tile bits and one slice bit. Every one starts at a bank's
``ack_hold_row``, which leaves the bank 566 ps after its clock pin.

Two restructurings of the crossbar were tried on this evidence (commits
7746344 and 217ace4, then a third that wrote the winner's bits from row
compares): the next turn searched from registers with the late winner only
choosing, and the winner's request selected by row number. Under the flow's
synthesis, which runs no ABC, each made the placed top worse, not better.
Placed on the finished bank's views, the original crossbar gives -22.3 ps,
the two commits -37.2 ps, all three -91.6 ps, and the original with ABC's
delay script -50.9 ps. The original crossbar is restored, and the path stays
open. Hold misses by 3.6 ps at a leaf station's
``req_slice`` input at the fast corner.

Sign-off
--------

The whole run was stopped after 16 checks, to free the machine for the
second pass, so drc, lvs, gatesim, mutants, clocks, power, IR drop and the
levels check did not run on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Action
   * - slack
     - setup -104.3 ps at SS, 213 of 7,157 endpoints; hold -3.6 ps at FF,
       one endpoint
     - open (see above); hold left to the repair of the routed layout
   * - electrical
     - 68 pins over the 320 ps slew limit at SS
     - repair of the routed layout
   * - structure
     - 21 constant outputs (``axi_araddr[7:0]``, ``axi_arlen``,
       ``axi_arsize``, ``axi_arburst``)
     - listed: every read is one aligned tile of 16 beats
   * - crossings
     - 9 crossings without an entry (the ring's Gray counter and the ring
       reset into ``core_clk``)
     - listed

Placement, size, design, grid, macros, equivalence, parasitics and corners
passed.
