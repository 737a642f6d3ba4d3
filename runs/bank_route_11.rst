Bank, eleventh pass: rebuilt from an empty folder by make signoff at f0addf2
==========================================================================

``make -k -j2 signoff NUM_CORES=10 JOBS=4`` in a clean clone of commit
f0addf2, with an empty build folder and no hand step. The bank's placement
stage reran from its floorplan, since commit 3588599 changed the placement
script (the bank still runs the mirroring step; only the top skips it).
Sources to views took 2 hours 12 minutes (02:33 to 04:45) on 10 threads,
beside the top's synthesis and, until 02:47, a two-thread model-checking
run.

The layout is that of ``bank_route_7`` (picture there). The synthesized
netlist, the floorplan, placement, tree, global-route and routed
databases, the final database and netlist and the three timing views are
identical byte for byte to those of ``bank_route_10``, and the final
netlist and views also to release 1.2's. The stream differs from release
1.2's in 1,504 bytes: ``strmcmp`` between the two reports no difference
and exits with status 0.

Sign-off
--------

From the same make::

    PASS  mutants      2 of 2 items passed, 978 s
            note: survivor 12 (all): rtl/common/brc_sram_128x64.sv:13: u_lookup.tag_write_mask[0] stuck at 1 at pin wmask_in of u_tag1.u_macro
            note: survivor 91 (control): rtl/bank/brc_secded_decode.sv:53: '(syndrome & (syndrome - 8'd1)) == 8'd0' stuck at 0, in the logic of u_staging.u_decode_high.check_error
    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of ``bank_route_7``: setup +6.5 ps at SS, hold
+9.3 ps at FF, clock slew 27.5 ps, port skew 24.6 ps, static IR drop
0.64%, 48.3 mW, 53.26% of the core, mutants 29 of 30 and 19 of 20.

``signoff run signoff/brc_bank.toml --release -j 4`` in the same clone,
on the same databases (05:06 to 05:23)::

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

Scan flush, reset X and the layout check passed in the same make. The top
of the same make is ``top_route_11``; these databases are release 1.3's
bank.
