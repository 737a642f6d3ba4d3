# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Routed top with the four banks](runs/top_route_3.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the integration notes, the pin order, the verification
plan, the protocol model and the design review.

## Status

The design is not signed off: `signoff` says `SIGNOFF FAIL` at both levels.
Every miss stands in `signoff/pending` with its figure and cause. The
figures below come from the third pass, built from commit 2e336f1's
sources with the two hand steps that the run records give; the RTL is that
of commit 1d6964b.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | setup -35.2 ps (59 endpoints, `fetch_ready` to the fetch register), hold met at FF | `runs/bank_route_3` |
| core clock at SS, top | 943 ps | setup -36.5 ps (20 endpoints, a leaf request into the crossbar's output register), hold -24.3 ps at SS and -22.6 ps at FF (`axi_rid` to `fill_valid`) | `runs/top_route_3` |
| flat timing, both levels | 943 ps, hold at FF | func SS setup -40.3 ps, func FF hold -7.0 ps, shift FF hold -7.0 ps; shift SS passes | `runs/top_route_3` |
| request to accept or retry | at most 8 cycles | 6 (accept), 6 (retry) at `u_bank3` | latency testbench, `make latency`; top testbench, `test=workload` |
| staging read to first beat | at most 7 cycles | 6 | latency testbench |
| leaf credit to bank issue | at most 5 cycles | 3 | latency testbench |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 (0.992 sustained) | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,501 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | bank sign-off, `runs/bank_route_3` |
| top cells | about 14,000 | 15,351 at synthesis | `runs/top_route_3` |
| utilization in partitions | 56% | 52.98% of the bank's core | `runs/bank_route_3` |
| bank outline | 10,313.4 um2 | 151.578 x 68.040 um, met | `runs/bank_route_3` |
| top outline | 62,170.3 um2 | 353.160 x 176.040 um, met | `runs/top_route_3` |
| channel between partitions | at most 12 um | 10.008 um | `runs/top_route_3` |
| SLVT share | at most 32% | 9.2% of bank cells, 10.0% of top cells | `runs/bank_route_3`, `runs/top_route_3` |
| static IR drop | 3% a rail (bank 1%, top 2%) | bank 0.56%, top VDD 2.91%, VSS 3.24%, over | `runs/bank_route_3`, `runs/top_route_3` |
| coverage, lines and branches | at least 90% | 100% at both levels | `make coverage` |
| mutants caught | 85% of 30, 70% of 20 | top 28/30 and 16/20, bank 29/30 and 19/20 | `make mutants-top mutants-bank` |

The sustained workload's power is 48.4 mW a bank (cells at workload
activity plus its six SRAMs), from the bank's sign-off power check on its
final netlist (`runs/bank_route_3`), and 200.9 mW for the whole combiner
with its four banks (`runs/top_route_3`).

## Closed and open

Closed in this pass:

* The outline fixed at RTL freeze is in the locked limits and both levels
  are built at it.
* The clock trees: the port-register balancing is gone, and at the bank
  every port register stands within 34 ps of the mean at every corner
  (sign-off allows 47 ps) with 50 ps of clock slew at TT (limit 60).
* Hold: scan chains are ordered along the built tree, which took the
  bank's hold buffers from 4,277 to 308.
* The crossbar's hold row is registered (the -91 ps path of the second
  pass is gone), the ring's window keeps a lower bound of 6, and the bank's
  fetch register is loaded by enable. The first two were reviewed (Design
  review, RF-1 to RF-4), the third was not; the models and benches follow
  all three.
* Functional mode does not time setup into scan inputs; the scan flush
  check traces every SE pin to `scan_en`.
* The top's grid reaches its outer rails (the 9.1% drop of the second
  pass), its M6-M9 stacks keep M7 within its maximum width (the deck's
  M7.W.2 markers are gone), and detailed routing is held to M7.
* `make handoff` builds and reads back every hand-off view.

Open:

* The repair stage on the routed layout: its detailed routing stops with
  DRT-1231 on a different scan pin at each attempt and then does not
  converge, so both levels' final stages ran on the detailed route by hand.
  `make signoff` does not yet rebuild without a hand step.
* Bank setup from `fetch_ready` (-35.2 ps): the 650 ps budget outside the
  bank is about 35 ps too much for the fetch selection inside.
* The top: setup -36.5 ps in the crossbar and hold -24.3 ps at the AXI
  read port (the repair stage on the routed layout was not run), 16 slew
  pins, 9 port
  registers late by up to 67 ps, 5 routing markers where vias meet the
  west banks' abstracts at their edge, and IR drop of 2.91% and 3.24%
  against 2% at the south banks, since the M6 to M9 stacks were cut to four
  columns to keep M7 within its width.
* Flat timing: `fetch_ready` and `mc_req_*` still sum over the period by
  17.6 and 40.1 ps, and the north banks are clocked about 60 ps after the
  south ones, because their clock buffers' arrival is read before the long
  wire to their pins.
* Fairness (Design review RF-2 and RF-3): a row retried as issued while it
  also loses the crossbar, and a holder that presents every cycle, can
  keep a row from its bank; the Interface says so, and `make
  fairness-misses` runs both cases, which fail today.
* Release 1.0 is not made: `make signoff` has not run from a clean
  checkout, and the design is not signed off.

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
netlist. It took 9 to 10 minutes on 7 to 14 cores in a clean clone.

`make signoff` builds both levels from the sources to GDS, runs the whole
`signoff run` at each (the bank's first, which the top's levels check
reads) and then the own checks on the final layouts; `make -k signoff` runs
every part despite a failure. It takes about three hours on eight cores,
most of it in detailed routing, and in this pass its repair stage on the
routed layout did not finish (see Open). `make handoff` then builds the
hand-off views, and `make pin-order` writes `doc/pin_order.rst`. `make
model` runs the Murphi models (about 10 minutes). Each flow stage has a
target (`make bank-cts`, `make top-route` and so on) and is rerun when the
content of its inputs changes.
