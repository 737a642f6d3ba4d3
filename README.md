# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Routed top with the four banks, the layout that the make at commit fac6f9c builds (runs/top_route_13, whose top is run 12j of runs/top_route_12)](runs/top_route_12.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the integration notes, the pin order, the verification
plan, the protocol model and the design review.

## Status

One `make -k -j2 signoff NUM_CORES=13 JOBS=10 FLAT_JOBS=4` at commit
fac6f9c, from a clean checkout and an empty build folder with no hand
step, built both levels to GDS and signed them off (`runs/bank_route_13`,
`runs/top_route_13`): both levels pass sign-off, flat timing passes in
all four sessions with every register timed, and the own checks pass.
The layout is signed off:

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup 695.8 ps, hold 169.2 ps
    FLAT TIMING PASS

The make's bank is the same, stage for stage, as `runs/bank_route_12`,
and its top the same as run 12j of `runs/top_route_12`, which had been
built by makes at three commits.

It is not released (see Release).

The RTL carries three mends over release 1.3:

* the fairness hold of the design review's RF-2 and RF-3 (Specification,
  section Fairness hold), with its hold match registered beside the leaf
  stations;
* the response tree's order while a bank waits for credits: the other
  banks go round-robin among themselves, and the waiting bank's grant
  does not restart the order (Interface, section Arbitration of the tree);
* the core's copy of the ring settings in test mode: either reset returns
  it to its defaults whatever updates came before (Interface, section
  Test ports).

Each of these has a testbench case that fails on the RTL before the mend
(runs `starve`, `credits` and `resets`; Verification, sections Runs,
Waiting bank in the tree and Settings after a test-mode reset).

The top testbench of commit 4193926 adds two cases to the runs above
(Verification, section Runs): the `axi` run checks the AR arbiter's
round-robin order among four banks that all have reads waiting, and the
`hold_rules` run checks that in cycle `p + 4` of a new hold the pointer
decides, also for the new holder's request for the previous hold's tile.
No RTL changed. The make at fac6f9c ran sign-off with the testbench before
these cases; at this commit they have run on the RTL (bench, coverage and
mutants, as CI runs them), not in sign-off's gate-level simulation of the
netlists.

The shift mode times every register, and `scan_en` from its port: its
constraints hold `scan_en` at 1 only at the scan flops' SE pins and leave
the clock gates' SE pins free, since OpenSTA passes no rising edge through
a clock gate whose SE is held at 1. Flat timing clocks and times every
register of both levels in both modes, fails a session on a register
without a clock at its active edge or an endpoint without a check, and in
the shift sessions times `scan_en` to the SE pin of every clock gate and
scan flop, against both clocks, with the 2.0 ns input delay of every
shift-mode port.

### The flow

Each level runs synthesis, floorplan, power grid, placement, clock tree,
global route, detailed route, a repair stage, a route-fix stage, a
threshold-voltage stage and the final stage; the top is built on the
bank's final views. Results repeat exactly at a fixed thread count
(`NUM_CORES`); the layout above is built at 13.

* The top skips the placement's mirroring step, which did not repeat from
  run to run; placed from one floorplan database on 4 and on 10 threads,
  the top's placements were identical. The bank's placement still runs
  it, and has come out identical in every build so far.
* The top's mode constraints give the design the library's 320 ps
  max_transition, which binds at the banks' input pins.
* The flow repairs the hold of every core_clk data input with 25 ps of
  margin, since flat timing counts the top's budgets from the mean of all
  registers, which lies 14 to 21 ps before the top's own. The registers
  that the banks' outputs reach get 20 ps more setup uncertainty in the
  flow, since the banks' views time those paths about 10 ps faster than
  flat timing does.
* Some registers are clocked later on purpose (useful skew): the request
  crossbar's `turn_row` and `output_tile` registers and the response
  root's credit, spacing and pointer registers.
