Top, fifteenth pass: the RTL with the fairness hold, the tree's order and the test-mode resets
=============================================================================================

The top was built four times on the bank of ``bank_route_12``, each by
``make top-gds NUM_CORES=13`` in a worktree that shares that build folder.
The first three stopped at the global route and each decided a change.
Attempts 12d to 12j ran the stages after the repair stage again on the
fourth build's repair-stage database, with ``make top-gds`` and ``-o`` on
the bank's final databases and the top's floorplan stamp (12h and 12j with
``NUM_CORES=14``, 12i with ``NUM_CORES=12``).

Attempts
--------

**12a, commit 7eabd90** (the fairness patch's third revision as RTL). At
the clock tree the hold match, taken from the leaf ports into the
crossbar's ``hold_force`` registers, missed setup::

    Startpoint: leaf_req_tile[32] (input port clocked by core_clk)
    Endpoint: u_request_crossbar.gen_bank[3].hold_in_force$_SDFF_PN0_
                          380.0  828.4 ^ input external delay
    ...                                  (4:1 select of the hold tiles, 30-bit compare, 16:1 select)
                            1437.3   data arrival time
                            -187.4   slack (VIOLATED)

The global route's repair left -198.7 ps there, and its last incremental
route stopped with congestion (GRT-0116). The ECO's top had missed by
225.3 ps at the same registers (``top_eco_trial_10``). Commit 38fb973
registers each row's match with all four hold tiles beside its leaf
station, in the same edge as the request, and the crossbar selects the
holder's match from registers (Specification, section Fairness hold).
The bench's twelve runs gave the same figures before and after.

**12b, commit 38fb973.** Setup -0.5 ps and hold -45.0 ps at the clock
tree (flow margins), but the global route ended with overflow after its
30 congestion iterations and stopped::

    M2              565161        174714           30.91%             2 /  0 /  3
    M4              559108        184691           33.03%             1 /  0 /  8
    M6              337635         50849           15.06%             2 /  0 / 15
    Total          3444087        705635           20.49%             5 /  1 / 27
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lies at the north strip's mouths on the spine's two north
corners (x about 151 and 201 um, y 143 to 175 um), where the branch
stations' buses and the four hold tiles (120 wires to each side) leave
the spine. Commit 44d3eb7 gives every global route of the top
``-allow_congestion`` and leaves the overflow to the detailed router.

**12c, commit 44d3eb7.** The global route ran through, but
``repair_antennas``, which finds no diode on the platform, dropped the
routes of the congested global route, and the next estimate stopped::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A session that stopped after each command showed the routes there before
``repair_antennas`` and gone after it. Commit 0858967 makes it a no-op at
the top.

**12, commit 0858967**, 21:17 onwards, with ``-o
build/brc_bank/floorplan.stamp`` (see ``bank_route_12``). The placement
repeated 12b's (same slacks at the tree). The global route ended with the
same 27 overflowing edges; its repair left setup at -4.98 ps on the
flow's margins (``u_bank1/fetch_ready``) and hold at -17.3 ps, on AXI
input paths whose setup left no room for a buffer at the driver
(``axi_rid[4]`` to ``u_axi_read_port.fill_valid[2]``, hold -17.3 ps and
setup +6.5 ps with the flow's margins). The detailed router went from
12,793 violations after its first pass to 1 after 64, a short of
``net3609`` with ``u_bank0`` on M6 at the bank's north-east corner::

    violation type: Short
        srcs: net:net3609 inst:u_bank0
        bbox = (151.2850, 140.7360) - (151.5780, 140.7680) on Layer M6

``net3609`` runs from a buffer in the strip west of the spine
(``place3610``, 144.5, 149.3 um) to five cells in the spine, and its guide
crosses the bank's corner, where the global route overflowed.

In the repair stage the per-pin hold repair put delay cells in front of
the AXI paths' short inputs::

    hold at u_axi_read_port.fill_valid[2]$_SDFF_PN0_/D: delay cell before _21653_/A, 231.1 ps of setup there

The same short stood after the repair stage's 64 iterations (the flow's
final figures: setup +12.6 ps, hold +5.4 ps), so the layout went on from
the repair stage's database through a new route-fix stage, in four forms,
each run by ``make top-gds`` with ``-o`` on the bank's final databases and
the top's floorplan stamp.

**12d, commit 1d2f2c8.** Only ``net3609`` lost its wire and guides. The
router, which reroutes every net in its first pass on a database read from
disk, stopped ten minutes in::

    [ERROR DRT-1231] Pin u_request_crossbar.gen_hold_tile\[3\].tile\[26\]$_DFF_P_/SE does not have access point

**12e, commit c21cbdf.** Every signal net routed again on its guides, fill
removed, as in the repair stage: 12,898 violations after the first pass,
0 after the seventh (46 minutes). Sign-off and flat timing then found
``net3609`` open, since the incremental global route had given it no
guide::

    FAIL  parasitics   0 of 3 items passed, 276 s
            fail SS: 1 of 25847 loaded nets have no or partial parasitics (unrouted or open?): net3609
    FAIL  routing      5 of 6 items passed, 616 s
            fail opens: 1 of 25852 signal nets open: net3609 (_16619_/A on M1 at 175.743 144.855 um does not reach place3610/Y)
    FAIL  clocks       15 of 16 items passed, 857 s
            fail port_skew/func/SS/core_clk: 0.049366 ns (at most 0.04715), gen_leaf[11].u_leaf_station.req_slice[1]$_DFF_P_/CLK at 0.4406, mean 0.3912; 9 of 1952 port registers over

Flat timing failed every session on ``place3610/Y`` without parasitics, and
the shift session at SS also on ``scan_en``::

    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup -245.8 ps, hold 53.5 ps

The nine late port registers are leaf station 11's request registers,
behind their clock gate's own tree (a root buffer and four leaf buffers,
all BUFx12 LVT), 43.7 to 49.4 ps after the mean. The scan-enable path runs
through a chain of about 30 BUFx16f and BUFx24 buffers with about 50 SE
pins each (``load_slew5515`` to ``load_slew5486``), 3.1 ns from the port
to ``gen_leaf[15].u_leaf_station.leaf_rsp_tile[31]``.

