Top, placement after the ring reset fix
=======================================

This is ``brc_top`` placed again (``make top-place top-check top-report``)
after the ring reset pin stopped feeding a ``core_clk`` synchronizer
directly (see `top_place_1 <top_place_1.rst>`_). The ring reset now reaches
``core_clk`` through its ``ring_clk`` synchronizer, so the functional
constraints need no exception for it, and the flow's SDC lost the
workaround it carried. The RTL also has the crossbar's turn for rows that
lose their bank. The banks are the views of `bank_place_2
<bank_place_2.rst>`_, so every figure across a bank pin is an estimate.

.. image:: top_place_2.png

Lines from the placement and the check::

    worst slack max 1.0
    tns max 0.0
    worst slack min -0.5
    cells total 18751
    cells SL 1505 (8.0%)
    check: utilization 70.9% (4 macros)
    check: channel 10.008 um, spine 50.004 um, strip 29.952 um
    check: chain 20, core_clk, 791 flops
    check: chain 24, ring_clk, 18 flops
    check: VDD reaches u_bank0 by 182 vias on M6
    FLOW CHECK PASS

The worst path now runs from leaf 0's request register across the strip
into the crossbar's turn for bank 0 (``gen_bank[0].turn_row``), 890 ps of
arrival against 891 ps required. It is the arbitration followed by the
search for the next waiting row, both in the crossbar's cycle. If it grows
after the clock tree, the search can move one cycle later, since the
Interface lets the turn pass one cycle after the win.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_1
     - top_place_2
   * - WNS / TNS, flow SDC
     - -0.7 / -0.7 ps
     - +1.0 / 0 ps
   * - Functional ring reset path
     - -3,699 ps
     - removed by the RTL change
   * - Hold, ideal clocks
     - -2.0 ps
     - -0.5 ps
   * - Cells placed
     - 18,452
     - 18,751
   * - Overflow
     - 0
     - 0

Not run: the clock tree, routing and the sign-off timing of both modes. The
functional and shift modes were judged only by ``signoff run --early`` on
the synthesized netlist, which passed.
