# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Routed top with the four banks, fifteenth pass](runs/top_route_12.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the integration notes, the pin order, the verification
plan, the protocol model and the design review.

## Status

The layout of `runs/bank_route_12` and `runs/top_route_12` (top at commit
d0e32d3, run 12j) is signed off: both levels pass sign-off, flat timing
passes in all four sessions with every register timed, and the own checks
pass:

    SIGNOFF PASS brc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS brc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat shift WC: scan_en to the SE pins of 22946 scan flops, setup 695.8 ps, hold 169.2 ps
    FLAT TIMING PASS

It is not released (see Release).

Both levels were laid out again from RTL that carries three mends:

* the fairness hold of the design review's RF-2 and RF-3 (Specification,
  section Fairness hold), with its hold match registered beside the leaf
  stations (`runs/top_route_12` says why);
* the response tree's order while a bank waits for credits: the other
  banks go round-robin among themselves, and the waiting bank's grant
  does not restart the order (Interface, section Arbitration of the tree;
  commit 91ee204);
* the core's copy of the ring settings in test mode: either reset returns
  it to its defaults whatever updates came before (Interface, section
  Test ports; commit 91ee204).

Each of the two new mends has a testbench case that fails on the RTL of
commit 1e84cd3 (runs `credits` and `resets`; Verification, sections
Waiting bank in the tree and Settings after a test-mode reset).

The shift mode times every register, and `scan_en` from its port: its
constraints hold `scan_en` at 1 only at the scan flops' SE pins and leave
the clock gates' SE pins free, since OpenSTA passes no rising edge through
a clock gate whose SE is held at 1 (before, 3,546 of the bank's 4,851
registers had no clock in the shift mode). Flat timing clocks and times
every register of both levels in both modes, fails a session on a
register without a clock at its active edge or an endpoint without a
check, and in the shift sessions times `scan_en` to the SE pin of every
clock gate and scan flop, against both clocks, with the 2.0 ns input
delay of every shift-mode port.

How the layout was made, and what a `make` at a later commit would do:

* The bank: `make -j2 bank-gds bank-views NUM_CORES=13` in a clean
  worktree of commit 91ee204 with an empty build folder.
* The top, on that bank, in worktrees sharing the folder: `make top-gds
  NUM_CORES=13` at commit 0858967 up to the repair stage (with `-o
  build/brc_bank/floorplan.stamp`, since the bank's flow constraints had
  changed only in comments), then the route-fix, threshold-voltage and
  final stages at commit d0e32d3 (`make top-gds NUM_CORES=14 -o
  build/brc_bank/6_final.odb -o build/brc_bank/6_final.gds -o
  build/brc_top/floorplan.stamp`).
* Between those commits the flow's inputs changed in files that the
  stamps hash (the bank's flow constraints' comments, the shift
  constraints, the top's `config.mk`, the route-fix and threshold-voltage
  stages), so `make` at this commit would build both levels again from
  their floorplans. No single unattended `make signoff`
  has built this layout; it is listed under Open.

The flow has scripted steps on the routed layout. A route-fix stage after
the repair stage takes the nets that the detailed router left shorted to a
hardened block, creates them again so that the incremental global route
gives them new guides, and routes the design again (`net3609`, shorted to
`u_bank0` at its north-east corner through every pass of the routing and
repair stages, routed clean). Before that routing it extracts the repair
stage's routing and repairs it for slew with the repair stage's 10%
margin (in 12h the reroute had taken one input buffer's net from 319.6 to
346.5 ps), and where `SCAN_ENABLE_TREE` is 1, as at the top, it builds the
scan-enable net again as a three-level buffer tree and repairs the tree's
nets for slew. The stage stops if any net of two pins or more is left
without guides or a shorted net without a wire. The threshold-voltage
stage swaps to SLVT the clock buffers of port registers clocked later than
85% of sign-off's port skew limit after the mean (five buffers of leaf
station 11's request clock tree), and the drivers of pins over the flow's
slew limit.

The fairness ECO's scripts, patches and configurations stay in the tree
outside the build and CI: `eco/`, `flow/scripts/eco_*`,
`signoff/brc_*_eco.toml` and `designs/brc_*_eco.json`. They run at commit
e355987, on release 1.3's sources (`eco/Makefile.eco` is no longer
included by the Makefile, and the patches no longer apply to `rtl/`). The
top's ECO settings moved from `flow/brc_top/backend.tcl` to
`eco/fairness/brc_top_eco.tcl`, which only the ECO's stages read and hash.

### Release 1.3's build

The bank came out byte for byte as in release 1.2 (`runs/bank_route_7`,
rebuilt identically in `runs/bank_route_8` to `runs/bank_route_11`), and
the top as `runs/top_route_10b`, which the tenth pass had built by hand:
every stage's database, from synthesis to the final one, is identical. The
make's databases are release 1.3 (see Release).