**12f, commits c8972d2 and b0e6558.** A trial session showed that the
incremental global route gives guides to a net created again, and none to
one whose wire and guides were destroyed or whose pins were disconnected
and connected again. The stage now creates the shorted net again under its
name (32 guides, clear of the bank's corner); the routing went from 13,080
violations to 0 in six passes. The threshold-voltage stage now swaps the
clock buffers of late port registers to SLVT: the five buffers of leaf
station 11's request tree, after which the flow measured the port
registers within 43.2 ps of the mean. ``signoff run signoff/brc_top.toml
-j 8 --record`` at commit b0e6558::

    SIGNOFF PASS brc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +12.4 ps and hold +10.0 ps. Flat timing passed three sessions
and failed the shift session at SS on ``scan_en``::

    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup -232.8 ps, hold 52.4 ps
    FLAT TIMING FAIL shift WC: 1 failures

A budget of 1.5 ns for ``scan_en`` passed flat timing (+267.2 ps) but
failed sign-off's sdc check, which holds every shift-mode input delay to
at least 2 ns, so it was dropped::

    FAIL  sdc          22 of 23 items passed, 441 s
            fail input_delay/shift: scan_en: [0, 1.5] ns against the mean clock arrival at SS (min at most 0, max at least 2)

**12, commit 2fd165d.** The route-fix stage also builds the top's
scan-enable net again as a tree (``SCAN_ENABLE_TREE``): the 80 buffers
behind ``input4251`` were taken out and the 3,690 loads (3,638 scan flops'
and 48 clock gates' SE pins, the four banks' ``scan_en``) driven through
122 BUFx12, 12 BUFx16f and 2 BUFx24, with the root net created again too::

    scan enable tree: 80 buffers and 3690 loads behind input4251
    scan enable tree: level 1, 122 BUFx12_ASAP7_75t_R
    scan enable tree: level 2, 12 BUFx16f_ASAP7_75t_R
    scan enable tree: level 3, 2 BUFx24_ASAP7_75t_R

The detailed routing of the route-fix stage took 40 minutes, from 12,958
violations after the first pass to 0 after the eighth. The threshold-voltage stage
swapped 10 cells, among them the port's input buffer ``input4251`` to SLVT
for the tree's root net, which still left::

    vt eco: slew 575.9 ps at scan_enable_3_2/A: input4251 is SLVT already, left
    vt eco: slew 369.5 ps at scan_enable_3_1/A: input4251 is SLVT already, left

Flat timing passed every session, ``scan_en`` with room to spare::

    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup 726.6 ps, hold 254.9 ps
    flat func WC: setup WNS 7.6 ps, TNS 0.0 ps; hold WNS 13.5 ps, TNS 0.0 ps
    flat func BC: setup WNS 187.5 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps
    FLAT TIMING PASS

Sign-off (``-j 10``) failed the electrical check on those slews, and was
stopped after its first 13 checks (the others passed)::

    FAIL  electrical   7 of 13 items passed, 73 s
            fail slew/func/SS: 3 pins over; worst scan_enable_3_2/A 0.5759 ns (at most 0.32), scan_enable_3_1/A 0.3695 ns (at most 0.32)

The port's input buffer, a BUFx12 at the west edge, drives the two upper
buffers, each at the middle of its half of the die. Commit b768af5 runs
``repair_design`` on the tree's nets alone after building it (every other
net held by ``dont_touch``); in a trial on the repair stage's database it
found the three nets over the limit and inserted four buffers.

