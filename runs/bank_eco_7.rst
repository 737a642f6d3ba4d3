Bank, fairness ECO, second revision: routed, repaired on extracted parasitics and streamed; setup misses by 3.3 ps, one equiv point undecided
=============================================================================================================================================

.. image:: bank_eco_7.png

``make eco-bank NUM_CORES=12`` in a worktree of commit c160606 (the repair
stage as of commit 8454562 copied in after its first try, below), 19:39 to
21:28, beside the top's sixth trial; then ``make eco-bank-views`` and
``signoff run signoff/brc_bank_eco.toml --record``, 21:30 to 21:45.

Routing. As ``bank_eco_6``: the edits (586 cells added, 217 removed, 1,002
nets touched), placement in 7 rounds with no frozen cell moved, and no
violation after 37 minutes (3,496, 1,286, 8, 2 and 0 after the passes)::

    eco route: netlist edits add 586 cells, remove 217, touch 1002 nets
    eco route: 5_3_eco_route took 37 min
    eco route: 5_3_eco_route left no violation

Repair. On the routing's extracted parasitics the bank read -594.1 ps
(TNS -134,520.2 ps) and +3.3 ps of hold; the hold tile's register-only
enable, unbuffered, had 1,398 ps of slew at its 60 loads. The repair
inserted 15 buffers for slew and capacitance, 30 for setup and 14 for hold,
removed 5, resized 42 cells (25 of them to another threshold voltage) and
swapped the pins of 13, and ended at +0.3 ps of setup and +10.0 ps of hold
on its estimates::

    worst slack max -594.1
    [INFO RSZ-0038] Inserted 15 buffers in 6 nets.
    [INFO RSZ-0045] Inserted 30 buffers, 2 to split loads.
    [INFO RSZ-0051] Resized 42 instances: 17 up, 0 up match, 0 down, 25 VT
    [INFO RSZ-0043] Swapped pins on 13 instances.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    worst slack max 0.3
    worst slack min 10.0

The stage's first try stopped its second routing with DRT-0206 (a net's
wires no longer reached its pins): the swapped pins had kept their nets'
wires, since the stage then cleared only nets on added, resized or moved
cells. Commit 8454562 compares each net's pins, and the stage was run
again from the same routed database; 103 nets lost their wires, and the
second routing ended with no violation in 26 minutes (1,304, 312, 2 and 0).

Final. The threshold-voltage stage found no slew or hold to mend, and the
final stage reads -3.3 ps of setup (TNS -3.5 ps) and +9.6 ps of hold, on
5,479 um2 of cells (54% of the core).

Sign-off: ``SIGNOFF FAIL brc_bank_eco``, 27 checks passed, equiv and slack
failed::

    PASS  frozen       4 of 4 items passed, 65 s
    FAIL  slack        35 of 36 items passed, 112 s
            fail setup/func/SS: -0.003323 ns (at least 0), u_tag1.u_macro/rdata_out[40] to u_fetch_table.g_entry[6].u_entry_gate.u_icg/ENA; 2 of 5705 endpoints miss, by 0.003527 ns in all
    ERROR equiv        5 of 6 items passed, 581 s
            error registers: 1 of 4845 registers' next states are undecided: u_staging.beat_data[9]
    PASS  rtl          7 of 7 items passed, 626 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL brc_bank_eco (not signed off): 27 passed; failed: equiv, slack; not applicable: antenna, rebuilt, levels, faults, record

Every check that the first revision's layout failed for the ECO's cells
now passes (electrical, rtl, goals). The setup miss is a path from a tag
SRAM through the new ``allocate`` (three new cells) into a fetch-table
clock gate, on SLVT cells throughout. The undecided register lies in the
staging buffer's error correction, which the ECO does not change: the
patched synthesis maps that logic differently from release 1.3's netlist,
and the check's solver reached its conflict limit there (50,000, the same
with ``patience = 4`` in a separate ``--only equiv`` run). The rtl check,
which compares the layout with the patched RTL, passes, with 2,010 of its
15,686 points, those of the staging buffer among them, resting on 20,000
random cycles.

Sign-off's frozen figures against the configuration's targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - This run
   * - ports, pins, pin order, outline
     - unchanged
     - unchanged
   * - cells added
     - at most 720
     - 645
   * - cells removed
     - at most 240
     - 222
   * - cells resized
     - at most 300
     - 20
   * - cells moved
     - at most 100
     - 4
   * - nets rerouted
     - at most 5,000
     - 3,621 (the stage's own count of frozen nets with other wires: 2,703)

Power is 48.4 mW at the workload (48.3 mW in release 1.3), and the bench's
figures are release 1.3's.

The own checks on the ECO'd bank, run by hand with the ECO's inputs
(``make scan-flush-bank reset-x-bank layout-bank`` with the variables that
``eco-own-checks`` passes, outputs under ``build/checks_eco``): reset X
passes and the layout check passes (53.74% of the core, SLVT 7.5% of the
cells), and the scan flush fails, since the 30 hold-tile registers are
plain flops on no chain::

    ERROR: DFFHQNx1_ASAP7_75t_L u_lookup.hold_tile[0]$_DFFE_PP_ is neither a scan flop nor a synchronizer first stage
    SCAN FLUSH FAIL (brc_bank)
    RESET X PASS (brc_bank)
    LAYOUT CHECK PASS brc_bank
