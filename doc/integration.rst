Integration notes
=================

The chip places eight combiners, one per cluster. Each is a hard block
(``brc_top``) with its 16 PE rows abutting the north edge and the cluster's
NoC router across a channel to the south. The four banks inside it are
hardened partitions of their own and are handed off for reference, but the
chip places and times only ``brc_top``. These notes give what the chip needs
beyond the ports and registers of the Interface.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts,
into ``build/handoff/brc_top`` and ``build/handoff/brc_bank``. It takes the
layouts as they stand and fails if one is missing, so the levels are built
first (``make signoff``). Each view is then read back once by the tool that
will use it, and the target fails if one cannot be read. It judges no timing
or layout limit, which is the work of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Files
     - Made by, and read back by
   * - database
     - ``brc_top.odb``
     - copy of the final database, which the sessions below read to write
       the abstract, the models and the constraints
   * - stream
     - ``brc_top.gds``
     - the flow's merge, with the bank's layout under each bank instance.
       KLayout checks the top cell, the four bank instances and that the
       outline equals the abstract's.
   * - abstract
     - ``brc_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``. OpenROAD compares its
       pins with the models and the netlist, and links eight copies.
   * - timing models
     - ``brc_top_WC.lib``, ``_TC``, ``_BC``
     - ``write_timing_model``, one corner a session. OpenROAD reads them,
       and OpenSTA times eight copies.
   * - netlist
     - ``brc_top.v``
     - the final stage, without taps and fill. OpenSTA links it against the
       cell and bank models.
   * - parasitics
     - ``brc_top_WC.spef``, ``_TC``, ``_BC``
     - OpenRCX. ASAP7 has one set of extraction rules, so the three files
       are the same extraction. OpenSTA reads each for its corner and
       fails on a loaded net without parasitics.
   * - constraints
     - ``brc_top_func.sdc``, ``brc_top_shift.sdc``
     - ``write_sdc`` from a session that read the mode's constraints on
       the final netlist and parasitics at WC and BC. OpenSTA must read each
       without a warning.

The bank's views carry the same names with ``brc_bank``. Its abstract and
models are linked under the top's netlist, and its stream is checked for
its six SRAM instances.

The written constraints need nothing that the committed constraints
source. Their port delays name the register nearest the mean clock arrival
of this layout as reference pin, so they belong to this netlist and no
other.

The models are written from the clocks alone (``core_clk`` at 943 ps,
``ring_clk`` at 10 ns) without driving cells, loads or derates, and in the
functional mode: ``test_mode`` is held at 0, so ``test_mode`` has no arcs and
``core_rst_n`` carries only its functional path to the reset synchronizer's
register, not the test-mode reset bypass. ``scan_en`` is left free, so the
scan arcs are in. The chip applies its own drivers, loads and modes, and
times the test-mode paths across the combiner's edge in its own flat timing.
The generated views have four gaps:

* ``test_mode`` has no arcs, as above.
* The models list ``VDD`` and ``VSS`` as plain input pins without arcs.
* The constant AXI outputs (``axi_araddr[7:0]``, ``axi_arlen``,
  ``axi_arsize``, ``axi_arburst``) have no arcs, as tie cells drive them.
* The abstracts carry no antenna data, and the models no power.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Process
     - Supply
     - Temperature
   * - WC
     - SS
     - 0.63 V
     - 100 C
   * - TC
     - TT
     - 0.70 V
     - 25 C
   * - BC
     - FF
     - 0.77 V
     - 0 C

Sign-off times WC and BC. TC is handed off for the chip's power and typical
analyses.

Outline and pins
----------------

The outline is fixed at RTL freeze: ``brc_top`` is 353.160 x 176.040 um and
``brc_bank`` 151.578 x 68.040 um. The pin sides and their order are those of
Floorplan, section Pins. At the frozen outline they fall as follows, in R0:

.. list-table::
   :header-rows: 1
   :widths: 30 10 40 10 10

   * - Ports
     - Edge
     - Span
     - Layer
     - Pins
   * - leaf ports of row ``r``
     - north
     - x from ``22.0725 r`` to ``22.0725 (r+1)`` um, row 0 at the west end
     - M5
     - 105 a row
   * - AXI read port, ``core_clk``, ``core_rst_n``
     - south
     - x from 151.578 to 201.582 um (the spine)
     - M5
     - 200
   * - ring and test ports
     - west
     - y from 68.040 to 78.048 um (the channel between the west banks)
     - M4
     - 59

The east edge has no pins. Every pin's position is listed in Pin order,
which is generated from the final databases. A combiner placed in MY has
its rows in the reverse order, row 0 at the east end.

