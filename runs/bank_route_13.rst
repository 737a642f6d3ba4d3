Bank, sixteenth pass: the bank of one make signoff at commit fac6f9c
====================================================================

The bank part of ``make -k -j2 signoff NUM_CORES=13 JOBS=10 FLAT_JOBS=4``
in a clean worktree of commit fac6f9c with an empty build folder and no
hand step (``top_route_13`` records the whole make): from the sources to
its views 18:37 to 20:16 on 2026-12-29 (99 minutes, beside the top's
synthesis), its sign-off 20:16 to 20:26.

Every stage's database up to the final one is the same as in
``bank_route_12`` (commit 91ee204, same thread count): the synthesized
netlist, the floorplan, placement and clock-tree databases compare equal
byte for byte, and the final netlist, DEF, LEF and the timing views of
every corner are identical. The two stages that ``bank_route_12`` had not
been through changed nothing here:

* the route-fix stage found no net shorted to a hardened block in the
  repair stage's report and has no scan-enable tree to build, so it copied
  its database::

      route fix: 0 nets shorted to a hardened block:

* the threshold-voltage stage swapped no cell: no port register is
  clocked later than 85% of the port skew limit after the mean, and no
  pin is over the flow's 304 ps::

      vt eco: 713 port registers, mean arrival 261.3 ps at SS, 0 later than 40.1 ps after it
      vt eco: port registers within 37.0 ps of the mean arrival at SS (limit 47.15 ps)
      vt eco: 0 cells swapped

.. image:: bank_route_12.png

The picture of ``bank_route_12`` stands for this bank, whose DEF is the
same.

The flow's own figures at the final stage::

    worst slack max 5.7
    worst slack min 9.7
    Design area 5457 um^2 54% utilization.

Sign-off
--------

``signoff run signoff/brc_bank.toml -j 10`` (the make's ``bank-run``)::

    PASS  electrical   13 of 13 items passed, 63 s
    PASS  slack        36 of 36 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 273 s
    PASS  bench        16 of 16 items passed, 386 s
    PASS  ir           2 of 2 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 422 s
    PASS  drc          3 of 3 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 480 s
            note: survivor 12 (all): rtl/common/brc_sram_128x64.sv:13: u_lookup.tag_write_mask[0] stuck at 1 at pin wmask_in of u_tag1.u_macro
            note: survivor 92 (control): rtl/bank/brc_secded_decode.sv:53: '(syndrome & (syndrome - 8'd1)) == 8'd0' stuck at 0, in the logic of u_staging.u_decode_high.check_error
    PASS  rtl          7 of 7 items passed, 548 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of its report are those of ``bank_route_12``: setup +12.4 ps
at SS, hold +9.7 ps at FF, port skew 37.0 ps at SS (limit 47.15 ps),
clock slew 23.2 ps at TT, static IR drop 0.55%, 48.5 mW at the workload,
20,760 cells at synthesis, 23,314 placed, 53.52% of the core, mutants 29
of 30 and 19 of 20.
