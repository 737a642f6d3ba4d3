# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Routed top with the four banks](runs/top_route_7.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the integration notes, the pin order, the verification
plan, the protocol model and the design review.

## Status

Both levels pass their sign-off on the seventh pass's layouts, which are
release 1.1: `SIGNOFF PASS brc_bank` and `SIGNOFF PASS brc_top`, each also
with `--release`. The design is still not signed off as a whole, because
flat timing, one of the project's own checks, misses at SS (see Open, and
`signoff/pending`). The table's figures come from the seventh pass: the bank
by `make -k signoff-bank` at commit d1e9578 in an empty build folder
(`runs/bank_route_7`), the top by `make top-gds` on those views with the
flow of commit 2061f98 (`runs/top_route_7`), then each level's `signoff
run` and `make own-checks`.

The eighth pass did not improve on it:

* `make -k -j2 signoff` from an empty build folder at commit 9066474 rebuilt
  the bank with no hand step, byte for byte the netlist and views of
  `bank_route_7`, and said `SIGNOFF PASS brc_bank` (`runs/bank_route_8`),
  also with `--release`. Its top was stopped during detailed routing to
  free the machine for the run below, so this make did not finish.
* The AXI read port now loads its R data register on the handshake alone,
  which removed the AXI input path from flat timing's misses, and each bank
  clock pin gets a buffer beside it (`runs/top_route_8a`). With a 3% margin
  on the banks' arcs in the top's flow, which turned out to have no effect
  (`runs/top_route_8`, commit bb908cd with the repair-stage fix 5277c97), the top's sign-off failed clock slew
  at one register (88.7 ps at TT against 60), and flat timing failed 3 of 4
  sessions: `mc_req_*` setup -6.1 ps, and hold -15.9 ps on the leaf inputs
  at FF. That top was rerun from its repair stage by hand, with the bank's
  stages held (`make -o`), after the repair stage stopped on a naming bug.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | setup +6.5 ps, hold +9.3 ps at FF | `runs/bank_route_7` |
| core clock at SS, top | 943 ps | setup +14.7 ps, hold +6.4 ps at FF | `runs/top_route_7` |
| flat timing, both levels | 943 ps, hold at FF | func SS setup -6.2 ps (AXI input into the AXI port's data clock gate) and -0.4 ps (`mc_req_*` at `u_bank0`); func FF hold +1.0 ps; shift passes at SS and FF | `runs/top_route_7` |
| request to accept or retry | at most 8 cycles | 6 (accept), 6 (retry) at `u_bank3` | latency testbench, `make latency`; top testbench, `test=workload` |
| staging read to first beat | at most 7 cycles | 6 | latency testbench |
| leaf credit to bank issue | at most 5 cycles | 3 | latency testbench |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 (0.992 sustained) | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,466 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | bank sign-off, `runs/bank_route_7` |
| top cells | about 14,000 | 15,351 at synthesis | `runs/top_route_7` |
| utilization in partitions | 56% | 53.26% of the bank's core | `runs/bank_route_7` |
| bank outline | 10,313.4 um2 | 151.578 x 68.040 um, met | `runs/bank_route_7` |
| top outline | 62,170.3 um2 | 353.160 x 176.040 um, met | `runs/top_route_7` |
| channel between partitions | at most 12 um | 10.008 um | `runs/top_route_7` |
| SLVT share | at most 32% | 7.0% of bank cells, 11.0% of top cells | `runs/bank_route_7`, `runs/top_route_7` |
| static IR drop | 3% a rail (bank 1%, top 2%) | bank 0.64%, top VDD 1.84%, VSS 1.80% | `runs/bank_route_7`, `runs/top_route_7` |
| coverage, lines and branches | at least 90% | 100% at both levels | bank and top sign-off |
| mutants caught | 85% of 30, 70% of 20 | top 28/30 and 16/20, bank 29/30 and 19/20 | bank and top sign-off |

The sustained workload's power is 48.3 mW a bank (cells at workload
activity plus its six SRAMs), from the bank's sign-off power check on its
final netlist (`runs/bank_route_7`), and 200.7 mW for the whole
combiner with its four banks (`runs/top_route_7`).

## Closed and open

Closed in the seventh pass, each shown by a sign-off run:

* Bank setup: +6.5 ps (was -12.3 ps). The fetch register's entry, tile
  and slot now load whenever it is empty or hands its read over, so
  `fetch_ready` passes one gate before the enable's fan-out
  (Specification, section Units; Design review, last paragraph).
* Top setup into the banks' `core_rst_n`: the views are written with
  `test_mode` at 0, and the pin's setup arc fell from 476.6 ps to -0.1 ps.
* Slew after the repair stage's routing, at both levels: a
  threshold-voltage stage on the final routing swaps slow drivers to SLVT
  (116 at the top, none needed in the bank).
* Top routing: no marker (was four at `u_bank0`'s edge), with M7 kept off
  the strip across each bank's spine edge.
* Top hold: +6.4 ps at FF (was -0.03 ps at SS).
* `SIGNOFF PASS brc_bank` and `SIGNOFF PASS brc_top`, each also with
  `--release`.
* Flat timing across the boundary: `fetch_ready` +22.1 ps (was -11.5 ps),
  `fetch_*` +34.2 ps (was -6.8 ps). The top's register tree now starts
  after four delay buffers at the clock port, so the banks' registers are
  17 to 32 ps after the top's (were 40 to 60 ps).

Shown in the eighth pass:

* `make signoff` rebuilds the bank from an empty build folder with no hand
  step, to the same netlist and views and `SIGNOFF PASS brc_bank`
  (`runs/bank_route_8`).
* The AXI input path into the AXI port's data clock gate is gone from flat
  timing's misses (RTL change; Design review, Changes after RTL freeze).

Open:

* Flat timing, func SS, release 1.1: `axi_rid[0]` into the AXI port's data
  clock gate misses by 6.2 ps, and `mc_req_*` from `u_bank0` into the
  response root by 0.4 ps. Flat timing counts every port budget from the
  mean of all registers, the top's sign-off from the top's own. On the
  eighth pass's layout (HEAD's design) the AXI miss is gone, but
  `mc_req_*` misses by 6.1 ps and the leaf inputs' hold by 15.9 ps at FF,
  because the top's registers ended later than the banks' instead of
  earlier. The routed top and banks land up to 20 ps apart either way from
  the tree stage's estimate, so the means must be measured on the routed
  layout and the top's tree moved once more. The banks' views time their
  outputs about 10 ps early against flat timing (`runs/top_route_8a`). A
  3% derate on the banks' arcs in the top's flow had no effect, since
  OpenSTA does not derate a timing model's arcs (`runs/top_route_8`), and
  was taken out again.
* The top of `runs/top_route_8` fails sign-off's clock slew at
  `u_axi_read_port.outstanding[31]` (88.7 ps at TT, limit 60). Release 1.1
  does not have this miss.
* One `make signoff` from a clean checkout has not run to its end: the
  eighth pass's make was stopped in the top's routing, and its top was then
  built with the bank's stages held.
* The banks' input pins see slow edges from the top that no view limits:
  up to 496.5 ps at `u_bank1/scan_in[1]` and 376.4 ps on `fill_data`, at
  SS. Sign-off does not judge a macro's pins; flat timing times them.
* The SRAMs' clock pins come 13 to 30 ps after the bank's register mean,
  not the 60 ps ahead that the flow asks for (no tree net reaches them
  earlier), and the fetch table's entry clock gates were clocked about
  140 ps ahead of the mean on the sixth pass's final layout, so the tag
  reads into their enables are among the bank's tightest paths.
* Fairness (Design review RF-2 and RF-3): a row retried as issued while it
  also loses the crossbar, and a holder that presents every cycle, can
  keep a row from its bank; the Interface says so, and `make
  fairness-misses` runs both cases, which fail today. Letting the turn win
  over the hold was reviewed and not taken (RF-3a).

## Release

Release 1.1 is made from the seventh pass's databases, with the RTL and
flow of commit 2061f98. Later commits change the AXI read port's RTL and
the top's flow (the eighth pass), so a build of the current commit gives
the layouts of `runs/top_route_8`, not those of the release. Its views come from `make handoff` on those
databases, which passed every read-back check (timing views of each mode,
abstracts, streams, and the top's eight-combiner array), and
`doc/pin_order.rst` from `make pin-order`. `signoff run --release` at each
level, from the pass's clean clone, says:

    SIGNOFF PASS brc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release is not signed off as a whole: flat timing misses by 6.2 ps at
SS, and `signoff/pending` keeps that row. Release 1.0 was made from the
sixth pass (commit f18caae), with both levels failing `--release`.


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
netlist. It took 10 to 13 minutes on 15 cores in clean clones (677 s on
commit d0c27f3).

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
(`runs/bank_route_8`). The bank's sign-off
takes about 16 minutes and the top's about 21 on 4 to 8 jobs.
`make handoff` then builds the
hand-off views, and `make pin-order` writes `doc/pin_order.rst`. `make
model` runs the Murphi models (about 10 minutes). Each flow stage has a
target (`make bank-cts`, `make top-route` and so on) and is rerun when the
content of its inputs changes.
