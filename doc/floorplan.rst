Floorplan
=========

The combiner is a rectangle of 350.028 x 176.040 um. Four banks fill its
corners: ``u_bank0`` north-west and ``u_bank2`` south-west in R0,
``u_bank1`` north-east and ``u_bank3`` south-east in MY, so that every
bank's pins face the vertical spine between them. The banks stand against
the west, east and south edges. A plain channel separates the north and the
south bank of each side, and a strip along the north edge holds the 16 leaf
stations under their pins. These notes describe the layout as the flow
builds it today, which is through placement.

Sizes
-----

The bank outline comes first. Its height is set by two stacked SRAMs
(2 x 33.6 um) plus one row at the top and the bottom, rounded up to a whole
row count: 252 rows of 0.27 um, 68.04 um. Its width of 150.012 um (2,778
sites) leaves about 100 um of logic beside the three SRAM columns and their
8 um escape channels. The top is then built around four such outlines:

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - bank
     - 150.012 x 68.040 um
     - as above
   * - channel
     - 10.008 um
     - puts the north banks at y = 78.048 um, a multiple of the M4 pitch
       (0.048 um), so their pins sit on the top's tracks
   * - north strip
     - 29.952 um
     - makes the die height 652 rows (176.040 um)
   * - spine
     - 50.004 um
     - 926 sites, for a die width of 6,482 sites
   * - die
     - 350.028 x 176.040 um
     - 2 x 150.012 + 50.004 by 2 x 68.04 + 10.008 + 29.952, a ratio of
       1.99

The channel stays under the 12 um limit for plain channels. The core
stands one row in from the die, and the banks are placed in the database
directly so that they can stand on the die edge.

Utilization
-----------

Placed at 24 fetch slots, a bank holds 5,094 um2 of cells and SRAMs in
10,089 um2 of core, 50.5%. Scan is in, but the clock tree, hold buffers and
routing repair are not. They added 8 to 24% elsewhere on ASAP7, which would
take the bank to between 55% and 63%. We therefore expect the outline to
need a second look after the first routed bank, before RTL freeze.

The top's own cells (2,667 um2 placed) take 12.8% of the 20,790 um2 that
the banks leave. Cells and banks together fill 70.9% of the core.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and span
     - Layer
     - Order
   * - leaf ports, 105 per row
     - north, row ``r`` in x from ``21.877 r`` to ``21.877 (r+1)`` um
     - M5
     - row 0 at the west end. In each row: ``leaf_req_valid``,
       ``leaf_req_tile[31:0]`` from bit 0, ``leaf_req_slice``, the two
       answer bits, ``leaf_credit``, ``leaf_rsp_valid``, ``leaf_rsp_last``,
       ``leaf_rsp_error``, ``leaf_rsp_tile``, ``leaf_rsp_data``
   * - AXI read port, ``core_clk``, ``core_rst_n``
     - south, within the spine (x from 150.012 to 200.016 um)
     - M5
     - address channel on the west, clock and reset in the middle, read
       data channel on the east
   * - ring and test ports
     - west, in the mouth of the channel (y from 68.04 to 78.048 um)
     - M4
     - ``ring_clk``, ring reset and controls, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

Pins of one group are spread evenly over their span, which gives a pitch
of 0.208 um in a leaf row, 0.25 um at the spine and 0.17 um in the channel.
The bank's own pins all lie on its spine-facing edge, request, answer and
multicast in the north half, fetch and fill in the south half.

Placement of the top
--------------------

The floorplan sets no regions. With the pins and the banks fixed, the placer
puts each leaf station under its row's pins in the strip, and the crossbar
at the north end of the spine, where the strip's request wires meet the
banks' request pins. The response root settles just below it (median at
y = 116 um), between the multicast pins of the north and the south banks.
The AXI port stands at the south end. The branch stations sit in the strip
between the root and their groups of four rows. The flow's check holds each leaf station's registers in the
strip within half a row span of its pins, the crossbar and the root in the
north half of the spine and the AXI port in its south half.

