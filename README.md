# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Routed top with the four banks](runs/top_route_6.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the integration notes, the pin order, the verification
plan, the protocol model and the design review.

## Status

The design is not signed off. The sixth pass gives `SIGNOFF OPEN` for the
bank (every miss is on `signoff/pending`) and `SIGNOFF FAIL` for the top:
its four routing markers had no pending row, its port skew row had no miss
left under it (now removed), and its record moved (now recorded). Every miss stands in `signoff/pending` with its figure and cause. The
figures below come from the sixth pass: commit f18caae, built by `make -j2
-k signoff` in a clean clone with no hand step. The build folder was the
fifth pass's, so make reran what had changed by content: the bank from its
repair stage, the top from its floorplan (`runs/bank_route_6`,
`runs/top_route_6`). The bank's figures that did not move since the fifth
pass (synthesis to routing) come from that pass's run in an empty folder
(`runs/bank_route_5`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | setup -12.3 ps (27 endpoints, `fetch_ready` to the fetch register), hold met at FF (+9.5 ps) | `runs/bank_route_6` |
| core clock at SS, top | 943 ps | setup -33.5 ps (the banks' `core_rst_n`, against the view's test-mode arc), hold -0.03 ps at SS on one leaf input | `runs/top_route_6` |
| flat timing, both levels | 943 ps, hold at FF | func SS setup -13.8 ps (AXI input against the all-register mean; `fetch_ready` -11.5, `fetch_*` -6.8 across the boundary), func FF hold +0.3 ps; shift passes at SS and FF | `runs/top_route_6` |
| request to accept or retry | at most 8 cycles | 6 (accept), 6 (retry) at `u_bank3` | latency testbench, `make latency`; top testbench, `test=workload` |
| staging read to first beat | at most 7 cycles | 6 | latency testbench |
| leaf credit to bank issue | at most 5 cycles | 3 | latency testbench |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 (0.992 sustained) | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,501 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | bank sign-off, `runs/bank_route_6` |
| top cells | about 14,000 | 15,351 at synthesis | `runs/top_route_6` |
| utilization in partitions | 56% | 53.44% of the bank's core | `runs/bank_route_6` |
| bank outline | 10,313.4 um2 | 151.578 x 68.040 um, met | `runs/bank_route_6` |
| top outline | 62,170.3 um2 | 353.160 x 176.040 um, met | `runs/top_route_6` |
| channel between partitions | at most 12 um | 10.008 um | `runs/top_route_6` |
| SLVT share | at most 32% | 8.8% of bank cells, 10.2% of top cells | `runs/bank_route_6`, `runs/top_route_6` |
| static IR drop | 3% a rail (bank 1%, top 2%) | bank 0.62%, top VDD 1.84%, VSS 1.80% | `runs/bank_route_6`, `runs/top_route_6` |
| coverage, lines and branches | at least 90% | 100% at both levels | bank and top sign-off |
| mutants caught | 85% of 30, 70% of 20 | top 28/30 and 16/20, bank 29/30 and 19/20 | bank and top sign-off |

The sustained workload's power is 48.4 mW a bank (cells at workload
activity plus its six SRAMs), from the bank's sign-off power check on its
final netlist (`runs/bank_route_6`), and 201.1 mW for the whole
combiner with its four banks (`runs/top_route_6`).

## Closed and open

Closed in the fifth and sixth passes:

* `make -k signoff` ran from a clean clone to both levels' sign-off and
  the own checks with no hand step; the top's sign-off now runs whatever
  the bank's verdict, and `signoff-bank` then gives that verdict.
* `test_mode` is buffered from its port (was 502.5 ps of slew at SS).
* No functional setup into the banks' scan inputs at the top (was
  -47.7 ps).
* Top port skew: every port register within 47.15 ps of the mean (was
  102 beyond it).
* Top hold into `u_axi_read_port.fill_valid` (was -24.3 ps at FF).
* Bank slew: 2 pins over (was 26); bank setup -12.3 ps (was -16.1 ps),
  after the repair stage's hold repair gave up the HB delay cells that
  had cost the fifth pass 49 ps.

Open:

* Bank setup from `fetch_ready` (-12.3 ps). `fetch_ready` is combinational
  from the banks' `fetch_valid` through the top's AR arbiter and back, and
  its flat sum stays over the period; a register on one side of the
  boundary is an architectural change that has not been made.
* Top setup into the banks' `core_rst_n` (-33.5 ps): the bank's views
  carry the test-mode reset bypass (476.6 ps setup), which the functional
  mode cannot exercise (229.2 ps with `test_mode` at 0). The fix is in how
  the bank's views are written, and has not been made.
* Slew after the repair stage's routing: the bank's one 103 um net
  (341.3 ps) and the top's `fill_data` broadcast (360.5 ps), both met on
  the old routing and lengthened by the new.
* Top routing: four shorts on M6 and V6 at `u_bank0`'s spine edge, which
  the fourth pass routed clean.
* Top hold: -0.03 ps at SS on `leaf_req_tile[470]`.
* Flat timing: the AXI inputs are timed from the mean of all registers,
  which flat timing takes over the banks' registers too, 70 ps after the
  top's own; whether the flat reference should be the top's registers, as
  the port budgets are, is not yet decided. The banks' registers are
  clocked 40 to 60 ps after the top's, since the top's routed tree is
  42 ps faster than its estimate at the tree stage.
* Fairness (Design review RF-2 and RF-3): a row retried as issued while it
  also loses the crossbar, and a holder that presents every cycle, can
  keep a row from its bank; the Interface says so, and `make
  fairness-misses` runs both cases, which fail today. Letting the turn win
  over the hold was reviewed and not taken (RF-3a).

## Release

Release 1.0 is made from the sixth pass's databases, commit f18caae, and
is not signed off. Its views come from `make handoff` on those databases,
which passed every read-back check (`runs/top_route_6`). `signoff run
--release` at each level, from a clean clone of that commit, says:

    SIGNOFF FAIL brc_bank (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL brc_top (not signed off): 24 passed; failed: routing, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The release bars take no pending row, so every row of `signoff/pending`
fails there. The figures in this README are that make's results. What the
release leaves open is the list under Open, and the rows of
`signoff/pending`.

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
netlist. It took 11 to 13 minutes on 15 cores in a clean clone, beside
the flow.

`make signoff` builds both levels from the sources to GDS, runs the whole
`signoff run` at each (the bank's first, which the top's levels check
reads) and then the own checks on the final layouts; `make -k signoff` runs
every part despite a failure, and the top's sign-off runs whatever the
bank's verdict. On 14 threads the bank took 87 minutes to its views in an
empty build folder (`runs/bank_route_5`) and the top 87 minutes from its
floorplan to GDS (`runs/top_route_6`), most of it in the two detailed
routings of each level; each level's sign-off takes about an hour more.
`make handoff` then builds the
hand-off views, and `make pin-order` writes `doc/pin_order.rst`. `make
model` runs the Murphi models (about 10 minutes). Each flow stage has a
target (`make bank-cts`, `make top-route` and so on) and is rerun when the
content of its inputs changes.
