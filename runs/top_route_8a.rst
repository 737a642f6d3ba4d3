Top, eighth pass, first run: AXI data gate and bank clock pin buffers
=====================================================================

The top built by ``make top-gds NUM_CORES=5`` in a clean clone of commit
9066474, on the bank of ``bank_route_7`` (copied with its build folder, so
the bank's stages were not run again), then ``make flat-timing``. Floorplan
to GDS took about 2 hours on 5 threads, beside the bank's rebuild of
``bank_route_8``. The top's sign-off was not run on this layout, and no
layout picture was taken.

Changes
-------

* RTL: the AXI read port's data register and the outstanding bits' clear
  take the R handshake alone. Only ``fill_valid`` looks ``axi_rid`` up
  among the outstanding reads (Design review, Changes after RTL freeze).
* Each clock pin of each bank gets a BUFx8 beside it, fed by the long wire
  from the feed buffer. Flat timing of ``top_route_7`` had found 205 to
  231 ps of slew at the north banks' ``core_clk`` pins (71 ps at the
  south banks), where the views assume a sharp edge::

      PROBE u_bank0/delaybuf_8_core_clk/A slew 230.9 arrival 154.9
      PROBE u_bank0/delaybuf_8_core_clk/Y slew 22.4 arrival 212.1

  The bank's first clock buffer took 57 ps there, against about 25 ps
  behind a sharp edge.

Flow
----

::

    after_tree: u_bank0 pin buffer, 161.5 ps at the pin (was 155.6)
    after_tree: u_bank2 pin buffer, 159.2 ps at the pin (was 136.9)
    after_tree: banks' registers 397.1 ps, top's registers 367.5 ps, goal 419.1 ps
    after_tree: u_bank0 at 150.0 ps
    after_tree: u_bank2 at 139.6 ps
    after_tree: top's registers 419.6 ps

    stage            worst setup   worst hold
    tree                 +0.2          -0.5
    global route         +0.1          -6.2
    repair, start        -7.3         -13.7
    repair, end         +20.1         +10.1
    final                +2.0          +1.7

The final stage's worst path is a single one, from ``u_bank2/mc_req_valid``
into ``u_response_root.spacing[2]`` (+2.0 ps, the next +12.1 ps). The
threshold-voltage stage swapped 103 drivers.

Flat timing
-----------

``FLAT TIMING FAIL: 1 of 4 sessions``. The AXI inputs no longer appear
among the 20 worst endpoints (all above +6.5 ps), and the banks'
registers now come at means of 385.0 to 418.9 ps at SS (410 to 425 ps in
``top_route_7``). ``mc_req_*`` still misses, on the same path as the
flow's worst::

    flat func WC: setup WNS -7.7 ps, TNS -7.7 ps; hold WNS 10.6 ps, TNS 0.0 ps
    fetch_ready        14.0      109.1      610.3
    fetch_*            64.0       99.7      638.2
    mc_req_*           -7.7      114.0      745.6

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_7
     - this run
   * - flat setup, func SS
     - -6.2 ps (AXI data gate), -0.4 ps (``mc_req_*``)
     - -7.7 ps (``mc_req_*`` at ``u_bank2``), -0.4 ps at ``u_bank1``
   * - ``fetch_ready``, ``fetch_*``
     - +22.1, +34.2 ps
     - +14.0, +64.0 ps
   * - flat hold, func FF
     - +1.0 ps
     - +2.4 ps

The same path timed on the top's views gives +2.0 ps, so the views are
9.7 ps early on it. Of that, 2.6 ps lie inside the bank (559.6 ps at the
pin on the view, 562.2 ps at the output buffer in flat timing) and 7.0 ps
on the wire from the bank's BUFx3 output buffer to the first gate (72.0 ps
on the view, 79.0 ps flat). The output buffer drives 21 fF of top wire,
which the view's single load index does not model. The next run took a
3% late derate on the banks' arcs into the top's flow constraints (about
12 ps on this arc), so that the flow would repair these paths with that
margin. OpenSTA applied none of it to the timing model's arcs
(``top_route_8``).