**12h, commit b768af5.** The tree's three nets over the limit got four
buffers; the route-fix stage's routing went from 12,966 violations after
its first pass to 0 after its sixth. Flat timing (``make flat-timing
FLAT_JOBS=4`` at commit 6a79eb5, which differs from b768af5 in documents
and a comment) passed every session::

    flat func WC: setup WNS 9.4 ps, TNS 0.0 ps; hold WNS 11.1 ps, TNS 0.0 ps
    flat func BC: setup WNS 187.2 ps, TNS 0.0 ps; hold WNS 3.6 ps, TNS 0.0 ps
    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup 704.2 ps, hold 163.8 ps
    FLAT TIMING PASS

``signoff run signoff/brc_top.toml -j 10 --record`` at commit 6a79eb5
failed two checks and passed the other 27::

    FAIL  electrical   11 of 13 items passed, 64 s
            fail slew/func/SS: 1 pins over; worst _30409_/B 0.3211 ns (at most 0.32)
    FAIL  levels       0 of 1 items passed, 0 s
            fail brc_bank: no run of its own has judged this GDS; see 'signoff help levels'

The levels check reads the bank's sign-off from the same build folder,
which held none; ``signoff run signoff/brc_bank.toml -j 6 --record`` there
then passed (28 checks) on the same bank stream. The slew is on the 120 um
net of the input buffer ``input4192`` (``leaf_req_tile[468]``, at the
north edge) to four XOR gates in the spine and a hold buffer. Extracted,
the repair stage's routing already had 319.6 ps there (the repair stage
repairs slew before its hold buffers and its own routing), the route-fix
stage's routing 346.5 ps, and SLVT on the buffer left 321.1 ps. Commit
78de29d extracts the repair stage's routing in the route-fix stage and
repairs it for slew with the repair stage's 10% margin before the reroute.
Its first run put the changes ahead of the incremental global route, which
gives guides only to nets changed after it starts, and was stopped before
detailed routing; commit 76016cb moves them and stops the stage if any net
of two pins or more has no guide.

**12i, commit 76016cb.** The slew repair resized 4 cells and inserted 8
buffers, but the route-fix stage had no dont-use list, and the buffers
were HB1xp67 hold cells (``wire7403``, ``wire7409``). The
threshold-voltage stage's extraction read setup -84.4 ps, and::

    vt eco: slew 566.9 ps at gen_branch[0].u_branch_station.out_data[31]$_DFF_P_/D: wire7403 HB1xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_SL
    vt eco: slew 406.5 ps at gen_branch[0].u_branch_station.out_data[31]$_DFF_P_/D: wire7403 is SLVT already, left

It was not signed off. Commit d0e32d3 gives the stage the flow's
dont-use list.

**12j, commit d0e32d3.** The slew repair on the repair stage's routing
resized 4 cells and inserted 5 buffers in 8 nets (two of them on the
``scan_en`` root net ahead of the tree); the tree's repair inserted 4
buffers in 3 nets. The route-fix stage's routing went from 13,029
violations after its first pass to 0 after its seventh. The
threshold-voltage stage swapped 6 cells (leaf station 11's five request
clock buffers and ``place3098``) and left::

    vt eco: port registers within 43.5 ps of the mean arrival at SS (limit 47.15 ps)
    vt eco: slew 310.2 ps at gen_branch[0].u_branch_station.out_tile[1]$_DFF_P_/D: place3098 is SLVT already, left

