Bank, fifteenth pass: the RTL with the fairness hold and the new settings handshake
===================================================================================

``make -j2 bank-gds bank-views NUM_CORES=13`` in a clean worktree of commit
91ee204 with an empty build folder, 18:41 to 20:04 (83 minutes). The bank's
RTL is that of release 1.3 with the fairness hold of the design review's
RF-2 and RF-3 in ``brc_lookup`` (``hold_tile``, the kept set and slot,
issued retries counted as refusals) and the settings handshake's
acknowledge without a reset in ``brc_bank_ring``. The bank's RTL, flow and
functional constraints have not changed since; at the commits after it
only the comments of ``constraints/brc_bank_flow.sdc`` and the shift-mode
constraints differ, and the flow gained a route-fix stage and a port-skew
step in the threshold-voltage stage, which this bank has not been through.
``make`` at those commits would start the bank again from its floorplan
(its stamp hashes the flow constraints), so the top's builds were run with
``-o build/brc_bank/floorplan.stamp`` and later with ``-o`` on the bank's
final databases.

.. image:: bank_route_12.png

The flow's own figures at the final stage::

    worst slack max 5.7
    worst slack min 9.7
    cells total 23314
    Design area 5457 um^2 54% utilization.

Sign-off
--------

``signoff run signoff/brc_bank.toml -j 3 --record`` from commit 0858967,
21:16 to 21:38 on 2026-12-28, passed. The shift constraints of that
commit stopped the early check of the top's synthesized netlist, which has
no scan flop yet (CI failed there), and commit b83eebc changed them, so the
bank's sign-off was run again, ``signoff run signoff/brc_bank.toml -j 2
--record`` from a worktree of commit 1d2f2c8 on 2026-12-29, 03:39 to
04:08 (29 minutes, beside the top's routing); the files that it reads are
the same at commit 2fd165d. Both runs gave the same figures::

    PASS  slack        36 of 36 items passed, 545 s
    PASS  bench        16 of 16 items passed, 1016 s
    PASS  gatesim      24 of 24 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 1304 s
            note: survivor 12 (all): rtl/common/brc_sram_128x64.sv:13: u_lookup.tag_write_mask[0] stuck at 1 at pin wmask_in of u_tag1.u_macro
            note: survivor 92 (control): rtl/bank/brc_secded_decode.sv:53: '(syndrome & (syndrome - 8'd1)) == 8'd0' stuck at 0, in the logic of u_staging.u_decode_high.check_error
    SIGNOFF PASS brc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``bank_route_11``)
     - This run
   * - cells at synthesis
     - 20,466
     - 20,760
   * - setup at SS (worst, an output)
     - +6.5 ps
     - +12.4 ps (``mc_req_mask[6]``); inside the bank +20.7 ps
   * - hold at FF
     - +9.3 ps
     - +9.7 ps
   * - core utilization
     - 53.26%
     - 53.52%
   * - port skew at SS
     - 24.6 ps
     - 37.0 ps (limit 47.15 ps)
   * - clock slew at TT
     - 27.5 ps
     - 23.2 ps
   * - static IR drop
     - 0.64%
     - 0.55%
   * - power (workload)
     - 48.3 mW
     - 48.5 mW
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%
     - 100% (443 lines, 152 branches)

Equiv passed here in 42 s. On the fairness ECO's databases
(``bank_eco_7`` to ``bank_eco_9``) it had left the staging buffer's SECDED
registers undecided; with the design laid out from its own RTL, the final
netlist and the synthesis map that logic alike.

Own checks
----------

``make scan-flush-bank reset-x-bank layout-bank -o build/brc_bank/floorplan.stamp``
at commit 0858967 on the same databases::

    chain  0  core_clk  length  1185  inverting       1220 bits compared  PASS
    chain  4  ring_clk  length    84  non-inverting    117 bits compared  PASS
    SCAN FLUSH PASS (brc_bank)
    RESET X PASS (brc_bank)
    LAYOUT CHECK PASS brc_bank

The picture is ``reports/6_final.png`` of ``make bank-report
REPORT_STAGE=6_final``, reduced to 64 colours.