Layers
------

Banks route M2 to M6 and bring their supplies as M6 pins. Top signals use M2
to M6 in the strip, the spine and the channels, and M7 everywhere,
including above the banks. M8 and M9 carry only supply. Global routing
counts M7 over the banks as full when M7 is the highest layer of its range,
so the top's range reaches M8 with no capacity on it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um, on the rows
     - where the top has rows
   * - M5
     - 0.12 um
     - 5.4 um
     - strip, spine and channels
   * - M6
     - 0.288 um
     - 5.4 um
     - strip, spine and channels
   * - M8
     - 0.48 um
     - 5.4 um
     - whole die
   * - M9
     - 1.6 um
     - 10.8 um
     - whole die, top pins

M9 crosses the M6 straps of the top and the M6 pins of the banks, and joins
both by vias stacked through M7 and M8, 182 per supply on each bank. pdngen
drops such a stack wherever an M8 strap lies in its way, and the banks'
M6 pins repeat every 5.4 um in two phases, 2.448 um apart, because the
north banks stand 78.048 um up. The M8 straps are therefore narrow enough
to keep the 0.04 um spacing of thin M8 (a 1.6 um strap would need 1 um)
and are placed in the gaps that both phases leave, VDD at 2.199 um and VSS
at 4.899 um above each multiple of 5.4 um. No supply runs on M7.

The drop budget is 2% of the supply in the top and 1% in the bank. It is
not yet analysed.

Clocking
--------

``core_clk`` enters at the south edge in the middle of the spine, and
``ring_clk`` in the west channel. Both levels build their trees with LVT
buffers (BUFx4, BUFx8 and BUFx12 at the root), and estimate clock wires
with the resistance of M5, which carries the trunks.

The tree builder would put macros on a tree of their own, clocked well
ahead of the registers. Their clock pins are therefore taken off before the
tree is built and hung on the register tree afterwards, each instance on a
buffer of its own beside its pins. That buffer is fed from the net above the
nearest ungated leaf buffer, or from a net further up, whichever clocks the
pins nearest to a target at the slow corner:

* In the bank, each SRAM is clocked 40 ps ahead of the registers' mean,
  which eases the hold of its inputs and the setup of its reads.
* At the top, each bank's pins are clocked ahead of the top's registers by
  the bank's own mean insertion as its finished views give it, less 20 ps,
  so that the bank's registers are clocked with the top's. The 20 ps keep
  the feed off the clock port's own net, which reaches the banks
  unbuffered.

Sign-off holds the registers on port paths within 5% of the period (47 ps)
of the clock's mean arrival. The flow finds them (registers that an input
reaches, or that reach an output, other than through scan and test pins)
and holds them within 25 ps: after the tree on estimated wires, and again
on the routed layout's own parasitics. An early register gets a buffer on
its clock pin, one for each leaf net, and a late one moves a level up the
tree.

Scan
----

The top's ``core_clk`` flops form four chains on ``scan_in`` and
``scan_out`` bits 20 to 23 (791, 791, 791 and 792 flops), and its
``ring_clk`` flops one chain on bit 24 (18 flops). Each chain is a band of
equal count by height. It runs east along the lower half of its band and
back west along the upper half, so that both of its ends lie near the west
edge. The banks' chains (bits 0 to 19) pass through the top as wires.

Outline for the next pass
-------------------------

The layouts of this pass stand at the first outline. The routed bank holds
5,708 um2 of cells and SRAMs, 56.6% of its core, against 5,094 um2 placed:
the tree, hold repair and routing added 12.1%. At 56% that area needs a
core of 10,193 um2, so the bank grows to 2,797 sites (151.038 um) of core,
151.578 x 68.040 um of die, and the top to 353.160 x 176.040 um. The
spine, the channels and the strip keep their widths.

Not analysed
------------

The drop in the top with each bank's load at its supply pins (design review
R2-3) has not been run beyond sign-off's own IR check.
