Top, first placement
====================

This is the first pass of ``brc_top`` through synthesis, floorplan, power
grid and placement (``make top-place top-check top-report``), with the four
banks as abstracts of the placed bank of `bank_place_2 <bank_place_2.rst>`_.
Clocks are ideal, and timing is at the slow corner with 5% OCV, the
uncertainty and the scan flops in. Every figure across a bank pin rests on
the placed bank's Liberty views and is an estimate.

.. image:: top_place_1.png

Synthesis gave 15,187 cells (2,052 um2) besides the four banks, 3,194 of
them flops. After scan swap, repair and legalization the top holds 18,452
cells in 2,667 um2 (tap cells included), 12.8% of the area that the banks
leave.

Ring reset crossing
-------------------

The first placement reported::

    u_reset_sync.u_ring_core_sync.first_stage$_DFF_P_/D  927.60 4522.66 -3595.06 (VIOLATED)

``ring_rst_n`` enters a ``core_clk`` synchronizer straight from its pin. The
pin carries the ring ports' 4.5 ns input delay against ``ring_clk``, and the
crossing bound of 943 ps is counted from the same ``ring_clk`` edge, so no
layout can meet it. A false path from ``ring_clk`` through the pin, with a
``core_clk`` input delay added, cleared the path, but ``signoff run
--early`` then failed::

    fail crossings/func: ring_clk to core_clk: no bound on the paths to u_reset_sync.u_ring_core_sync.first_stage$_DFF_P_/D

The sign-off SDCs therefore keep the plain bound, and only the flow's SDC
times the pin from ``core_clk``, so that repair is not spent on it. The
functional report still shows the path at -3,699 ps. It needs a decision on
the RTL or the limits (see Open).

Scan enable into the banks
--------------------------

With ``scan_en`` free in the flow, the bank views asked for it 68 ps after
the clock edge, because the bank's own scan enable tree is about 800 ps
deep::

    u_bank3/scan_en (brc_bank)             68.21  296.47 -228.26 (VIOLATED)

Its setup is judged in shift mode at 5 ns. The flow's SDC now leaves
``scan_en`` setup out and keeps its hold, which is what the free
``scan_en`` is for.

Scan chain ends
---------------

The chains were vertical stripes, so chain 23 took the east end of the
north strip and ended 340 um from its port on the west edge::

    scan_out[23] (output)                 443.00  450.36   -7.36 (VIOLATED)

The stitch now builds each chain as a horizontal band that runs east and
comes back west, so both ends lie at the west edge. The path dropped out of
the worst list, and the next run showed that the north-strip chains end at
the north-west corner, on the far side of ``u_bank0`` from their ports in the
channel.

M7 over the banks
-----------------

That run ended global routing with overflow on three scan nets, which went
straight up across ``u_bank0``::

    M3              729939        176730           24.21%             0 /  1 / 354
    [WARNING GRT-0115] Global routing finished with congestion.

The gcell data showed M7 full over every bank, although the bank abstract
blocks only M1 to M6 and the M7 pads of the supply vias leave most tracks
free. With M8 in the routing range the same gcells showed M7 free. The top
now takes M8 into the range with no capacity (``CEILING_LAYER``), so M7
over the banks carries top wires and M8 carries none. M7 resources doubled
and global routing took 47 s instead of 3 min 52 s::

    M7              729741          5436            0.74%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0

Power grid
----------

``pdngen`` first stopped with ``PDN-0179 Unable to repair all channels``.
It drops a stacked via from M6 to M9 wherever any M8 shape lies in its
path, and 1.6 um M8 straps (1 um wide-metal spacing) covered M6 straps in
every channel. The M8 straps are now 0.48 um wide, in the gaps that the M6
pattern of the south and the north banks both leave. Every bank receives
182 stacked vias on each supply.

Runs
----

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (flow SDC)
     - TNS
     - Overflow
     - Global routing
   * - first placement
     - -3,595 ps
     - -4,491 ps
     - 0
     - 3 min 39 s
   * - scan enable and ring reset in the flow SDC
     - -7.4 ps
     - -9.0 ps
     - not read
     - not read
   * - chains as bands
     - -1.3 ps
     - -1.3 ps
     - 354
     - 3 min 52 s
   * - M8 in the routing range
     - -0.7 ps
     - -0.7 ps
     - 0
     - 47 s