* The clock tree leaves no register on a net that drives tree buffers.
* The route-fix stage takes the nets that the repair stage's detailed
  routing left shorted to a hardened block, creates them again so that the
  incremental global route gives them new guides, and routes the design
  again. Before that routing it extracts the repair stage's routing and
  repairs it for slew with the repair stage's 10% margin, and where
  `SCAN_ENABLE_TREE` is 1, as at the top, it builds the scan-enable net
  again as a three-level buffer tree and repairs the tree's nets for slew.
  The stage stops if any net of two pins or more is left without guides
  or a shorted net without a wire. Where no net is shorted to a block and
  the tree is off, as at the bank, it copies its database.
* The threshold-voltage stage swaps to SLVT the clock buffers of port
  registers clocked later than 85% of sign-off's port skew limit after
  the mean, and the drivers of pins over the flow's 304 ps slew limit.

The fairness ECO's scripts, patches and configurations stay in the tree
outside the build and CI: `eco/`, `flow/scripts/eco_*`,
`signoff/brc_*_eco.toml` and `designs/brc_*_eco.json`. They run at commit
e355987, on release 1.3's sources (`eco/Makefile.eco` is not included by
the Makefile, and the patches do not apply to `rtl/`). The top's ECO
settings are in `eco/fairness/brc_top_eco.tcl`, which only the ECO's
stages read and hash.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | setup +12.4 ps, hold +9.7 ps at FF | `runs/bank_route_13` |
| core clock at SS, top | 943 ps | setup +10.9 ps, hold +9.9 ps at FF | `runs/top_route_13` |
| flat timing, both levels | 943 ps, hold at FF; shift 5 ns | func SS setup +10.9 ps, func FF hold +3.3 ps; shift passes at SS and FF, `scan_en` to the scan flops +695.8 ps at SS | `runs/top_route_13` |
| request to accept or retry | at most 8 cycles | 6 (accept), 6 (retry) at `u_bank3` | latency testbench, `make latency`; top testbench, `test=workload` |
| staging read to first beat | at most 7 cycles | 6 | latency testbench |
| leaf credit to bank issue | at most 5 cycles | 3 | latency testbench |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 (0.992 sustained) | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,760 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | bank sign-off, `runs/bank_route_13` |
| top cells | about 14,000 | 19,122 at synthesis | `runs/top_route_13` |
| utilization in partitions | 56% | 53.52% of the bank's core | `runs/bank_route_13` |
| bank outline | 10,313.4 um2 | 151.578 x 68.040 um, met | `runs/bank_route_13` |
| top outline | 62,170.3 um2 | 353.160 x 176.040 um, met | `runs/top_route_13` |
| channel between partitions | at most 12 um | 10.008 um | `runs/top_route_13` |
| SLVT share | at most 32% | 7.9% of bank cells, 10.2% of top cells | `runs/bank_route_13`, `runs/top_route_13` |
| static IR drop | 3% a rail (bank 1%, top 2%) | bank 0.55%, top VDD 1.84%, VSS 1.80% | `runs/bank_route_13`, `runs/top_route_13` |
| coverage, lines and branches | at least 90% | 100% at both levels | bank and top sign-off |
| mutants caught | 85% of 30, 70% of 20 | top 28/30 and 16/20, bank 29/30 and 19/20 | bank and top sign-off |

The sustained workload's power is 48.5 mW a bank (cells at workload
activity plus its six SRAMs), from the bank's sign-off power check on its
final netlist (`runs/bank_route_13`), and 202.5 mW for the whole combiner
with its four banks (`runs/top_route_13`).

The figures above come from the make at commit fac6f9c
(`runs/bank_route_13`, `runs/top_route_13`): its sign-off runs, flat
timing and the flow's reports.

## Closed and open

Closed, shown by the make of `runs/bank_route_13` and `runs/top_route_13`
at commit fac6f9c:

* One `make signoff` from a clean checkout and an empty build folder, at
  one commit and with no hand step, gives `SIGNOFF PASS` at both levels,
  passes flat timing in all four sessions with every register timed, and
  passes the own checks.
* RF-2 and RF-3 in the design itself, the response tree's order while a
  bank waits and the test-mode resets, each mend with a testbench case that
  fails on the RTL before it.
