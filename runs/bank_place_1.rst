Bank, first placement
=====================

This is the first pass of the complete bank RTL through synthesis,
floorplan, power grid and placement (``make bank-check``), with
``FETCH_SLOTS`` at 16. It sets the cell count for the sizing decision and
gives the first placed timing with scan flops, clock gates, 5% OCV and the
uncertainty in.

.. image:: bank_place_1.png

Synthesis
---------

Synthesis at the slow corner with LVT, RVT and SLVT, no adder map and
``-noabc`` gave 17,559 cells (4,169 um2), of which 4,286 are flops. The
planned size is 26,000, so the bank is a third below it at 16 fetch slots.
All flops but the 18 first stages of synchronizers became SDFH in the
floorplan, and 171 ICGx1 gates come from ``brc_clock_gate``.

Placement
---------

The SRAMs stand in three MY columns against the west edge (mask, tag,
staging from the edge inwards), each with an 8 um escape channel. Four
``core_clk`` chains of 1,046 flops and one ``ring_clk`` chain of 84 flops
were stitched by location. Lines from the functional timing after
placement, with ideal clocks::

    WC setup   core_clk    1.5
    WC setup   path delay  803.1
    BC hold    core_clk    -0.5
    cells R 10388 (57.7%)  L 6078 (33.8%)  SL 1533 (8.5%)

The worst setup endpoints are ``u_fetch_table.slot_owner[*]``, reached
from ``fetch_ready``, whose input budget (600 ps) leaves the bank 315 ps.
The one-cycle tag stage (``u_tag1.u_macro`` to ``u_fetch_queue.older[97]``)
has 60 ps. Global routing after placement has no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
   * - Usage
     - 30.9%
     - 31.9%
     - 29.6%
     - 3.8%
     - 21.2%

Open
----

* The clock tree is not built, so hold and the port budgets are not yet
  measured against real latencies.
* The bank's port budgets are first values from the cycle tables and are
  not yet rebudgeted from flat timing.