The abstract blocks M1 to M9 over the whole outline, because the top's
signals use M2 to M7 and its supply grid M8 and M9. The chip routes nothing
across a combiner.

Abutment and channels
~~~~~~~~~~~~~~~~~~~~~

* North: each PE row abuts its sixteenth of the north edge, with its pins
  on M5 at the positions of Pin order. The leaf stations sit in the north
  strip (y from 146.088 to 176.040 um) directly under their pins.
* South: the NoC router faces the spine across a channel. Only the AXI port,
  ``core_clk`` and ``core_rst_n`` cross it. The banks stand on the rest of
  the south edge.
* West: the ring and test ports leave at the mouth of the channel between
  ``u_bank0`` and ``u_bank2``, where the chip's ring controller and scan
  chains connect.

Port budgets
~~~~~~~~~~~~

The combiner's constraints leave the chip these delays outside its pins. Each
is measured from the combiner's clock at its port registers (the register
nearest the mean arrival), not from its clock pin. Every input is driven by
``BUFx4_ASAP7_75t_R`` in the constraints.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
     - Load
   * - ``leaf_*``
     - ``core_clk``
     - 380, 0 ps
     - 380, 0 ps
     - 2 fF
   * - ``axi_*``
     - ``core_clk``
     - 470, 0 ps
     - 470, 0 ps
     - 8 fF
   * - ``ring_rst_n``, ``ring_si``, ``ring_capture``, ``ring_shift``,
       ``ring_update``, ``ring_so``
     - ``ring_clk``
     - 4.5, 0 ns
     - 4.5, 0 ns
     - 4 fF
   * - ``core_rst_n``, ``test_mode``
     - ``core_clk``
     - 472, 0 ps
     -
     -
   * - ``scan_in``, ``scan_out`` of the ``core_clk`` chains
     - ``core_clk``
     - 472, 0 ps
     - 472, 0 ps
     - 4 fF
   * - ``scan_in``, ``scan_out`` of the ``ring_clk`` chains
     - ``ring_clk``
     - 5.0, 0 ns
     - 5.0, 0 ns
     - 4 fF

In the functional mode the scan ports keep their hold checks only: setup
into the scan flops' SI pins and out of ``scan_out`` is timed in the shift
mode (Specification, section Clocks and resets). ``scan_en`` is held at 0
there and has no functional budget.

In the shift mode both clocks run at 5 ns and every port has 2.0 ns each
way. ``scan_en`` has it against each clock, since it reaches clock gates
and scan flops of both.

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``scan_en``
     - ``core_clk`` and ``ring_clk``
     - 2.0, 0 ns
     -
   * - every other port
     - as in the functional mode
     - 2.0, 0 ns
     - 2.0, 0 ns

The shift mode times every register. Its constraints hold ``scan_en`` at 1
only at the scan flops' SE pins, so that they take SI, and leave the clock
gates' SE pins to ``scan_en``, because OpenSTA passes no rising edge through
a clock gate whose SE is held at 1 and the registers behind it would go
untimed. Sign-off times ``scan_en`` into the clock gates, and into the
banks through their timing views. A held pin is not timed, so flat timing
also times ``scan_en`` to every scan flop's SE pin, with the hold lifted for
that search.

The ``scan_en`` budget follows from that slack. Setup slack moves one for
one with the input delay, so the combiner meets any input delay up to 2.0 ns
plus the worst setup slack from ``scan_en`` at SS. The longest paths are the
scan-enable nets: the top's is a three-level buffer tree, which feeds each
bank's ``scan_en`` pin, and the bank's is a buffer chain.

.. list-table:: ``scan_en`` at SS, shift mode
   :header-rows: 1

   * - Layout
     - Pin to last SE pin
     - Setup slack
     - Largest input delay met
   * - bank, final, with its parasitics
     - 1.49 ns
     - 830.7 ps at 2.5 ns
     - 3.33 ns at the bank's pin
   * - top, final, with its parasitics
     - 2.11 ns (inside ``u_bank3``)
     - 695.8 ps at 2.0 ns
     - 2.70 ns

The bank's figures are those of its layout (``bank_route_13``, the same
as ``bank_route_12``), and the top's those of flat timing in the make at
commit fac6f9c (``top_route_13``). The chip is given 2.0 ns, the shift
budget of every port and the least that the specification allows. Hold is
met with a minimum of 0 ns.