Release 1.2's top (`runs/top_route_9b`) could not be rebuilt by `make` from
its commit: at commit 859cd66 the make gave another top, which failed
setup by 8.0 ps, routing on one short, and flat timing at SS
(`runs/top_route_10`). The placement's mirroring step did not repeat from
run to run (three placements of one floorplan database mirrored 6,828,
6,829 and 6,830 cells), and the top's setup lies within about 10 ps of
zero, so each placement gave another result. Commit 3588599 changed the
top's flow and constraints:

* The top skips the mirroring step. Placed without it from one floorplan
  database, on 4 and on 10 threads, the top's placement databases were
  identical (`runs/top_route_10`), and the whole top repeated in
  `runs/top_route_11`.
* The top's mode constraints give the design the library's 320 ps
  max_transition, which binds at the banks' input pins (see Closed).
* The request crossbar's `turn_row` and `output_tile` registers are clocked
  later on purpose, as the response root's are (useful skew).

The ninth pass closed flat timing at the top's flow, with sign-off's
constraints unchanged:

* The tree leaves no register on a net that drives tree buffers. In
  `runs/top_route_8` one such register failed sign-off's clock slew
  (88.7 ps at TT against 60).
* The flow repairs the hold of every core_clk data input with 25 ps of
  margin, since flat timing counts the top's budgets from the mean of all
  registers, which lies 14 to 21 ps before the top's own.
* The registers that the banks' outputs reach get 20 ps more setup
  uncertainty in the flow, since the banks' views time those paths about
  10 ps faster than flat timing does.
* The response root's credit, spacing and pointer registers are clocked
  later on purpose, 28 ps on the tree stage's estimate (useful skew): the
  multicast arbiter's paths
  from the banks' `mc_req_*` went from -11.1 ps (`runs/top_route_9a`) to
  +39.5 ps in flat timing.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | setup +12.4 ps, hold +9.7 ps at FF | `runs/bank_route_12` |
| core clock at SS, top | 943 ps | setup +10.9 ps, hold +9.9 ps at FF | `runs/top_route_12` (12j) |
| flat timing, both levels | 943 ps, hold at FF; shift 5 ns | func SS setup +10.9 ps, func FF hold +3.3 ps; shift passes at SS and FF, `scan_en` to the scan flops +695.8 ps at SS | `runs/top_route_12` (12j) |
| request to accept or retry | at most 8 cycles | 6 (accept), 6 (retry) at `u_bank3` | latency testbench, `make latency`; top testbench, `test=workload` |
| staging read to first beat | at most 7 cycles | 6 | latency testbench |
| leaf credit to bank issue | at most 5 cycles | 3 | latency testbench |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 (0.992 sustained) | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,760 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | bank sign-off, `runs/bank_route_12` |
| top cells | about 14,000 | 19,122 at synthesis | `runs/top_route_12` |
| utilization in partitions | 56% | 53.52% of the bank's core | `runs/bank_route_12` |
| bank outline | 10,313.4 um2 | 151.578 x 68.040 um, met | `runs/bank_route_12` |
| top outline | 62,170.3 um2 | 353.160 x 176.040 um, met | `runs/top_route_12` |
| channel between partitions | at most 12 um | 10.008 um | `runs/top_route_12` |
| SLVT share | at most 32% | 7.9% of bank cells, 10.2% of top cells | `runs/bank_route_12`, `runs/top_route_12` |
| static IR drop | 3% a rail (bank 1%, top 2%) | bank 0.55%, top VDD 1.84%, VSS 1.80% | `runs/bank_route_12`, `runs/top_route_12` |
| coverage, lines and branches | at least 90% | 100% at both levels | bank and top sign-off |
| mutants caught | 85% of 30, 70% of 20 | top 28/30 and 16/20, bank 29/30 and 19/20 | bank and top sign-off |

The sustained workload's power is 48.5 mW a bank (cells at workload
activity plus its six SRAMs), from the bank's sign-off power check on its
final netlist (`runs/bank_route_12`), and 202.5 mW for the whole combiner
with its four banks (`runs/top_route_12`).

The figures above come from the layout of `runs/bank_route_12` (commit
91ee204) and `runs/top_route_12` (run 12j, top's last stages at commit
d0e32d3), and from the sign-off runs recorded there: the bank's at commit
6a79eb5, the top's and flat timing at commit d0e32d3.

## Closed and open

Closed in the fifteenth pass, shown by `runs/bank_route_12` and
`runs/top_route_12` (run 12j, top at commit d0e32d3): RF-2 and RF-3 in the
design itself, the response tree's order while a bank waits and the
test-mode resets (each mend with a testbench case that failed before it),
shift-mode timing of every register in sign-off and flat timing, `scan_en`
timed from its port in the shift mode with the 2.0 ns budget met (+695.8
ps), and `SIGNOFF PASS` at both levels, flat timing in every session and
the own checks on one layout. The fairness rows and the scan-enable row
have left `signoff/pending`.

