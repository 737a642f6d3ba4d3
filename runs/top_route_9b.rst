Top, ninth pass, second layout: useful skew at the response root
================================================================

The top built in a clean clone of commit 19e09d6 on a copy of the build
folder of ``top_route_9a`` (the bank of ``bank_route_8``, whose final
netlist and views equal ``bank_route_9``'s byte for byte), by ``make
top-gds NUM_CORES=8`` with the bank's ten stage stamps held (``-o``). The
top's stages reran from the floorplan, since its flow constraints changed.
This is a hand step: the layout was not built by one make from an empty
folder (see Not run).

.. image:: top_route_9b.png

Changes
-------

Over ``top_route_9a``:

* Each tree net that clocks the response root's credit, spacing and
  pointer registers gets a BUFx4 that takes those registers alone::

    late leaf clknet_leaf_57_core_clk_regs: 449.1 ps against a mean of 422.1, fed by clknet_3_6_0_core_clk_regs: 27.0 ps off the mean at worst
    after_tree: 22 registers on 6 skew buffers, 28.2 ps later on average, top's registers 422.3 ps

  The multicast arbiter's paths from the banks' ``mc_req_*`` into them
  missed flat timing by 11.1 ps in ``top_route_9a``. The paths that these
  registers launch had 65 ps or more. The late leaves are now fed again
  before the skew, so that the skew is not taken for a late leaf.
* The 25 ps input hold margin of the flow's constraints covers the
  core_clk scan inputs and ``core_rst_n`` too (``scan_in[21]`` failed flat
  hold by 18.2 ps at FF in ``top_route_9a``).

The placement and the tree up to the skew are those of ``top_route_9a``
(the same tree stage figures).

Flow
----

::

    stage            worst setup   worst hold
    tree                 -0.2         -86.7
    global route         +0.1         -37.7
    repair, start        -5.8         -38.7
    final                +9.1          +8.8

The flow's figures include its margins (20 ps of setup uncertainty at the
registers that the banks' outputs reach, 25 ps of hold on the core_clk
inputs). The repair stage put six delay cells before the short gate inputs
of the ``fill_valid`` registers, in two rounds, and the threshold-voltage
stage swapped 102 drivers. The final setup paths are the crossbar's
``turn_row`` and ``output_tile`` registers (+11.6 ps and more).

Flat timing
-----------

The flat-timing script with the make target's settings, by hand (the
make target would rebuild the held bank)::

    flat func WC: setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 24.7 ps, TNS 0.0 ps
    flat func BC: setup WNS 160.7 ps, TNS 0.0 ps; hold WNS 8.7 ps, TNS 0.0 ps
    flat shift WC: setup WNS 799.9 ps, TNS 0.0 ps; hold WNS 31.0 ps, TNS 0.0 ps
    flat shift BC: setup WNS 870.3 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

Every session passes. The worst setup at SS is inside the bank
(``u_fetch_queue.issue_entry[0]`` to ``fetch_tile[27]`` in ``u_bank0`` and
``u_bank1``, +6.5 ps, the bank's own worst path in its sign-off too); the
worst hold at FF is ``u_axi_read_port.fill_valid[1]`` (+8.7 ps).

Bank port groups at SS, worst of the four copies (the setup and hold
through the group's pins, and the delay outside the bank as the bank's
constraints count it):

::

    worst of 4        setup       hold port delay
    req_*             190.0      170.3      283.6
    fill_*            115.3      153.0      269.3
    fetch_ready        25.7      116.2      598.9
    mc_grant          463.0      145.0      174.0
    ack_*             417.7       78.5      113.5
    fetch_*            92.5       84.2      610.5
    mc_req_*           39.5       71.6      699.6
    mc_beat_*         139.0       88.8      575.3

``mc_req_*`` went from -11.1 ps to +39.5 ps: 28 ps from the skew, the rest
from the repair, which no longer spent itself on those paths.

Sign-off
--------

The first ``signoff run --record`` on this layout (4 jobs) failed
``levels`` alone, since the bank's run beside it had judged another copy
of the bank's stream (the same layout, written at another time)::

    fail brc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL brc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Without the bank's run, the top's power counted its own cells alone
(7.45 mW), and those figures were not kept. ``signoff run
signoff/brc_bank.toml --release`` on this build's bank then said
``SIGNOFF PASS brc_bank``, its folder took the bank run's place, and
``signoff run --record`` ran again on 14 jobs:

::

    SIGNOFF PASS brc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are now the project's record (``runs/signoff.csv``): setup
+9.1 ps at SS, hold +9.7 ps at FF, 200.8 mW for the combiner at the
sustained workload (193.3 mW of it the four banks' own runs), static IR
drop 1.84% (VDD, at ``u_bank3``) and 1.80% (VSS, at ``u_bank2``) against
the top's 2%, 2,869.8 um2 of cells, 15,478 cells at synthesis. The drc
check ran its deck on 130 of the die's 648 windows, as it does on every
run.

Its timing, the same in both runs:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - setup, func
     - +9.1 ps (``gen_leaf[1]`` request register into the crossbar's
       ``turn_row``)
     - +121.5 ps
     - +162.4 ps
   * - hold, func
     - +24.7 ps
     - +17.7 ps
     - +9.7 ps
   * - port registers from the mean
     - 36.7 ps (limit 47.15)
     - 27.8 ps
     - 22.8 ps

The clock slew is 38.9 ps at worst (limit 60 at TT), and the top's
registers are clocked at a mean of 412.3 ps at SS and 257.2 ps at FF. The
mutant draw caught 28 of 30 and 16 of 20, with the survivors of the eighth
pass (numbers 6, 11, 91, 100, 105 and 108).

``signoff run --release`` at each level, in the same clone::

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These databases are release 1.2.

Own checks
----------

``make -k scan-flush-top reset-x-top layout-top`` with the bank's stamps
held: scan flush, reset X and the layout check pass (the top's cells take
2,941 um2 with taps, 14.22% of the area outside the banks; SLVT 9.5% of
20,357 cells). The bank's own checks are those of ``bank_route_9``, on the
same netlist. Flat timing passes (above).

Hand-off
--------

``make handoff pin-order`` on this build, with the bank's stamps held, built
every view and passed every read-back check (timing views of both modes at
both levels, abstracts, streams and the eight-combiner array) in 8 minutes.
``doc/pin_order.rst`` changed only in the top database's hash.

Not run
-------

* One ``make signoff`` from an empty folder at commit 19e09d6. This layout
  was built by hand on a copy of ``top_route_9a``'s build folder; the
  unattended make of the same pass ran at ed41a1b (``top_route_9``).
* The bank's input pin slews were not measured on this layout.
