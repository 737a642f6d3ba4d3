Floorplan
=========

The combiner is a rectangle of 353.160 x 176.040 um. Four banks fill its
corners: ``u_bank0`` north-west and ``u_bank2`` south-west in R0,
``u_bank1`` north-east and ``u_bank3`` south-east in MY, so that every
bank's pins face the vertical spine between them. The banks stand against
the west, east and south edges. A plain channel separates the north and the
south bank of each side, and a strip along the north edge holds the 16 leaf
stations under their pins. These notes describe the layout as the flow
builds it, to GDS.

Sizes
-----

The bank outline comes first. Its height is set by two stacked SRAMs
(2 x 33.6 um) plus one row at the top and the bottom, rounded up to a whole
row count: 252 rows of 0.27 um, 68.04 um. Its width was set at RTL freeze
from the routed area of the second pass (see Utilization): 151.578 um, or
2,807 sites, which leaves about 100 um of logic beside the three SRAM
columns and their 8 um escape channels. The top is then built around four such outlines:

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - bank
     - 151.578 x 68.040 um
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
     - 926 sites, for a die width of 6,540 sites
   * - die
     - 353.160 x 176.040 um
     - 2 x 151.578 + 50.004 by 2 x 68.04 + 10.008 + 29.952, a ratio of
       2.01

The channel stays under the 12 um limit for plain channels. The bank's
core stands one row in from its die. The top's core stands one row in from
the west and east edges and two rows in from the north and south edges,
whose M5 pins stop the M5 straps about 0.3 um short of the edge: with one
row, the outermost rails got no via to the straps. The banks are placed in
the database directly so that they can stand on the die edge.

Utilization
-----------

The outline was set at RTL freeze from the second pass, in which cells and
SRAMs grew from 5,094 um2 placed to 5,708 um2 routed (12.1%): at 56% that
needs a core of 10,193 um2, and with the height fixed by the SRAMs the core
became 151.038 um (2,797 sites) wide, 10,195.1 um2. The later passes came
in under it. Cells and SRAMs take 5,429 um2 of the bank's core (53.26%, the
layout check on ``bank_route_7``), mainly because the scan chains now follow
the clock tree and hold repair needed about 900 buffers instead of 4,277.

The top's own cells (2,941 um2 with taps in ``top_route_9b``) take 14.22% of the
20,678 um2 that the banks leave.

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
so the top's global-routing range reaches M8 with no capacity on it. The
detailed router is held to M2 to M7, since with the global router's range
it put 22 nets on M8 in the second pass.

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
     - 5.4 um
     - whole die, top pins

M9 crosses the M6 straps of the top and the M6 pins of the banks, and joins
both by vias stacked through M7 and M8, 364 per supply on each bank. Each
stack takes four columns of cuts, which keeps its M7 pad 0.63 um wide,
under M7's maximum width of 0.64 um; across the whole 1.6 um strap it broke
that rule at every crossing. A stack thus has 4 of the 14 columns that
the strap's width would take, and the straps stand one of each net every
5.4 um, 1.1 um apart (above M9's 1 um spacing for wide metal). At a 10.8 um
pitch the top dropped 3.24% at the south banks (run top_route_3). The M5
straps run to the die's edge, and the core stands two rows in from the
north and south edges, so that the outermost rails cross the straps (see
Sizes). pdngen
drops such a stack wherever an M8 strap lies in its way, and the banks'
M6 pins repeat every 5.4 um in two phases, 2.448 um apart, because the
north banks stand 78.048 um up. The M8 straps are therefore narrow enough
to keep the 0.04 um spacing of thin M8 (a 1.6 um strap would need 1 um)
and are placed in the gaps that both phases leave, VDD at 2.199 um and VSS
at 4.899 um above each multiple of 5.4 um. No supply runs on M7.

The drop budget is 2% of the supply in the top and 1% in the bank, which
add to the 3% a rail of the requirements. Sign-off feeds the top over its
M9 straps, which are its supply pins along their whole length, and loads
each bank instance with its own run's power at its pins (48.3 mW in
``bank_route_7``: cells at workload activity and six SRAMs). The bank
drops 0.64% and the top 1.84% (VDD) and 1.80% (VSS) in ``top_route_9b``,
which add to 2.48% at most against the 3% a rail.

Clocking
--------

``core_clk`` enters at the south edge in the middle of the spine, and
``ring_clk`` in the west channel. Both levels build their trees with LVT
buffers (BUFx4, BUFx8 and BUFx12 at the root), sink clusters of at most 10
registers within 50 um, and estimate clock wires with the resistance of M5,
which carries the trunks. Clock gates are sinks of the tree like registers,
and each gate's registers get a subtree of their own below it.

