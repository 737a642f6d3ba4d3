Top, fourth pass on the bank of bank_route_4
============================================

The top on the views of ``bank_route_4``, built in the same empty build
folder from the sources of commit e336927 (flow) and 7b1631c, under ``make
-j2 -k signoff``. It did not run through unattended. Three things were done
by hand, each said here:

* The make was started with 11 threads while the bank's sign-off ran. It
  was stopped once global routing had begun, because the tree stage had
  taken 87 minutes, and started again with 14 threads and ``-o
  signoff-bank`` (the bank's own run had failed, which would have kept the
  top's run from starting). Global routing, detailed routing and the later
  stages ran on 14 threads.
* While the repair stage ran, the repair script was changed in the working
  tree for the next pass. OpenROAD reads a script as it runs it, so the
  stage read the new text after its routing and stopped (``Error: eco.tcl,
  90 can't read "chosen_slack"``). The script was restored and the stage run
  again by the same make, with nothing else changed. Its routing, from the
  same repair, took 19 minutes both times.
* Nothing else: the stamps show no stage run on changed inputs.

.. image:: top_route_4.png

Clock tree
----------

Each bank's clock buffer is now fed by the tree net whose arrival at the
bank's clock pin, after the wire, is nearest the target, rather than at the
buffer's output. The arrivals at the pins, at SS with estimated wires::

    core_clk pins of u_bank0 on clkbuf_macro_0, fed by core_clk: arrival 151.6 ps against 150.4
    core_clk pins of u_bank1 on clkbuf_macro_2, fed by core_clk: arrival 169.2 ps against 153.0
    core_clk pins of u_bank2 on clkbuf_macro_4, fed by delaynet_14_core_clk: arrival 156.6 ps against 155.6
    core_clk pins of u_bank3 on clkbuf_macro_6, fed by delaynet_14_core_clk: arrival 162.9 ps against 155.7

The four banks' pins now lie within 18 ps of each other, against about
60 ps between the north and south banks in the third pass. ``u_bank1``
hangs on the clock port's own net, the earliest feed there is, and is still
16 ps late.

The late leaves at the south end of the spine are fed again from a tree
net within 150 um whose arrival at their registers is nearest the mean at
SS. 21 leaves were 31 to 58 ps late and each came within 5 ps of the mean::

    late leaf clknet_leaf_52_core_clk_regs: 427.8 ps against a mean of 370.2, fed by clknet_2_3_0_core_clk_regs: 373.7 ps

    after the tree:        core_clk WC: 3187 registers, arrival 320.4 to 412.1, mean 364.7
    after the new feeds:   core_clk WC: 3187 registers, arrival 327.7 to 419.0, mean 375.6
                           core_clk BC: 3187 registers, arrival 191.8 to 241.9, mean 222.3

Each trial estimates the whole design's parasitics again, so each leaf
took about 3 minutes and the tree stage 87 minutes. The feed was chosen at
SS alone. Some of the new feeds are long wires, which weigh more at FF,
where cells are faster: the AXI read port's ``fill_valid`` registers are
clocked 7 ps before the mean at SS and 35 ps after it at FF (global
routing).

After routing, extracted, the registers run from 296.3 to 393.0 ps at SS
(mean 342.9) and 177.8 to 229.3 ps at FF (mean 206.9). Sign-off finds 102
of 1,888 port registers over 47.15 ps from the mean, the worst 50.1 ps late
(``gen_leaf[1].u_leaf_station.req_tile[13]``), against 9 (67.2 ps) in the
third pass: the tail is shorter, but the whole north strip now sits near
the limit.

Routing
-------

Global routing had no overflow (17.1% of the resources used). Detailed
routing took 16.5 minutes on 14 threads and ended with no violation. The
obstructions along the banks' spine edge removed the five markers of the
third pass, and sign-off's routing check passes.

Repair stage
------------

The stage repaired on the routed parasitics and routed all 21,233 signal
nets again in 19 minutes, with no DRT-1231 and no violation left. Its
repair could not close the top's misses::

    worst slack max -32.7
    worst slack min -33.1
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Three causes, read from the paths:

* Hold into ``u_axi_read_port.fill_valid``. At global routing the path
  from ``axi_rid[3]`` was 24 ps long at FF and missed by 38.8 ps, while
  setup on the same D pin had 75.8 ps at SS. A delay cell on the input's
  net would cost its other loads their setup, and the repair gives up. The
  last gate input on the failing path had 318.7 ps of setup. A trial on the
  global-routing database put a delay cell in front of that pin for each
  failing path and took the worst hold from -38.8 to -29.3 ps in one round,
  the rest being the next paths through the same gates. That step is now in
  the repair stage, in rounds, for the next pass.
* ``test_mode`` reaches its ten loads (the four banks and six gates at the
  spine's south end) from the west edge with no buffer, 502.5 ps of slew at
  SS. The flow holds ``test_mode`` at 0, as the functional mode does, so
  port buffering and ``repair_design`` leave the net alone.
* ``scan_in[5]`` reaches ``u_bank1/scan_in[0]`` over a 235 um wire from
  one buffer at the west edge (530.6 ps of slew at the pin). The functional
  constraints drop setup into the scan flops' SI pins but keep it into the
  banks' scan inputs, which lead only to the first SI pin of a chain. This
  is the worst of the 26 setup misses of the functional mode, -47.7 ps.
  The others are within 5.5 ps: a leaf request into the crossbar's output
  register, ``axi_rid`` into the AXI port's ``outstanding`` registers, and
  the core reset into the south banks.

Sign-off
--------

``SIGNOFF FAIL brc_top``: 24 checks pass, among them drc, lvs, equiv,
bench, gatesim, coverage, mutants (28 of 30, 16 of 20), crossings, power
and macros. The ir and routing checks failed only on their pending rows,
which no longer had a miss under them and are now removed. Slack, clocks
and electrical are open, and levels fails with the bank. The combiner draws
201.1 mW with its banks.

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_3
     - this run
   * - setup, func, SS
     - -36.5 ps, 20 endpoints (crossbar)
     - -47.7 ps, 26 endpoints (``scan_in`` into the banks' scan inputs);
       the crossbar's worst is -5.5 ps at the final stage
   * - hold
     - -24.3 ps at SS, -22.6 ps at FF (``fill_valid``)
     - -15.9 ps at SS, -24.3 ps at FF, same path, 2 to 3 endpoints
   * - port registers beyond 47.15 ps of the mean
     - 9 of 1,888 (67.2 ps worst)
     - 102 of 1,888 (50.1 ps worst)
   * - slew over 320 ps, SS
     - 16 pins (447.7 ps worst)
     - 20 pins (502.5 ps worst, ``test_mode``)
   * - routing
     - 5 markers at the west banks' edge
     - passes
   * - IR drop
     - VDD 2.91%, VSS 3.24%
     - VDD 1.84%, VSS 1.80%
   * - top cells outside the banks
     - 2,864 um2 (13.85%)
     - 2,886 um2 (13.96%)

The own checks pass: the scan flush through all 25 chains, the four-state
reset simulation, and the layout check (channels 10.008 um).

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Session
     - top_route_3
     - this run
   * - func, SS, setup
     - -40.3 ps
     - -44.1 ps (``axi_rid[1]`` into ``u_axi_read_port.outstanding[31]``)
   * - func, FF, hold
     - -7.0 ps (``mc_grant``)
     - -3.1 ps (``axi_rid[3]`` into ``fill_valid[1]``)
   * - shift, FF, hold
     - -7.0 ps
     - passes
   * - shift, SS, setup
     - passes
     - passes

The four banks' registers are now clocked within 30 ps of each other (means
of 375.3 to 405.2 ps at SS in flat timing), against 362 to 429 ps in the
third pass. They are still later than the top's own registers, whose mean
was 342.9 ps at the final stage: the bank's pin was aimed 20 ps past the
top's mean at the tree stage, and the top's mean then fell from 375.6 to
342.9 ps in routing. The top's constraints time the AXI inputs from the mean of all
registers, which flat timing takes over the banks' registers too, so the
AXI port's capture registers, clocked at 319 ps there, lose about 90 ps
against the 407.5 ps reference. In the top's own run the same path misses
by 4.1 ps.

The ports across the boundary, worst of the four banks, at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget outside
     - Outside, measured
     - Flat slack
   * - ``req_*``, ``fill_*``
     - 377
     - 255.4, 207.0
     - 113.2, 184.8
   * - ``fetch_ready``
     - 600
     - 620.7
     - -32.5
   * - ``mc_grant``
     - 519
     - 135.1
     - 377.7
   * - ``ack_*``
     - 472
     - 106.2
     - 412.6
   * - ``fetch_*``
     - 610
     - 685.8
     - 9.6
   * - ``mc_req_*``
     - 745
     - 761.4
     - -24.4
   * - ``mc_beat_*``
     - 610
     - 657.7
     - 59.6

``fetch_ready`` and ``mc_req_*`` still sum over the period, and
``fetch_*``, ``mc_req_*`` and ``mc_beat_*`` take more outside than their
budgets give. The banks' late clock is part of both.

Not run: ``signoff run --release``, and ``make handoff`` on these
databases.
