# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Routed top with the four banks](runs/top_route_4.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the integration notes, the pin order, the verification
plan, the protocol model and the design review.

## Status

The design is not signed off: `signoff` says `SIGNOFF FAIL` for the bank
and `SIGNOFF FAIL` for the top. Every miss stands in `signoff/pending` with
its figure and cause. The figures below come from the fourth pass, built
in an empty build folder from the sources of commit 7b1631c (the flow as of
commit e336927). The bank ran through unattended; the top's run was
restarted twice by hand, as `runs/top_route_4` says. The flow changes of
commit a706667 and later have not yet run in a full pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | setup -16.1 ps (36 endpoints, `fetch_ready` to the fetch register), hold met at FF (+9.5 ps) | `runs/bank_route_4` |
| core clock at SS, top | 943 ps | setup -47.7 ps (`scan_in[5]` into `u_bank1`, then -5.5 ps in the crossbar), hold -24.3 ps at FF (`axi_rid` to `fill_valid`) | `runs/top_route_4` |
| flat timing, both levels | 943 ps, hold at FF | func SS setup -44.1 ps, func FF hold -3.1 ps; shift passes at SS and FF | `runs/top_route_4` |
| request to accept or retry | at most 8 cycles | 6 (accept), 6 (retry) at `u_bank3` | latency testbench, `make latency`; top testbench, `test=workload` |
| staging read to first beat | at most 7 cycles | 6 | latency testbench |
| leaf credit to bank issue | at most 5 cycles | 3 | latency testbench |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 (0.992 sustained) | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,501 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | bank sign-off, `runs/bank_route_4` |
| top cells | about 14,000 | 15,351 at synthesis | `runs/top_route_4` |
| utilization in partitions | 56% | 53.43% of the bank's core | `runs/bank_route_4` |
| bank outline | 10,313.4 um2 | 151.578 x 68.040 um, met | `runs/bank_route_4` |
| top outline | 62,170.3 um2 | 353.160 x 176.040 um, met | `runs/top_route_4` |
| channel between partitions | at most 12 um | 10.008 um | `runs/top_route_4` |
| SLVT share | at most 32% | 8.7% of bank cells, 9.7% of top cells | `runs/bank_route_4`, `runs/top_route_4` |
| static IR drop | 3% a rail (bank 1%, top 2%) | bank 0.62%, top VDD 1.84%, VSS 1.80% | `runs/bank_route_4`, `runs/top_route_4` |
| coverage, lines and branches | at least 90% | 100% at both levels | bank and top sign-off |
| mutants caught | 85% of 30, 70% of 20 | top 28/30 and 16/20, bank 29/30 and 19/20 | bank and top sign-off |

The sustained workload's power is 48.4 mW a bank (cells at workload
activity plus its six SRAMs), from the bank's sign-off power check on its
final netlist (`runs/bank_route_4`), and 201.1 mW for the whole
combiner with its four banks (`runs/top_route_4`).

## Closed and open

Closed in this pass:

* The repair stage on the routed layout now routes every net again from
  its guide, which ends the DRT-1231 stops: both levels ran it with no
  violation left, and the bank was built from the sources to its views
  with no hand step.
* The top's IR drop is within its share (the M9 straps one of each net
  every 5.4 um), and its routing check passes (vias kept off the banks'
  spine edge).
* The four banks' clock pins are fed by their arrival at the pin: the
  banks' registers now lie within 30 ps of each other, against 60 ps.
* The bank's output setup (`mc_beat_data[34]`) is met.

Open:

* Bank setup from `fetch_ready` (-16.1 ps) and 26 slew pins at up to
  332 ps: the repair stage repairs on the old routing with no margin, and
  the new routing and sign-off's extraction read worse.
* Top hold into `u_axi_read_port.fill_valid` (-24.3 ps at FF): hold repair
  buffers the input's whole net and gives up. The repair stage now puts a
  delay cell before the one pin on the path with setup to spare (tried on
  the global-routing database only).
* Top slew: `test_mode` is unbuffered from the west edge (502.5 ps), since
  the flow holds it constant. Top setup into the banks' scan inputs, which
  the functional constraints still time. 102 port registers sit just over
  the 47.15 ps skew limit (50.1 ps worst).
* Flat timing: the banks' registers are clocked 30 to 60 ps after the
  top's, which costs the AXI inputs and `mc_req_*` their setup in flat
  timing, and `fetch_ready` still sums over the period.
* Fairness (Design review RF-2 and RF-3): a row retried as issued while it
  also loses the crossbar, and a holder that presents every cycle, can
  keep a row from its bank; the Interface says so, and `make
  fairness-misses` runs both cases, which fail today. Letting the turn win
  over the hold was reviewed and not taken (RF-3a).
* Release 1.0 is not made: `make signoff` has not run unattended from a
  clean checkout, and the design is not signed off. `make handoff` and
  `signoff run --release` were not run on the fourth pass's databases.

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
every part despite a failure, but skips the top's sign-off when the bank's
fails. On 14 threads the bank took 78 minutes to its views and the top
about three hours, most of it in the tree stage and in the two detailed
routings of each level. `make handoff` then builds the
hand-off views, and `make pin-order` writes `doc/pin_order.rst`. `make
model` runs the Murphi models (about 10 minutes). Each flow stage has a
target (`make bank-cts`, `make top-route` and so on) and is rerun when the
content of its inputs changes.
