Top, ninth pass, first layout: flat-timing margins in the flow
=============================================================

The top built in a clean clone of commit ed41a1b, on the bank of
``bank_route_8`` copied with its build folder, by ``make top-gds
NUM_CORES=5`` with the bank's ten stage stamps held (``-o``), since the
bank's scripts differ from that build's in comments only. This is a hand
step, and the layout is a trial of the flow change, not the project's
result. ``make -k -j2 signoff`` from an empty build folder at the same
commit ran beside it (``bank_route_9``, ``top_route_9``).

.. image:: top_route_9a.png

Changes
-------

* The top's flow constraints repair the hold of the leaf and AXI inputs as
  if they changed 25 ps earlier. Flat timing counts the top's port budgets
  from the mean of all registers, which lay 18.9 ps (SS) and 20.7 ps (FF)
  before the top's own in ``top_route_8``.
* The 321 registers that paths out of the banks reach get 20 ps more setup
  uncertainty in the flow (48 ps in place of 28; their hold uncertainty is
  set again to 8 ps, since a pin's uncertainty replaces the clock's). In
  ``top_route_8`` the path from ``u_bank2/mc_req_valid`` into
  ``u_response_root.credit[1]`` read +11.7 ps in the flow, +3.8 ps in
  sign-off and -6.1 ps in flat timing. Sign-off's constraints are unchanged.
* After the tree, a register that the tree builder left on a net that also
  drives tree buffers is moved to the nearest leaf net. Here that moved two
  registers::

    trunk register gen_leaf\[13\].u_leaf_station.leaf_ack_retry$_SDFF_PN0_: moved from clknet_3_7_0_core_clk_regs to clknet_leaf_54_core_clk_regs, 9.1 um from its driver
    trunk register u_axi_read_port.outstanding\[27\]$_SDFF_PN0_: moved from clknet_3_0_0_core_clk_regs to clknet_leaf_63_core_clk_regs, 4.8 um from its driver

Flow
----

::

    after_tree: banks' registers 396.9 ps, top's registers 370.2 ps, goal 418.9 ps
    after_tree: top's registers 422.1 ps

    stage            worst setup   worst hold
    tree                 -0.2         -86.7
    global route          0.0         -35.7
    repair, start       -21.3         -31.7
    final               -21.0          +7.0

The flow's figures include its margins. The hold misses before the repair
stage are the AXI read port's ``fill_slot`` and ``fill_valid`` registers
behind ``axi_rid``, whose hold now has the 25 ps margin; the repair stage's
delay cells before the short gate inputs mended them, in two rounds (six
cells). The final setup miss is ``u_response_root.spacing[3]``, whose path
from a bank's ``mc_req`` the repair could not shorten by the 20 ps margin.
The threshold-voltage stage swapped 101 drivers.

Sign-off
--------

``signoff run signoff/brc_top.toml -j 4`` (its own ``--out``) was stopped
after 24 of its checks, by a stop meant for the flat-timing make beside it,
so it gave no verdict. Of those 24 it passed clocks (the register on the
trunk net is gone) and failed slack alone::

    fail setup/func/SS: -0.003932 ns (at least 0), gen_leaf[8].u_leaf_station.req_tile[0]$_DFF_P_/QN to u_request_crossbar.gen_bank[1].turn_row[1]$_SDFFE_PN0P_/D; 2 of 3974 endpoints miss, by 0.004906 ns in all

That path runs from a leaf station's gated request register, clocked 73 ps
after the crossbar's ``turn_row`` registers, through the crossbar's
arbiter; it did not bind in ``top_route_8``.

Flat timing
-----------

``make flat-timing`` started to rebuild the bank, whose stamps were held
for the top's make only, and was stopped. The flat-timing script then ran
by hand with the make target's settings::

    flat func WC: setup WNS -11.1 ps, TNS -22.4 ps; hold WNS -7.8 ps, TNS -7.8 ps
    flat func BC: setup WNS 166.7 ps, TNS 0.0 ps; hold WNS -18.2 ps, TNS -18.2 ps
    flat shift WC: setup WNS 799.9 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps
    flat shift BC: setup WNS 870.3 ps, TNS 0.0 ps; hold WNS -12.8 ps, TNS -12.8 ps

* The leaf and AXI inputs' hold, which failed by 15.9 ps and 10.3 ps in
  ``top_route_8``, passes: the next hold endpoints at FF have +1.3 ps
  (``leaf_rsp_tile[7]``'s scan input) and +5.5 ps (``fill_data[1]``).
* Every hold miss is one path, ``scan_in[21]`` into
  ``gen_leaf[3].u_leaf_station.leaf_ack_retry``'s scan input, an input
  that the margin did not cover (-18.2 ps at FF).
* Setup misses at SS: ``u_response_root.spacing[3]`` -11.1 ps from
  ``u_bank2``'s ``mc_req``, the crossbar's ``turn_row[1]`` -3.9 ps (as in
  sign-off), ``credit[5]`` -2.0 ps and ``credit[15]`` -1.4 ps.

Bank port groups at SS, worst of the four copies:

::

    worst of 4        setup       hold port delay
    req_*             191.8      179.8      292.9
    fill_*             98.9      152.8      285.2
    fetch_ready        32.9      113.6      590.1
    mc_grant          462.6      155.8      174.0
    ack_*             415.4       69.0      101.2
    fetch_*            81.4       83.1      621.8
    mc_req_*          -11.1       91.4      748.7
    mc_beat_*         141.7       76.9      575.3

What followed
-------------

Commit 19e09d6 gives the response root's credit, spacing and pointer
registers a tree buffer of their own, about 20 ps later (useful skew), and
extends the input hold margin to the core_clk scan inputs and
``core_rst_n``. ``top_route_9b`` is that flow on this placement's inputs.

Not run
-------

The own scan flush, reset X and layout checks, and the mutant draw's
comparison with the earlier pass, were not run on this layout.
