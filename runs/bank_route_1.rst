Bank, first pass to GDS
=======================

This is the bank of ``bank_place_2`` taken through the clock tree, global
and detailed routing, extraction and the GDS merge (``make bank-gds
bank-views``), with the stage scripts of commit 37b7244, and then the whole
``signoff run signoff/brc_bank.toml``. One script differed from that
commit: the final stage extracted parasitics before it wrote the database
and the DEF, which the commit corrects. Detailed routing took 47.5 minutes
on 8 threads.

.. image:: bank_route_1.png

Clock tree
----------

The six SRAMs are taken off the tree and hung on the register tree once it
is built, each on a buffer of its own beside its clock pins, fed from the
net whose arrival lies nearest 40 ps ahead of the registers' mean. The
first try connected them straight to the nearest leaf net, 50 to 87 um
away. That clocked them at 608 ps against a mean of 283 ps and cost 7,269
hold buffers before repair stopped (RSZ-0060). With the buffers::

    clock core_clk WC: 4714 registers, arrival 222.7 to 312.0, mean 279.3
    clock core_clk BC: 4714 registers, arrival 127.8 to 178.4, mean 159.8

Hold repair after the tree took 4,277 buffers, 3,229 of them in front of
scan inputs, where a flop's QN meets the next flop's SI with no logic
between. Cells and SRAMs grew from 5,094 um2 placed to 5,649 um2 after the
tree (56.0%) and 5,672 um2 routed (56.2%).

Timing
------

The flow's constraints leave ``scan_en`` free and timed at the functional
period, so the flow's own worst slack is on scan-enable pins (-53.8 ps
routed). Those paths are constant in both sign-off modes. In the functional
mode, with the routed parasitics::

    worst slack max 0.4
    tns max 0.0
    worst slack min 3.8

After global routing the worst functional path was ``fetch_ready`` into
the fetch queue's clock gate (-13.3 ps). The gate sits 160 ps higher in the
tree than the registers, so a gating check loses that much against its
600 ps input budget. Repair after routing closed it. Sign-off's slack
check passes in both modes at every corner.

Sign-off
--------

``SIGNOFF FAIL brc_bank``: 21 checks pass, and crossings, routing, drc,
lvs, clocks, electrical and record fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - routing, drc
     - 2,718 corner-spacing and 8,953 minimum-area items on M2 to M5;
       M2.S.6 (119) and M3.S.6 (843) in the deck
     - The router's patches were dropped by extraction before the database
       was written. The final stage now writes first.
   * - lvs, drc
     - 5 M2 wires missing from the GDS
     - The same five points draw KLayout's warning on joined paths with
       short end segments. Open.
   * - electrical
     - 287 to 317 pins over the 320 ps slew limit, all on ``scan_en``
       nets into the check-bit rows
     - Routing lengthened those nets after the last repair. A repair stage
       on the routed layout is the fix.
   * - clocks
     - 62 of 586 port registers more than 47.15 ps from the mean at SS
       (worst 56.6 ps early)
     - The tree balances all registers alike. Port registers need their own
       balancing.
   * - crossings
     - 34 crossings without an entry
     - The settings handshake, the Gray counters and the settings word are
       now listed in the bank's sign-off configuration.
   * - record
     - no row in ``runs/signoff.csv``
     - Recorded once the run is clean enough to keep.

Bench, gatesim on the synthesized and the final netlist, equivalence, the
RTL check, coverage, mutants, power, IR drop, slack, sdc, constrained and
exceptions pass.