* Shift-mode timing of every register in sign-off and flat timing, and
  `scan_en` timed from its port in the shift mode with its 2.0 ns budget
  met (+695.8 ps to the scan flops' SE pins).
* The top's constraints give the design the library's 320 ps
  max_transition, which binds at the banks' input pins (the banks' views
  give those pins none), and the top's sign-off passes its slew check.
  `make boundary-slew` (a report, not a check), which reads the assembled
  design as flat timing does and so sees the pins inside the banks, was
  not run on this layout; on release 1.3's it found no pin over the limit
  (worst 244.2 ps at SS).
* The build repeats: this make's bank is the same, stage for stage, as
  `runs/bank_route_12`'s, and its top the same as run 12j's, from the
  synthesized netlist to the final netlist and DEF.
* Clock slew at every register within 60 ps at TT, and port skew within
  47.15 ps at SS, at both levels (sign-off's clocks check).
* The testbench checks the AR arbiter's order among banks that all have
  reads waiting, and the arbitration in the first crossbar cycle of a new
  hold against the previous hold's tile (runs `axi` and `hold_rules`).
  Each check fails on an RTL that breaks its rule (Verification, section
  Results). With them the top's mutants check still draws
  28 of 30 and 16 of 20, with the survivors listed below.

RF-2 and RF-3 were first closed on the fairness ECO's patched sources
(commits 3977cc8 to e355987), which this layout does not use: the ECO'd
bank signed off but for equiv (`runs/bank_eco_9`), and the ECO'd top did
not route among release 1.3's frozen wires and, routed again whole, missed
setup by 225.3 ps (`runs/top_eco_trial_1` to `runs/top_eco_trial_10`).

Open:

* The layout is not released (see Release).
* No flow stage stops on violations that its detailed routing leaves.
  The route-fix stage routes again only nets shorted to a hardened block;
  a short between nets, or any other violation, is left to sign-off's
  routing and drc checks. It creates such a net again with its pins and
  signal type only, so a non-default rule or other property of the net
  would be lost (none of the nets it has taken had one).
* The threshold-voltage stage finds port registers by tracing logic from
  the ports in the database (2,205 at the top, 713 at the bank), which
  is not sign-off's count (1,952 at the top); a port register that only
  sign-off counts is not swapped.
* The SRAMs' clock pins come 13 to 30 ps after the bank's register mean,
  not the 60 ps ahead that the flow asks for (no tree net reaches them
  earlier), and the fetch table's entry clock gates were clocked about
  140 ps ahead of the mean on the sixth pass's final layout, so the tag
  reads into their enables are among the bank's tightest paths.
* The top's margins are small: setup +10.9 ps at SS and hold +9.9 ps at
  FF in sign-off, port skew 43.5 ps against 47.15 ps, flat hold +3.3 ps at
  FF. The global route leaves 27 overflowing edges at the spine's two
  north corners to the detailed router. A change anywhere ahead of the top's placement can move the
  verdict.
* The bank's placement still runs the mirroring step that did not repeat
  at the top. The bank's placement has come out identical in all six of
  its builds, but nothing guarantees that.
* The threshold-voltage stage leaves slews over the flow's 304 ps and
  under the library's 320 ps in the top (310.2 ps and 307.8 ps at branch
  stations 0 and 1's `out_tile[1]`, both behind the SLVT buffer
  `place3098`); sign-off's electrical check passes.
* Design review RV-3: under saturated random traffic the worst wait at a
  bank in cycles is longer with the fairness hold (1,526 to 2,058 cycles
  against 1,328 to 1,466 in release 1.3, measured on the ECO's patched
  sources); the Interface bounds waits in holds, turns and frees, not in
  cycles.
* The tree-wait case bounds the third bank's tile by one tile of the busy
  bank, which relies on grants 16 cycles apart and a read-to-first-beat of
  at most 16 cycles (15 to 16 seen). Its second part assumes that row 0's
  credit, returned as its tile starts, is back by the next grant.
* No test tells a test-mode ring reset that clears the ring counters from
  one that keeps them: the release 1.3 RTL keeps them and still passes
  the reset run's counter checks, within their slack.