The banks are hardened inside the combiner with their own budgets, one set
for R0 and MY. They are given here for the partition's hand-off, with the
delay that flat timing of ``top_route_9b`` measured outside the bank (worst
of the four banks) and the flat slack through the boundary. The set holds at
every group. ``fetch_*`` takes up to 0.5 ps more outside than its budget and
still keeps 92.5 ps, because the bank's side of it is shorter than its
budget; ``mc_req_*`` keeps 39.5 ps with the response root's registers
clocked later on purpose (Floorplan, section Clocking). In that run the
banks' registers were clocked at means of 385 to 411 ps at SS, and the
top's at 412 ps.

.. list-table:: Bank, functional mode, at SS
   :header-rows: 1

   * - Ports
     - Budget outside
     - Measured outside
     - Flat slack
   * - ``req_*``, ``fill_*`` (in)
     - 377 ps
     - 283.6, 269.3 ps
     - 190.0, 115.3 ps
   * - ``fetch_ready`` (in)
     - 600 ps
     - 598.9 ps
     - 25.7 ps
   * - ``mc_grant`` (in)
     - 519 ps
     - 174.0 ps
     - 463.0 ps
   * - ``ack_*``, ``ack_hold_*`` (out)
     - 472 ps
     - 113.5 ps
     - 417.7 ps
   * - ``fetch_*`` (out)
     - 610 ps
     - 610.5 ps
     - 92.5 ps
   * - ``mc_req_*`` (out)
     - 745 ps
     - 699.6 ps
     - 39.5 ps
   * - ``mc_beat_*`` (out)
     - 610 ps
     - 575.3 ps
     - 139.0 ps

Power
-----

``VDD`` and ``VSS`` are the combiner's only supply pins. They are straps of
the top grid on M9, which the chip's grid lands on from above.

