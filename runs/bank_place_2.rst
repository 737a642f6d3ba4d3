Bank, placement at 24 fetch slots
=================================

This is the bank through synthesis, floorplan, power grid and placement
(``make bank-place bank-check``) with ``FETCH_SLOTS`` at 24, the RTL of the
fairness hold that passes between waiting rows, and ``SYNTH_ARGS = -noabc
-nofsm``. Clocks are ideal, timing is at the slow corner with 5% OCV, the
uncertainty and the scan flops in.

.. image:: bank_place_2.png

Synthesis and placement
-----------------------

Synthesis gave 20,545 cells (4,574 um2), of which 4,815 are flops and 187
are clock gates. After scan swap, repair and legalization the bank holds
20,835 cells. Lines from the placement and the check::

    worst slack max 4.7
    tns max 0.0
    worst slack min -0.2
    check: utilization 50.5% (6 macros)
    cells L 6725 (32.3%)  SL 1850 (8.9%)  R 12260 (58.8%)

The worst endpoint is ``u_fetch_queue.slot_free[7]``, reached from
``fetch_ready``, whose 600 ps input budget leaves the bank 280 ps. The
one-cycle tag stage, from ``u_tag1.u_macro`` through the two-way compare to
``u_window_timer.g_entry[4].remaining[5]``, has 32.8 ps, so neither the tag
stage nor any other path is near the -47 ps mark. Global routing after
placement has no overflow, with M2 at 37% and M6 at 21%.

Scan chains
-----------

The first check of this run failed::

    FAIL: scan: core_clk chains are unbalanced (1177 1177 1177 1174)

The stitch cut the flops into chains of the rounded-up length, so the last
chain took the remainder. Chains are now cut at ``chain * count / chains``,
which keeps them within one flop (1178, 1178, 1178, 1179). The stitch also
changed shape, because the same script serves the top, where the scan ports
are far from most flops. Each chain is a horizontal band that runs away from
the edge with the scan ports and back, so both of its ends lie near the
ports. The bank's timing did not move.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 slots (bank_place_1)
     - 24 slots (this run)
   * - Cells after synthesis
     - 17,559
     - 20,545
   * - Flops
     - 4,286
     - 4,815
   * - Cells placed
     - not recorded
     - 20,835
   * - Cell and SRAM area
     - 4,647 um2 (46.1%)
     - 5,094 um2 (50.5%)
   * - WNS / TNS
     - +1.5 / 0 ps
     - +4.7 / 0 ps
   * - Tag stage slack
     - 60 ps
     - 32.8 ps
   * - Hold, ideal clocks
     - -0.5 ps
     - -0.2 ps
   * - Overflow
     - 0
     - 0

Views for the top
-----------------

``make bank-views`` writes the abstract LEF and one Liberty view per corner
(slow, fast and typical), each in a session of its own, from an SDC that
holds only the two clocks. With the port drivers of the functional SDC, the
unbuffered clock net of the placed bank put 3.9 ns of driver delay into the
clock arcs of the view. The views rest on a placed bank with ideal clocks
and on the SRAM's typical-only model, so every figure at the top that
crosses a bank pin is an estimate.

Open
----

* The clock tree is not built, so hold and the port budgets are not yet
  measured against real latencies.
* At 50.5% placed, the 8 to 24% growth that ASAP7 shows up to routing
  would take the bank to between 55% and 63%, so the outline may have to
  grow before RTL freeze.
* The bank's scan enable reaches its farthest flop about 800 ps after its
  pin. That is harmless at 5 ns in shift mode, but the top cannot time
  scan enable setup at the functional period.