``_30409_/B``, 346.5 ps in 12h before the swaps, is no longer among the
pins over the flow's 304 ps.

Result
------

The layout of 12j (top at commit d0e32d3, on the bank of
``bank_route_12``) is this pass's result. It passes sign-off at both
levels, flat timing in all four sessions and the own checks.

.. image:: top_route_12.png

The picture is ``reports/6_final.png`` of ``make top-report
REPORT_STAGE=6_final`` on that layout, reduced to 64 colours.

``signoff run signoff/brc_top.toml -j 10 --record`` at commit d0e32d3,
16:35 to 16:58, with the bank's sign-off of the same build folder
(``signoff run signoff/brc_bank.toml -j 6 --record`` at commit 6a79eb5:
``SIGNOFF PASS brc_bank``, 28 checks, on the bank stream of
``bank_route_12``)::

    PASS  electrical   13 of 13 items passed, 74 s
            slew/func/SS 0 pins over; worst gen_branch[0].u_branch_station.out_tile[1]$_DFF_P_/D 0.3102 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 76 s
            setup/func/SS 0.010859 ns, gen_leaf[14].u_leaf_station.req_tile[0]$_DFF_P_/QN to u_request_crossbar.gen_bank[1].pointer[1]$_SDFFE_PN0P_/D
            hold/func/FF 0.009874 ns, gen_branch[0].u_branch_station.out_data[9]$_DFF_P_/QN to gen_branch[1].u_branch_station.out_last$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed, 357 s
            port_skew/func/SS/core_clk 0.043462 ns (at most 0.04715); 0 of 1952 port registers over
    PASS  drc          3 of 3 items passed, 944 s
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 953 s
            note: survivors 6 and 12 (all), 92, 101, 106 and 109 (control), as listed in the README
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS brc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make flat-timing FLAT_JOBS=4`` (with ``-o`` on both levels' final
databases) at commit d0e32d3::

    flat func WC: setup WNS 10.9 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
    flat func BC: setup WNS 178.4 ps, TNS 0.0 ps; hold WNS 3.3 ps, TNS 0.0 ps
    flat shift WC: 23053 registers, 0 unclocked; 0 unconstrained endpoints
    flat shift WC: scan_en to the SE pins of 792 clock gates, setup 1597.6 ps, hold 345.4 ps
    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup 695.8 ps, hold 169.2 ps
    flat shift BC: scan_en to the SE pins of 22946 scan flops, setup 1409.4 ps, hold 100.6 ps
    FLAT TIMING PASS

The longest ``scan_en`` path runs 2.11 ns from the port, through the
tree's three levels and ``u_bank3``'s own chain of 13 cells, to
``u_bank3/u_lookup.committed_tag[18]``'s SE pin.

``make -k scan-flush-bank scan-flush-top reset-x-bank reset-x-top
layout-bank layout-top`` (same ``-o``) at commit d0e32d3::

    SCAN FLUSH PASS (brc_bank)
    SCAN FLUSH PASS (brc_top)
    RESET X PASS (brc_bank)
    RESET X PASS (brc_top)
    LAYOUT CHECK PASS brc_bank
    LAYOUT CHECK PASS brc_top

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``top_route_11``)
     - 12f
     - This run (12j)
   * - cells at synthesis
     - 15,478
     - 19,122
     - 19,122
   * - setup at SS, sign-off
     - +6.9 ps
     - +12.4 ps
     - +10.9 ps
   * - hold at FF, sign-off
     - +9.0 ps
     - +10.0 ps
     - +9.9 ps
   * - port skew at SS
     - not recorded here
     - 43.2 ps
     - 43.5 ps (limit 47.15 ps)
   * - clock slew at TT
     - not recorded here
     - 38.1 ps
     - 38.9 ps
   * - static IR drop, VDD and VSS
     - 1.84%, 1.80%
     - 1.84%, 1.80%
     - 1.84%, 1.80%
   * - power, whole combiner
     - 200.8 mW
     - 202.5 mW
     - 202.5 mW
   * - SLVT share of top cells
     - 8.5%
     - 10.3%
     - 10.2% (2,503 of 24,422)
   * - flat timing
     - passes
     - fails shift at SS on ``scan_en`` (-232.8 ps)
     - passes (``scan_en`` +695.8 ps)