The budget follows from the period and the port budgets, which count from
the clock's mean arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Reason
   * - registers on port paths
     - within 47 ps of the mean, at every corner
     - 5% of 943 ps; a register early or late by ``d`` takes ``d`` from
       the paths through it, on both sides of the boundary
   * - skew between other registers
     - not budgeted apart
     - it is timed on every path, with 28 ps of setup and 8 ps of hold
       uncertainty on top
   * - clock slew at every clock pin
     - 60 ps at TT
     - the kit's limit; leaf clusters of 10 and the smallest tree buffer
       BUFx4 keep it at about half
   * - bank insertion
     - whatever the tree gives, handed to the top
     - the top feeds each bank's pins as early as its tree allows, and then
       delays its own register tree at the root until its estimated mean
       lies 22 ps after the banks' estimated mean (each bank's pin arrival
       plus its mean insertion at SS from its final views)
   * - SRAM clock pins
     - 60 ps ahead of the bank's mean, where the tree allows it
     - eases the hold of the SRAM's inputs and the setup of its reads. In
       ``bank_route_7`` no tree net reached them earlier than 13 to 30 ps
       after the mean.

The tree builder would put macros on a tree of their own, clocked well
ahead of the registers. Their clock pins are therefore taken off before the
tree is built and hung on the register tree afterwards, each instance on a
buffer of its own. That buffer is fed from the net above the nearest ungated
leaf buffer, or from a net further up, whichever clocks the pins nearest to
the target at the slow corner. In the bank only the tree's own nets may feed
it, since a buffer hung on the root or on the delay chain ahead of it loads
the trunk and moves every register. At the top the feed is usually the
delay chain at the root, 100 to 150 um from a bank's pins, so the buffer is
the largest tree buffer and stands beside the feed's driver, where it takes
the long wire on its own output. The wire ends on a BUFx8 beside each bank
clock pin. The bank's timing views assume a sharp edge at the pin, and fed
straight from the wire the north banks' pins saw 205 to 231 ps of slew at
SS, which made their registers about 30 ps later than the views said
(``top_route_7``). The pin buffer's own Liberty times the slow edge.

The 22 ps are the difference of two offsets read in ``top_route_6``: the
top's own registers came out 35.1 ps earlier on the final layout than the
tree stage estimated them (366.6 to 331.5 ps at SS), and the banks'
registers 12.6 ps earlier (394.7 to 382.1 ps, the latter in flat timing).
Fed from the clock port's own net, the banks could go no earlier, and
their registers were clocked 40 to 60 ps after the top's. That cost the
paths from the banks into the top, and the AXI inputs as flat timing
times them, from the mean of all registers. The top's tree is therefore
made later, not the banks' earlier.

The tree builder can leave a register on a net that also drives tree
buffers. In ``top_route_8`` one register of the AXI read port hung at the
far end of such a net and saw 88.7 ps of clock slew at TT, over the 60 ps
limit. After the tree is built, each such register is moved to the leaf net
whose driver is nearest to it. The tree builder's dummy loads are buffers
that drive nothing, and a net that has only those is a leaf.

The 22 ps lead puts the top's registers after the mean of all registers,
which flat timing counts the top's port budgets from: 18.9 ps at SS and
20.7 ps at FF in ``top_route_8``. The top's flow constraints therefore
repair the hold of the leaf and AXI inputs as if they changed 25 ps
earlier than the budget says. The paths out of the banks are timed through
the bank's timing view at the top, and about 10 ps slower through the
bank's own cells and the top's wire in flat timing, so the registers that
they reach get 20 ps more setup uncertainty in the top's flow. Sign-off's
constraints keep the budgets and uncertainties of the specification. In
``top_route_9b`` the top's mean lay 14.0 ps (SS) and 15.5 ps (FF) after the
mean of all registers, and the leaf inputs kept 37.8 ps and 10.8 ps of
hold in flat timing.

The one deliberate skew is at the response root. The multicast arbiter
decides in the cycle that a bank's ``mc_req_valid`` and mask arrive,
through about 17 gates into the root's credit, spacing and pointer
registers, and those paths start at a bank register about 140 ps before
the bank's pin. Each tree net that clocks these 22 registers gets a BUFx4
that takes them alone, which clocks them 28 ps later on the tree stage's
estimate. The paths among them lose nothing, and the paths that they
launch had 65 ps or more to spare; the paths from the banks went from
-11.1 ps (``top_route_9a``) to +39.5 ps in flat timing at SS
(``top_route_9b``).

The flow moves no register in the tree to hold port registers near the
mean. On the bank's placement the stock tree keeps every register within
47 ps of the mean at both corners, and the routed figures are in the run
records.

Scan
----

The top's ``core_clk`` flops form four chains on ``scan_in`` and
``scan_out`` bits 20 to 23 (791, 791, 791 and 792 flops), and its
``ring_clk`` flops one chain on bit 24 (18 flops). Each chain is a band of
equal count by height. It runs east along the lower half of its band and
back west along the upper half, so that both of its ends lie near the west
edge. The banks' chains (bits 0 to 19) pass through the top as wires. The
bank's chains are cut the same way, four on ``core_clk`` (1,178 or 1,179
flops) and one on ``ring_clk`` (84 flops).

Once the clock tree is built, each chain is put in a new order: it keeps
its flops and its ports, but the flops of one leaf net of the tree follow
each other, in the order in which the leaf first appears along the band.
Neighbours on one leaf share their clock edge, so only the hops between
leaves need hold delay. In the bank this took the hops between leaves from
about 900 to about 200 a chain, and the hold buffers placed after the tree
from 2,877 to 276.

Not analysed
------------

The drop in the top with each bank's load at its supply pins (design review
R2-3) has not been run beyond sign-off's own IR check.
