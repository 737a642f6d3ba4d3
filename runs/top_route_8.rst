Top, eighth pass: bank output margin in the flow
================================================

The top built in a clean clone of commit bb908cd on the bank of
``bank_route_8``, copied with its build folder. ``make -k -j2 signoff
NUM_CORES=10 JOBS=4`` ran the bank's sign-off again (``SIGNOFF PASS
brc_bank``) and the top from synthesis to the end of global routing, routing
and the start of the repair stage, which then stopped with ODB-0440. The
repair stage's second round of hold delay cells took the first round's
names, so ``dbNet_create`` returned no net::

    hold at u_axi_read_port.fill_valid[3]$_SDFF_PN0_/D: delay cell before _24764_/A, 247.6 ps of setup there
    [ERROR ODB-0440] Attempt to connect iterm _24764_/B to a null net

The names now run on across rounds (commit 5277c97). The stage stamps of
both levels hash ``eco.tcl``, so the fix would have run the bank's repair
stage again. It was not: ``make top-gds NUM_CORES=14 -o
build/brc_bank/eco.stamp -o build/brc_bank/vt.stamp -o
build/brc_bank/final.stamp`` reran the top from its repair stage on 14
threads, with the bank's stages held. The bank's own repair stage never
reached a second round (it would have stopped the same way), so the fix
does not change the bank. This top was therefore not built by one
unattended make.

.. image:: top_route_8.png

Changes
-------

* The top's flow constraints add 3% to the banks' late arcs (about 12 ps on
  a 417 ps clock-to-output arc), which turned out to have no effect (see
  Sign-off). In ``top_route_8a`` the views timed
  ``u_bank2/mc_req_valid`` into the response root 9.7 ps early against flat
  timing, and flat timing missed by 7.7 ps there. Sign-off's constraints
  are unchanged.
* The RTL and the bank clock pin buffers of ``top_route_8a``.

Flow
----

::

    after_tree: banks' registers 402.2 ps, top's registers 372.6 ps, goal 424.2 ps
    after_tree: u_bank2 at 177.2 ps
    after_tree: top's registers 424.2 ps

    stage            worst setup   worst hold
    tree                 +0.1         -29.0
    global route         -1.2         -28.5
    repair, start       -14.6         -12.8
    repair, end         +20.2          -4.7
    final                +8.8          +7.3

The hold misses at the tree stage and global route are the
``fill_valid`` registers of the AXI read port. Their input paths from
``axi_rid[4:3]`` (two gates) and through the outstanding lookup share the
last gate, so a buffer at the register's input would cost the lookup's
setup. The repair stage puts delay cells in front of the other gate inputs,
in two rounds::

    hold at u_axi_read_port.fill_valid[1]$_SDFF_PN0_/D: delay cell before _18890_/A, 243.8 ps of setup there
    hold at u_axi_read_port.fill_valid[3]$_SDFF_PN0_/D: delay cell before _24764_/B, 246.6 ps of setup there

The threshold-voltage stage swapped 109 drivers. The flow's figures
include its 3% margin on the banks' arcs.

Sign-off
--------

``signoff run --record`` (the first sign-off on this layout, whose figures
differ from the record) failed ``clocks`` alone. The figures were not
copied into the project's record, which keeps those of ``top_route_7``::

    fail slew/func/TT: 88.745 ps (at most 60), u_axi_read_port.outstanding[31]$_SDFF_PN0_/CLK; 1 of 3214 pins over
    SIGNOFF FAIL brc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed (timing at every corner, IR, routing, DRC, LVS,
power, coverage, mutants, gate-level simulation). The register's clock net was not read. Sign-off's timing gives
setup +3.8 ps at SS, on ``u_bank2/mc_req_valid`` into
``u_response_root.credit[1]``, and hold +3.5 ps at FF on
``leaf_req_tile[2]``. The margin did nothing. OpenSTA applies no
``set_timing_derate -cell_delay`` to the arcs of the bank's timing model,
whether the derate names the instances or the library cell. A probe on
this layout read the same arc with and without it::

     408.8  586.2 ^ u_bank2/mc_req_valid (brc_bank)
     408.8  586.2 ^ u_bank2/mc_req_valid (brc_bank)

The derate is taken out of the flow's constraints again, which leaves the
flow as it ran here. The flow's own timing of this path reads +11.7 ps,
7.9 ps more than sign-off's, which was not looked into.

Flat timing
-----------

``make own-checks`` (with the same three bank stamps held) passed the scan
flush, reset X and layout checks at both levels, and flat timing failed 3
of 4 sessions::

    flat func WC: setup WNS -6.1 ps, TNS -12.8 ps; hold WNS -9.5 ps, TNS -51.3 ps
    flat func BC: setup WNS 153.2 ps, TNS 0.0 ps; hold WNS -15.9 ps, TNS -601.5 ps
    flat shift BC: setup WNS 870.3 ps, TNS 0.0 ps; hold WNS -5.2 ps, TNS -9.8 ps
    flat shift WC: setup WNS 799.9 ps, TNS 0.0 ps; hold WNS 31.0 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_7
     - top_route_8a
     - this run
   * - flat setup, func SS
     - -6.2 ps (AXI gate), -0.4 ps (``mc_req_*``)
     - -7.7 ps (``mc_req_*``)
     - -6.1 ps (``u_response_root.credit[1]``, ``mc_req_*``)
   * - flat hold, func FF
     - +1.0 ps
     - +2.4 ps
     - -15.9 ps (``leaf_req_tile`` into the leaf stations)
   * - flat hold, shift FF
     - passes
     - passes
     - -5.2 ps (``fill_valid[2]``)
   * - banks' register means, SS
     - 410.3 to 425.0 ps
     - 385.0 to 418.9 ps
     - 393.3 to 422.9 ps

The margin on the banks' arcs did not close ``mc_req_*``: the response
root's credit and spacing registers still miss by up to 6.1 ps. The new
hold misses are on inputs that flat timing counts from the mean of all
registers, where the top's sign-off counts from the top's own. In this run
the top's registers ended later than the banks', so that reference lies
earlier than the top's and the leaf stations' input registers lose hold.
In ``top_route_7`` the top ended 17 to 32 ps ahead of the banks and the
same reference cost setup instead. The tree stage's estimate puts the top's
registers 22 ps after the banks', and the routed layout moves that by ±20 ps
from run to run, so neither side closes without measuring the means on the
routed layout and moving the top's tree once more.