* Per-level sign-off does not time `scan_en` into the scan flops' SE pins,
  which the shift constraints hold at 1; only flat timing times them (with
  the hold lifted for that search). The bank's scan-enable net is a
  buffer chain (about 13 buffers, 1.49 ns to its last pin); the top's is
  the route-fix stage's tree, which no stage before it times.
* The shift mode's crossing bounds start at each clock's registers and
  listed inputs, so a new clocked input must join `core_inputs` or
  `ring_inputs` (sign-off's constrained check fails on a miss).
* Mutants that survive in this layout's sign-off (top 28 of 30 and 16 of 20, bank 29 of
  30 and 19 of 20): top 6 (a branch station's valid stuck at 1 at a leaf's
  response gate), 12 (a window-timer counter gate's reset term), 92 (a
  check-bit row gate's reset term), 101 (a fetch-table entry gate's reset
  term), 106 (a window-timer counter gate's enable term) and 109 (a
  window-timer counter gate's reset term), all on clock-gate enables; bank 12 (a tag SRAM's write mask) and 92
  (the high decoder's single-error test). No better test has been written
  for them.
* The fairness ECO's own weaknesses stand as recorded in its run records
  (`drt::step_dr` steps, spacing violations on a database read from disk,
  the 5 um frozen-wire tiles); it is not used. Its `tool:` row in
  `signoff/pending` (`brc_bank_eco:equiv:registers`) has not been tried
  with the sign-off command's version 1.6d: the ECO'd bank's databases are
  not in this build, and rebuilding them means release 1.3's bank and the
  ECO at commit e355987.

## Release

Release 1.3, without the three mends, is the latest release. The layout
of `runs/bank_route_13` and `runs/top_route_13` is not released: no `make
handoff`, `make pin-order` or `signoff run --release` has run on it.

Release 1.3 is made from the databases of the unattended make at commit
f0addf2 (`runs/bank_route_11`, `runs/top_route_11`): the bank of
`runs/bank_route_7` and the top of `runs/top_route_10b`, each rebuilt from
the sources with no hand step. Its views come from `make handoff` on that
build, which passed every read-back check (timing views of each mode,
abstracts, streams, and the top's eight-combiner array), and
`doc/pin_order.rst` from `make pin-order`. `signoff run --release` at
each level, in that build's clean clone, says:

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing and the own checks pass on the same databases, in the same
make. Releases 1.2 (commit 19e09d6), 1.1 (commit 2061f98) and 1.0
(commit f18caae) are superseded; their records are `runs/top_route_9b`,
`runs/top_route_7` and `runs/top_route_6`.

## Tools

The project needs the machine's installed tools: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Icarus Verilog, KLayout, rumur (for `make model`, outside CI) and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Testing

The test command, which CI runs:

    make -j4 ci

It runs the reference model's tests, the latency testbench, `signoff run
--only lock,design,bench`, coverage and the mutants at both levels, the bank
flow through global placement with its floorplan and scan check, and
`signoff run --early` on the placed bank and on the top's synthesized
netlist. It took 1,259 s on a clean clone of commit 5886291, beside a
13-thread flow run (793 s in CI at commit d1037b2).

`make signoff` builds both levels from the sources to GDS, runs the whole
`signoff run` at each (the bank's first, which the top's levels check
reads) and then the own checks on the final layouts; `make -k signoff`
runs every part despite a failure, and the top's sign-off runs whatever
the bank's verdict. The layout above is built by

    make -k -j2 signoff NUM_CORES=13 JOBS=10 FLAT_JOBS=4

which took 4 hours 20 minutes from an empty build folder (`runs/top_route_13`).
`make handoff` then builds the hand-off views, and `make pin-order` writes
`doc/pin_order.rst`. `make model` runs the Murphi models with the release
1.4 rules (about 375 s for all seven runs with four threads on a loaded
machine, the longest 72 s; Protocol model, Results). Each flow stage has a
target (`make bank-cts`, `make top-route` and so on) and is rerun when the
content of its inputs changes.