Closed in the twelfth to fourteenth passes, on the fairness ECO (commits
3977cc8 to e355987), and now superseded by the new layout: RF-2 and RF-3 on
the ECO's patched sources, the change's review (Design review, section
Fairness hold), the protocol model on the release 1.4 rules, and an ECO'd
bank signed off but for equiv (`runs/bank_eco_9`). The ECO'd top did not
route among release 1.3's frozen wires in any of three revisions, and
routed again whole it missed setup by 225.3 ps at `hold_force`
(`runs/top_eco_trial_1` to `runs/top_eco_trial_10`).

Closed in the eleventh pass, shown by `runs/bank_route_11` and
`runs/top_route_11` at commit f0addf2: one `make signoff` from a clean
checkout and an empty build folder, with no hand step, gives `SIGNOFF PASS`
at both levels, passes flat timing in every session and passes the own
checks. `signoff/pending` has no row left.

Closed in the tenth pass, shown by `runs/top_route_10b` at commit 3588599
and again by `runs/top_route_11`: no cell inside the banks sees a slew over
the library's limit, and the top's placement repeats across runs and
thread counts. The banks' views give their input pins no limit, so neither
level's sign-off judges those pins; `make boundary-slew` (a report, not a
check) reads the assembled design as flat timing does. On release 1.2's
databases (`runs/top_route_9b`) 16 pins of cells inside the banks saw more
than the library's 320 ps max_transition at SS, the worst 475.3 ps behind
`u_bank1/scan_in[1]`, and 3 at FF, and flat timing timed those edges with
the cells' tables read beyond their last index. Commit 3588599 sets the
320 ps limit in the top's constraints; release 1.3 has no pin over it
(worst 244.2 ps at SS).

Closed in the ninth pass, shown by `runs/top_route_9b` and the bank's
sign-off:

* Flat timing in every session (release 1.1 missed by 6.2 ps at SS).
* Top clock slew at every register within 60 ps at TT.
* `SIGNOFF PASS` at both levels on the same layouts that pass flat timing.

Closed in earlier passes: bank setup (+6.5 ps, was -12.3 ps), top setup
into the banks' `core_rst_n`, slew after the repair stage's routing at both
levels, top routing markers, top hold, and flat timing across the
`fetch_*` and `fetch_ready` boundary (`runs/bank_route_7`,
`runs/top_route_7`); the bank's rebuild from an empty folder with no hand
step (`runs/bank_route_8`, `runs/bank_route_9`); the AXI input path into
the AXI port's data clock gate (RTL change; Design review, Changes after
RTL freeze).

Open:

* No flow stage stops on violations that its detailed routing leaves.
  The route-fix stage routes again only nets shorted to a hardened block;
  a short between nets, or any other violation, is left to sign-off's
  routing and drc checks. It creates such a net again with its pins and
  signal type only, so a non-default rule or other property of the net
  would be lost (none of the nets it has taken had one).
* No single unattended `make signoff` built this layout (see Status):
  the bank was made at commit 91ee204, the top's stages up to the repair
  stage at commit 0858967 and its last stages at commit d0e32d3, with
  `-o` on stamps whose inputs had changed only in comments or in files
  that those stages do not read. The route-fix stage (which at the bank
  only copies its database, since no net there is shorted to a hardened
  block and the scan-enable tree is off) and the threshold-voltage stage's
  port-register swaps have not run on the bank.
* The threshold-voltage stage finds port registers by tracing logic from
  the ports in the database (2,205 at the top), which is not sign-off's
  count (1,952); a port register that only sign-off counts is not swapped.
* The SRAMs' clock pins come 13 to 30 ps after the bank's register mean,
  not the 60 ps ahead that the flow asks for (no tree net reaches them
  earlier), and the fetch table's entry clock gates were clocked about
  140 ps ahead of the mean on the sixth pass's final layout, so the tag
  reads into their enables are among the bank's tightest paths.
* The top's margins are small: setup +10.9 ps at SS and hold +9.9 ps at FF in
  sign-off, port skew 43.5 ps against 47.15 ps, flat hold +3.3 ps at FF, and the global route
  leaves 27 overflowing edges at the spine's two north corners to the
  detailed router. A change anywhere ahead of the top's placement can move
  the verdict.
* The bank's placement still runs the mirroring step that did not repeat
  at the top. The bank's placement has come out identical in all five of
  its builds, but nothing guarantees that.
