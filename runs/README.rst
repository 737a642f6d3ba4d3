Runs
====

Each row is one run that decided something. Slack is in the functional
mode at the slow corner (setup) and the fast corner (hold), in ps, from
the project's own constraints. Before the clock tree is built the clocks
are ideal, so hold there is only a first look. Overflow is global-routing
overflow, and area is standard-cell and SRAM area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `bank_place_1 <bank_place_1.rst>`_
     - ``brc_bank``
     - global and detailed placement
     - +1.5
     - 0
     - -0.5
     - 0
     - not routed
     - 4,647 um2 (46.1%)
   * - `bank_place_2 <bank_place_2.rst>`_
     - ``brc_bank``
     - global and detailed placement
     - +4.7
     - 0
     - -0.2
     - 0
     - not routed
     - 5,094 um2 (50.5%)
   * - `top_place_1 <top_place_1.rst>`_
     - ``brc_top``
     - global and detailed placement
     - -0.7 (-3,699 on the ring reset crossing)
     - -0.7
     - -2.0
     - 0
     - not routed
     - 2,667 um2 (12.8% of the area outside the banks)
   * - `top_place_2 <top_place_2.rst>`_
     - ``brc_top``
     - global and detailed placement
     - +1.0
     - 0
     - -0.5
     - 0
     - not routed
     - 2,684 um2 of top cells; 70.9% with the banks

   * - `bank_route_1 <bank_route_1.rst>`_
     - ``brc_bank``
     - global route after the tree and repair
     - -13.3
     - -13.3
     - +7.7
     - 0
     - not routed
     - 5,672 um2 (56.2%)
   * - `bank_route_1 <bank_route_1.rst>`_
     - ``brc_bank``
     - detailed route, extracted
     - +0.4
     - 0
     - +3.8
     - 0
     - 0 in the router; 963 in the deck, and 5 wires missing from the GDS
     - 5,672 um2 (56.2%)
   * - `top_route_1 <top_route_1.rst>`_
     - ``brc_top``
     - detailed route, extracted
     - -104.3
     - -5,166.7
     - -11.8 (sign-off, one corner a session: -3.6)
     - 0
     - 0 in the router; deck not run
     - 23,954 top cells; 72% with the banks
   * - `bank_route_2 <bank_route_2.rst>`_
     - ``brc_bank``
     - global route after the tree and repair (flow constraints)
     - -3.1
     - 
     - -0.6
     - 0
     - not routed
     - 5,708 um2 (56.6%)
   * - `bank_route_2 <bank_route_2.rst>`_
     - ``brc_bank``
     - detailed route, extracted; sign-off
     - -12.7
     - -25.1
     - -7.9
     - 0
     - 0 in the router, routing check and deck
     - 5,708 um2 (56.6%)
   * - `top_route_2 <top_route_2.rst>`_
     - ``brc_top``
     - detailed route, extracted; sign-off
     - -91.2
     - -2,380.6
     - -51.9 (sign-off, one corner a session: -31.6)
     - 0
     - 0 in the router; 475 in the deck (M7.W.2)
     - 21,528 top cells; 72% with the banks
   * - `bank_route_3 <bank_route_3.rst>`_
     - ``brc_bank``
     - global route after the tree and repair (flow constraints)
     - -37.2
     - -1,335.2
     - +10.1
     - 0
     - not routed
     - 5,401 um2 (53.0%)
   * - `bank_route_3 <bank_route_3.rst>`_
     - ``brc_bank``
     - detailed route, extracted; sign-off (repair stage not applied)
     - -35.2
     - -1,155
     - +5.6
     - 0
     - 0 in the router, routing check and deck
     - 5,401 um2 (53.0%)
   * - `top_route_3 <top_route_3.rst>`_
     - ``brc_top``
     - global route after the tree and repair (flow constraints)
     - -55.4
     - -119.0
     - -13.7
     - 0
     - not routed
     - 44,102 um2 with the banks (71%)
   * - `top_route_3 <top_route_3.rst>`_
     - ``brc_top``
     - detailed route, extracted; sign-off (repair stage not run)
     - -36.5
     - -244.5
     - -24.3
     - 0
     - 5 in the router and the routing check
     - 2,864 um2 of top cells (13.85% outside the banks); 72% with the banks
   * - `bank_route_4 <bank_route_4.rst>`_
     - ``brc_bank``
     - global route after the tree and repair (flow constraints)
     - -26.6
     - -337.4
     - +10.0
     - 0
     - not routed
     - 5,444 um2 (53.4%)
   * - `bank_route_4 <bank_route_4.rst>`_
     - ``brc_bank``
     - repair stage, all nets routed again; sign-off
     - -16.1
     - -223.8
     - +9.5
     - 0
     - 0 in the router, routing check and deck
     - 5,446 um2 (53.4%)
   * - `top_route_4 <top_route_4.rst>`_
     - ``brc_top``
     - global route after the tree and repair (flow constraints)
     - -47.8
     - -311.7
     - -38.8
     - 0
     - not routed
     - 44,137 um2 with the banks (72%)
   * - `top_route_4 <top_route_4.rst>`_
     - ``brc_top``
     - repair stage, all nets routed again; sign-off
     - -47.7
     - -93.6
     - -24.3
     - 0
     - 0 in the router, routing check and deck
     - 2,886 um2 of top cells (13.96% outside the banks); 72% with the banks
   * - `bank_route_5 <bank_route_5.rst>`_
     - ``brc_bank``
     - repair stage with margins, all nets routed again; sign-off
     - -48.9
     - -526.3
     - +9.6
     - 0
     - 0 in the router, routing check and deck
     - 5,390 um2 (53.4%)
   * - `bank_route_6 <bank_route_6.rst>`_
     - ``brc_bank``
     - repair stage, hold repair with plain buffers; sign-off
     - -12.3
     - -149.5
     - +9.5
     - 0
     - 0 in the router, routing check and deck
     - 5,389 um2 (53.4%)
   * - `top_route_6 <top_route_6.rst>`_
     - ``brc_top``
     - global route after the tree and repair (flow constraints)
     - -47.9
     - -175.1
     - +10.2
     - 0
     - not routed
     - 44,112 um2 with the banks (72%)
   * - `top_route_6 <top_route_6.rst>`_
     - ``brc_top``
     - repair stage, all nets routed again; sign-off
     - -33.5
     - -116.0
     - -0.03
     - 0
     - 4 in the router and the routing check; 0 in the deck
     - 2,788 um2 of top cells; 72% with the banks
   * - `bank_route_7 <bank_route_7.rst>`_
     - ``brc_bank``
     - sources to GDS by make; sign-off
     - +6.5
     - 0
     - +9.3
     - 0
     - 0
     - 5,429 um2 (53.26%)
   * - `top_route_7 <top_route_7.rst>`_
     - ``brc_top``
     - floorplan to GDS; sign-off
     - +14.7
     - 0
     - +6.4
     - 0
     - 0
     - 2,799 um2 of top cells
   * - `bank_route_8 <bank_route_8.rst>`_
     - ``brc_bank``
     - sources to GDS by make signoff from an empty folder; sign-off
     - +6.5
     - 0
     - +9.3
     - 0
     - 0
     - as bank_route_7
   * - `top_route_8a <top_route_8a.rst>`_
     - ``brc_top``
     - floorplan to GDS; flat timing, no sign-off
     - +2.0 (flow)
     - 0
     - +1.7 (flow)
     - 0
     - not run
     - not read
   * - `top_route_8 <top_route_8.rst>`_
     - ``brc_top``
     - floorplan to GDS; sign-off fails clock slew; flat timing
     - +3.8
     - 0
     - +3.5
     - 0
     - routing check passed
     - not read
   * - `bank_route_9 <bank_route_9.rst>`_
     - ``brc_bank``
     - sources to GDS by make signoff from an empty folder; sign-off
     - +6.5
     - 0
     - +9.3
     - 0
     - 0
     - as bank_route_7
   * - `top_route_9a <top_route_9a.rst>`_
     - ``brc_top``
     - floorplan to GDS on held bank stages; partial sign-off; flat timing
     - -3.9
     - -4.9
     - +1.5 (in top_route_9, the same layout)
     - 0
     - not run
     - not read
   * - `top_route_9 <top_route_9.rst>`_
     - ``brc_top``
     - make signoff from an empty folder; sign-off fails slack; flat timing
     - -3.9
     - -4.9
     - +1.5
     - 0
     - drc check passed
     - 2,870 um2 of top cells
   * - `top_route_9b <top_route_9b.rst>`_
     - ``brc_top``
     - floorplan to GDS on held bank stages; sign-off passes; flat timing passes
     - +9.1
     - 0
     - +9.7
     - 0
     - drc check passed
     - 2,870 um2 of top cells
   * - `bank_route_10 <bank_route_10.rst>`_
     - ``brc_bank``
     - sources to GDS by make signoff from an empty folder at 859cd66; sign-off
     - +6.5
     - 0
     - +9.3
     - 0
     - 0
     - as bank_route_7
   * - `top_route_10 <top_route_10.rst>`_
     - ``brc_top``
     - make signoff from an empty folder at 859cd66; sign-off fails slack and routing; flat timing
     - -8.0
     - -34.6
     - +10.1
     - 0
     - one short (routing check)
     - 2,870 um2 of top cells
   * - `top_route_10b <top_route_10b.rst>`_
     - ``brc_top``
     - floorplan to GDS at 3588599 on held bank stages; sign-off passes; flat timing passes
     - +6.9
     - 0
     - +9.0
     - 0
     - drc check passed
     - 2,900 um2 of top cells
   * - `bank_route_11 <bank_route_11.rst>`_
     - ``brc_bank``
     - sources to GDS by make signoff from an empty folder at f0addf2; sign-off passes; release 1.3
     - +6.5
     - 0
     - +9.3
     - 0
     - 0
     - as bank_route_7
   * - `top_route_11 <top_route_11.rst>`_
     - ``brc_top``
     - make signoff from an empty folder at f0addf2; sign-off passes; flat timing passes; release 1.3
     - +6.9
     - 0
     - +9.0
     - 0
     - drc check passed
     - 2,900 um2 of top cells
   * - `bank_eco_1 <bank_eco_1.rst>`_
     - ``brc_bank``
     - fairness ECO on release 1.3's routed bank, 1,444 cells added and 1,184 removed; stopped after the first routing pass
     - not timed
     - not timed
     - not timed
     - not read
     - 7,829 after the first pass
     - not measured
   * - `top_eco_trial_1 <top_eco_trial_1.rst>`_
     - ``brc_top``
     - fairness ECO on release 1.3's routed top with the frozen bank's views, outside make, 3,850 cells added; not carried to its end
     - not timed
     - not timed
     - not timed
     - not read
     - 46,606 after the first pass
     - not measured
   * - `bank_eco_2 <bank_eco_2.rst>`_
     - ``brc_bank``
     - fairness ECO on release 1.3's routed bank, 487 cells added and 156 removed; routing clean in 59 min, then the timing repair stopped the stage (RSZ-3006)
     - -988.6 (placement estimates, not traced)
     - not read
     - -33.3 (placement estimates)
     - not read
     - 0 after the third repair pass
     - not measured
   * - `bank_eco_3 <bank_eco_3.rst>`_
     - ``brc_bank``
     - fairness ECO, routed to GDS without timing repair; frozen check passes, nets rerouted 3,363 over the 2,000 target; setup fails at the new hold-tile registers' unbuffered enable
     - -947.8
     - -112,518.5
     - -5.1
     - not read
     - 0
     - 54% (design area 5,469 um2, final stage)
   * - `bank_eco_4 <bank_eco_4.rst>`_
     - ``brc_bank``
     - fairness ECO, second revision (586 cells added, 217 removed); stopped in routing to rename the new registers
     - not read
     - not read
     - not read
     - not read
     - 3,868 after the first pass
     - not measured
   * - `bank_eco_5 <bank_eco_5.rst>`_
     - ``brc_bank``
     - second revision with renamed registers; routed with no violation in 42 min, then lost: the script was edited while it ran, and make deleted the routed database
     - -56.8 (routing stage, no parasitics; not traced)
     - not read
     - -33.5 (same)
     - not read
     - 0
     - not measured
   * - `bank_eco_6 <bank_eco_6.rst>`_
     - ``brc_bank``
     - as bank_eco_5, routed with no violation in 42 min; lost again to an edit of the running script
     - not read
     - not read
     - not read
     - not read
     - 0
     - not measured
   * - `bank_eco_7 <bank_eco_7.rst>`_
     - ``brc_bank``
     - second revision: routed, repaired on extracted parasitics, routed again and streamed; SIGNOFF FAIL on setup (-3.3 ps) and one undecided equiv register; frozen check and goals pass
     - -3.3
     - -3.5
     - +9.6
     - not read
     - 0 (drc check passed)
     - 54% (design area 5,479 um2)
   * - `bank_eco_8 <bank_eco_8.rst>`_
     - ``brc_bank``
     - bank_eco_7's routing, repaired to a 10 ps setup margin, routed again and streamed; slack passes, SIGNOFF FAIL on equiv alone (1,268 undecided registers of the unchanged staging buffer)
     - +4.2
     - 0
     - +9.3
     - not read
     - 0 (drc check passed)
     - 54% (design area 5,482 um2)
   * - `bank_eco_9 <bank_eco_9.rst>`_
     - ``brc_bank``
     - new registers swapped to scan flops and stitched into the chains; routed, repaired to a 10 ps margin, routed again and streamed by make; every check passes but equiv (1,292 undecided staging registers, listed as a fault of the command), whose stand-in proof passes; own checks pass
     - +1.1
     - 0
     - +9.6
     - not read
     - 0 (drc check passed)
     - 53.81% (cells 3,801 um2, macros 1,685 um2)
   * - `top_eco_trial_2 <top_eco_trial_2.rst>`_
     - ``brc_top``
     - first revision, least-length placement; the global router stopped with GRT-0228; the hold-tile select drives 492 loads
     - -4,065.7 (placement estimates)
     - -1,014,771.8
     - -257.3
     - not reached
     - not routed
     - 73% design utilization
   * - `top_eco_trial_3 <top_eco_trial_3.rst>`_
     - ``brc_top``
     - draft of the second revision, select of the rows' next tiles; placed only, global route stopped after 20 min
     - -4,260.2 (placement estimates)
     - not read
     - not read
     - not reached
     - not routed
     - not measured
   * - `top_eco_trial_4 <top_eco_trial_4.rst>`_
     - ``brc_top``
     - second revision, per-row compares (4,506 cells added); placed only, at the least length
     - -819.4 (placement estimates)
     - -70,310.6
     - -222.9
     - not reached
     - not routed
     - 73% design utilization
   * - `top_eco_trial_5 <top_eco_trial_5.rst>`_
     - ``brc_top``
     - second revision spread to 0.70 by the global placer; the new nets alone route globally with 93,126 um and an overflow of 59 after 10 iterations
     - -724.5 (placement estimates)
     - -79,646.2
     - -202.7
     - 59 (new nets only)
     - not routed
     - 73% design utilization
   * - `top_eco_trial_6 <top_eco_trial_6.rst>`_
     - ``brc_top``
     - second revision, spread, routed with the frozen wires; stopped in the router's second pass
     - not timed
     - not timed
     - not timed
     - 199 (touched nets only, 10 iterations)
     - 27,152 after the first pass, 25,227 at half of the second
     - not measured
   * - `top_eco_trial_7 <top_eco_trial_7.rst>`_
     - ``brc_top``
     - five global routes with the frozen wires counted: second revision 13,857 overflow, third revision 4,164, with the leaf ports' pull off and layers derated by 0.10 2,048
     - not timed
     - not timed
     - not timed
     - 2,048 (frozen wires counted)
     - not routed
     - not measured
   * - `top_eco_trial_8 <top_eco_trial_8.rst>`_
     - ``brc_top``
     - third revision routed among the frozen wires; stopped in the router's second pass
     - not timed
     - not timed
     - not timed
     - 2,048 (frozen wires counted)
     - 29,253 after the first pass, 24,647 at half of the second
     - not measured
   * - `top_eco_trial_9 <top_eco_trial_9.rst>`_
     - ``brc_top``
     - third revision with every signal net routed again on the frozen placement; the stepped detailed schedule ended with 22 violations at the north-east corner of u_bank0
     - not timed
     - not timed
     - not timed
     - 30 (every net routed)
     - 20,143 after the first pass, 22 after the 21st
     - not measured
   * - `top_eco_trial_10 <top_eco_trial_10.rst>`_
     - ``brc_top``
     - third revision routed again whole with the base flow's schedule: no violation in 51 min; repair to -225.3 ps on estimates with 2,371 hold buffers; second routing not finished
     - -225.3 (repair estimates; -1,304.8 extracted before the repair)
     - -1,740.9
     - +10.0 (estimates)
     - 30 (every net routed)
     - 0 after the first routing
     - not measured
   * - `bank_route_12 <bank_route_12.rst>`_
     - ``brc_bank``
     - sources to GDS at 91ee204 (fairness hold, tree order and test-mode resets in the RTL); sign-off passes
     - +12.4
     - 0
     - +9.7
     - 0
     - 0
     - 3,713 um2 (53.52%)
   * - `top_route_12 <top_route_12.rst>`_
     - ``brc_top``
     - floorplan to repair stage at 0858967, route fix (scan-enable tree, slew repair) and last stages at d0e32d3 (12j); sign-off, flat timing and own checks pass; 12f missed flat timing on scan_en, 12g and 12h sign-off's slew limit
     - +10.9
     - 0
     - +9.9
     - 27 edges at the global route, left to the detailed router
     - 0 after the route-fix stage (drc check passed)
     - 3,521 um2 of top cells
   * - `bank_route_13 <bank_route_13.rst>`_
     - ``brc_bank``
     - sources to GDS in one ``make signoff`` at fac6f9c with an empty build folder; same as ``bank_route_12``, route fix and threshold-voltage stage changed nothing; sign-off passes
     - +12.4
     - 0
     - +9.7
     - 0
     - 0
     - 3,713 um2 (53.52%)
   * - `top_route_13 <top_route_13.rst>`_
     - ``brc_top``
     - sources to GDS in the same make at fac6f9c, no hand step and no ``-o``; same as 12j of ``top_route_12``; sign-off, flat timing and own checks pass
     - +10.9
     - 0
     - +9.9
     - 27 edges at the global route, left to the detailed router
     - 0 after the route-fix stage (drc check passed)
     - 3,521 um2 of top cells