Result
------

Lines from the functional report::

    WC setup   core_clk    -0.7     path delay  -3698.6
    BC hold    core_clk    -2.0
    cells R 9225 (50.0%)  L 7797 (42.3%)  SL 1430 (7.7%)

The worst path runs from the request register of leaf 2 (x about 55 um)
through 130 um of strip wire to the crossbar's arbiter at the north end of
the spine, then through 620 ps of arbitration logic::

    gen_leaf[2].u_leaf_station.req_tile[0]$_DFF_P_/QN     70.6
    place3442/Y (BUFx6f_ASAP7_75t_SL)                    203.5
    u_request_crossbar.gen_bank[1].turn_row[2]$_SDFFE_PN0P_/D  891.7   -0.7

Slack at the bank pins and between the top's stations, worst over the four
banks:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - leaf station to crossbar
     - -0.7 ps
   * - ``axi_rid`` to ``u_axi_read_port.outstanding``
     - 0.0 ps
   * - ``axi_arready`` to bank ``fetch_ready`` (u_bank1)
     - +1.0 ps
   * - leaf credit to root grant
     - +91 ps
   * - bank ``ack_`` to return station (u_bank2)
     - +184 ps
   * - R register to bank ``fill_`` pins
     - +206 ps
   * - bank ``mc_`` to root (u_bank2)
     - +232 ps
   * - return station to leaf station
     - +320 ps
   * - branch station to leaf station
     - +383 ps
   * - crossbar to bank ``req_`` pins
     - +462 ps
   * - root to branch station
     - +471 ps

Neither the leaf-to-bank nor the bank-to-leaf paths are limited by distance
at this stage. The tight paths are the crossbar's arbitration, and two AXI
inputs that pass through logic before a register.

Gcell usage by region, from the global route stored in the database. The
figures include supply wires, pin and via blockages and the 25% reduction,
so the east channel, which carries almost no top wires, shows the base
level of about 30%:

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - north strip
     - 62.7%
     - 42.8%
     - 54.1%
     - 34.6%
     - 59.9%
     - 34.6%
   * - spine
     - 48.7%
     - 55.2%
     - 50.0%
     - 42.1%
     - 41.3%
     - 36.2%
   * - west channel
     - 51.7%
     - 28.1%
     - 29.5%
     - 28.6%
     - 43.2%
     - 35.2%
   * - east channel
     - 35.0%
     - 27.5%
     - 26.3%
     - 28.5%
     - 42.2%
     - 35.0%

The densest part is the north end of the spine, where the strip's request
wires meet the crossbar and the root. Global routing finished there without
overflow.

``make top-check`` passes. Run on a copy of the database with ``u_bank1``
turned to R0 and ``scan_in[3]`` moved to the north edge, it reported ten
failures, among them::

    FAIL: u_bank1 is R0, not MY
    FAIL: pin scan_in[3] is not on the west edge on M4
    FAIL: VDD has no via down to the M6 pins of u_bank1

Open
----

* ``ring_rst_n`` into the ``core_clk`` synchronizer cannot meet both the
  4.5 ns ring port budget and the 943 ps crossing bound. Either the core
  synchronizer takes its input from the ring side's synchronized reset (a
  ``ring_clk`` register), or the limits give ``ring_rst_n`` its own
  budget. Shift mode has the same conflict on the bypassed path to the
  banks' ``ring_core_rst_n``.
* ``axi_rid`` and ``axi_rvalid`` reach ``u_axi_read_port.outstanding``
  through about 410 ps of logic after the 470 ps input budget. Registering
  the R channel before the outstanding check would give that path a cycle.
* No clock tree, so hold and the port budgets are only a first look.
  Routing, IR drop and DRC of the M6 to M9 via stacks are not run.
* Leaf station 8 stands 6 um east of its pin span, because the rows at the
  spine share their space with the crossbar and the root. The check allows
  half a span.