* The threshold-voltage stage left slews over the flow's 304 ps and under
  the library's 320 ps in the top (310.2 ps and 307.8 ps at branch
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
  the hold lifted for that search). The bank's scan-enable net is still a
  buffer chain (about 13 buffers, 1.49 ns to its last pin); the top's is
  the route-fix stage's tree, which no stage before it times.
* The shift mode's crossing bounds start at each clock's registers and
  listed inputs, so a new clocked input must join `core_inputs` or
  `ring_inputs` (sign-off's constrained check fails on a miss).
* Mutants that survive in this layout's sign-off (top 28 of 30 and 16 of
  20, bank 29 of 30 and 19 of 20): top 6 (a branch station's valid stuck
  at 1 at a leaf's response gate), 12 (a window-timer counter gate's
  reset term), 92 (a check-bit row gate's reset term) and 101 (a
  fetch-table entry gate's reset term), 106 (a window-timer counter gate's
  enable term) and 109 (a window-timer counter gate's reset term), all on
  clock-gate enables; bank 12 (a tag SRAM's write mask) and 92 (the high
  decoder's single-error test). No better test was written for them in
  this pass.
* The fairness ECO's own weaknesses stand as recorded in its run records
  (`drt::step_dr` steps, spacing violations on a database read from disk,
  the 5 um frozen-wire tiles); it is no longer used. Its `tool:` row in
  `signoff/pending` (`brc_bank_eco:equiv:registers`) was not tried again
  with the sign-off command's version 1.6d: the ECO'd bank's databases are
  not in this build, and rebuilding them means release 1.3's bank and the
  ECO at commit e355987.

## Release

The fifteenth pass's layout is signed off but not released: no `make
handoff`, `make pin-order` or `signoff run --release` was run on it, and
its databases come from makes at three commits (see Status), not from one
unattended make. Release 1.3, without the three mends, stays the latest
release.

Release 1.3 is made from the databases of the unattended make at commit
f0addf2 (`runs/bank_route_11`, `runs/top_route_11`): the bank of
`runs/bank_route_7` and the top of `runs/top_route_10b`, each rebuilt from
the sources with no hand step. Its views come from `make handoff` on that
build, which passed every read-back check (timing views of each mode,
abstracts, streams, and the top's eight-combiner array), and
`doc/pin_order.rst` from `make pin-order` (no pin moved from release 1.2).
`signoff run --release` at each level, in that build's clean clone, says:

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's `--release` run read the make's bank sign-off, which judged the
same bank stream, for its levels check. The release is signed off as a
whole: flat timing and the own checks pass on the same databases, in the
same make.

Release 1.2 was made from the ninth pass (commit 19e09d6, bank of
`runs/bank_route_7`, top of `runs/top_route_9b`); its top could not be
rebuilt by `make` (see Status). Release 1.1 was made from the seventh pass
(commit 2061f98), whose flat timing missed by 6.2 ps, and release 1.0 from
the sixth pass (commit f18caae), with both levels failing `--release`.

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
netlist. It took
10 to 13 minutes on 15 cores in clean clones before the ECO's runs were
added (599 s on commit 19e09d6), and with them 14 minutes on commit ba79866
and 16 minutes on commit af701c2, each beside other runs on the machine,
and 20 minutes on commit 5c9b1b6 beside two routing runs.

`make signoff` builds both levels from the sources to GDS, runs the whole
`signoff run` at each (the bank's first, which the top's levels check
reads) and then the own checks on the final layouts; `make -k signoff` runs
every part despite a failure, and the top's sign-off runs whatever the
bank's verdict. In the seventh pass the bank took 2 hours 9 minutes from
its sources to its views on 10 threads, on a machine shared with other
runs (87 minutes on 14 threads in `runs/bank_route_5`), and the top 70
minutes from its floorplan to GDS on 11 threads (`runs/top_route_7`),
most of it in the two detailed routings of each level. In the eighth
pass the bank took 2 hours from an empty folder on 10 threads
(`runs/bank_route_8`). In the ninth pass the whole `make -k -j2 signoff`
ran from an empty folder to its end in 3 hours 58 minutes on 10 threads
(`runs/top_route_9`), in the tenth in 3 hours 55 minutes
(`runs/top_route_10`), and in the eleventh in 4 hours 25 minutes
(`runs/top_route_11`), beside the sign-offs with `--release`. The bank's sign-off
takes about 16 minutes on 4 jobs, and the top's 38 minutes on 4 jobs and
17 on 14 (`runs/top_route_9b`), most of it in the drc and mutant checks.
`make handoff` then builds the
hand-off views, and `make pin-order` writes `doc/pin_order.rst`. `make
model` runs the Murphi models with the release 1.4 rules (about 375 s for
all seven runs with four threads on a loaded machine, the longest 72 s;
Protocol model, Results). Each flow stage has a
target (`make bank-cts`, `make top-route` and so on) and is rerun when the
content of its inputs changes.