The straps run north to south across the whole die, 1.6 um wide, one of
each net every 5.4 um with 1.1 um between the two nets, set off by
2.0 um from the core's west edge (``flow/scripts/top_pdn.tcl``). Each strap is a pin along its whole length, so
the chip's grid can land anywhere on it. Below them, M8 straps 0.48 um wide
(VDD at 2.199 um and VSS at 4.899 um above each multiple of 5.4 um) run east
to west, and sign-off's drop analysis feeds the top over the M9 straps
(``top_route_9b``: VDD 1.84% and VSS 1.80% at the south banks, within
the top's 2% share).

Inside, the top's M9 reaches each bank's ``VDD`` and ``VSS`` pins, M6 straps
0.288 um wide at a pitch of 5.4 um per net, through stacked vias.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. It is counted from the combiner's supply pins, so the
chip's drop up to those pins is outside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the supply
     - From, to
   * - ``brc_top``
     - 2.0%
     - its M9 pins to its own cells and the bank pins
   * - ``brc_bank``
     - 1.0%
     - its M6 pins to its cells and SRAMs
   * - combiner
     - 3.0%
     - sum of the two

Clocks for the chip's tree
--------------------------

``core_clk`` enters on the south edge in the middle of the spine, and
``ring_clk`` at the west channel mouth. The chip should hang each combiner's ``core_clk`` pin
on its tree ahead of the neighbouring PE rows and router by the combiner's
mean insertion delay, so that the combiner's port registers are clocked with
theirs. The top treats its banks in the same way (Floorplan, section
Clocking). The models carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. ``ring_clk`` is asynchronous
to ``core_clk`` and needs no balancing against it.

In ``top_route_9b`` the top's ``core_clk`` registers are clocked at a
mean of 412.3 ps from the pin at SS (375.6 to 447.9 ps) and 257.2 ps at FF,
and the banks' registers at means of 385 to 411 ps at SS and 229 to 253 ps
at FF (flat timing). ``ring_clk`` reaches the top's registers at about
181 ps at SS and 113 ps at FF. The chip's tree should take the combiner's
timing views, which carry these insertions, rather than the figures here.

Resets
------

The rules for each reset, its minimum length and the first cycle after it
are given in Interface, section Resets. For the chip's reset controller this
means:

* Every power-up needs both resets. Only ``ring_rst_n`` returns the
  settings kept in ``core_clk`` to their defaults, and only ``core_rst_n``
  clears the traffic state.
* ``ring_rst_n`` must be held low with both clocks running, because it
  reaches the ``core_clk`` settings through a synchronizer. ``core_rst_n``
  needs ``core_clk`` running.
* The PE rows and the NoC router must be reset with ``core_rst_n``.
* The order of the two releases is free. A window written through the ring
  applies only to entries allocated once the core has taken it (Interface,
  section Settings in the core), so the ring should be programmed before
  the first request.
* In test mode the resets act straight from their pins (Interface, section
  Test ports).

Register ring
-------------

Each combiner's ring is 136 cells from ``ring_si`` to ``ring_so``: the top's
8 cells (``axi_errors``) and the four banks' 32 cells each, in the order and
at the places that Interface, section Ring registers, gives. A chip chains
its eight combiners by wiring each ``ring_so`` to the next combiner's
``ring_si``, and drives ``ring_clk``, ``ring_rst_n``, ``ring_capture``,
``ring_shift`` and ``ring_update`` to all eight at once. The chain is then
1,088 cells long: the controller shifts 1,088 cycles to load or read every
combiner, the first bit shifted in lands in the last combiner's ``R[0]``, and
the last combiner on the chain is the first read out. One update makes
every combiner take its new settings at once. The ring ports have 4.5 ns of
budget outside each combiner at 100 MHz, so a chain of eight needs no
retiming as long as each hop between combiners stays within it.

Scan
----

The combiner has 25 chains, each with its own ``scan_in`` and ``scan_out``
bit, inside one clock domain and one level. Both clocks shift at 200 MHz
(5 ns) with ``scan_en`` and ``test_mode`` at 1. The bank chains pass through
the top as wires. The lengths below are those of the last routed layouts.
The scan flush check traces and shifts every chain on each final netlist
(Verification, section Checks on the layout).

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Clock
     - Flops a chain
   * - ``5*b`` to ``5*b+3``
     - bank ``b``
     - ``core_clk``
     - 1,178, 1,178, 1,178 and 1,179
   * - ``5*b+4``
     - bank ``b``
     - ``ring_clk``
     - 84
   * - 20 to 23
     - top
     - ``core_clk``
     - 796, 796, 796 and 797
   * - 24
     - top
     - ``ring_clk``
     - 18

The longest chain sets the load at 1,179 shift cycles, 5.9 us at 200 MHz.

SRAM model
----------

ASAP7 provides ``fakeregfile_128x64`` as an abstract, a typical Liberty view
and no layout. These figures rest on it and are estimates:

* Setup and hold of every path that starts or ends at an SRAM, at WC and
  BC. The sign-off constraints derate the SRAM's own delays by 10% each way
  in place of a corner model.
* In the bank's models, the setup and hold arcs of ``req_valid`` and
  ``req_tile[6:0]``, whose set index reaches the tag SRAMs in the cycle it
  arrives. The models are written without the derate, so they carry the
  typical SRAM figures at every corner. No other arc of either level's
  models passes through an SRAM.
* The SRAM clock pins' place on the bank's tree (Floorplan, section
  Clocking), chosen at WC. In ``bank_route_7`` the tree stage clocks them
  13 to 30 ps after the registers' mean, not the 60 ps ahead that was the
  target, because no net of the tree's own reaches them earlier.
* Static IR drop and power, which take 1.0 mW for each SRAM at 1.06 GHz.

The SRAM cells in both streams are empty, so the chip's DRC and LVS see
each SRAM as a black box.

Open items
----------

The combiner is signed off on the layouts of release 1.3, which one
``make signoff`` from an empty build folder built with no hand step
(``bank_route_11``, whose layout is that of ``bank_route_7``, and
``top_route_11``, whose layout is that of ``top_route_10b``): both levels
pass their sign-off, also with ``--release``, and flat timing passes in
every mode and corner. The pin order is generated from the databases of
``top_route_11`` and ``bank_route_11``; no pin moved from release 1.2.

Release 1.3, without the three mends of the design's RTL (the fairness
hold of the design review's RF-2 and RF-3, the response tree's order while
a bank waits for credits, and the core's settings after a test-mode reset;
Interface, sections Fairness, Arbitration of the tree and Test ports), is
the latest release. The layout of the mended RTL, which one ``make
signoff`` at commit fac6f9c built from an empty build folder with no hand
step (``bank_route_13``, ``top_route_13``), passes sign-off at both
levels, flat timing and the own checks, but is not released: no hand-off
views, pin order or ``signoff run --release`` come from it yet (README,
Release).

The figures above that name ``top_route_9b`` are release 1.2's top, whose
pins, floorplan and grid release 1.3 keeps. Release 1.3's top differs in
its placement, its slew buffers at the banks' inputs and its skew at the
crossbar (``top_route_10b``): setup +6.9 ps at SS, hold +9.0 ps
at FF, port registers within 40.4 ps of the mean, static IR drop
1.84% (VDD) and 1.80% (VSS), and in flat timing func SS setup +6.5 ps (inside the bank) and
func FF hold +9.0 ps.
