# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Routed top with the four banks](runs/top_route_2.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the verification plan, the protocol model and the design
review.

## Status

Both levels have been taken to GDS and through the whole `signoff run`
once, and neither is signed off: `signoff` says `SIGNOFF FAIL` at both
levels. Every miss stands in `signoff/pending` with its figure. The figures
below come from the runs named beside them, on the RTL of commit 37b7244,
which this commit keeps; each run record gives the scripts' commit and the
steps that were run by hand.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | setup -12.7 ps (11 endpoints), hold -7.9 ps at FF | `runs/bank_route_2` |
| core clock at SS, top | 943 ps | setup -91.2 ps (119 endpoints, the crossbar behind the banks' hold row), hold -31.6 ps at FF | `runs/top_route_2` |
| request to accept or retry | at most 8 cycles | 6 | top testbench, `test=workload` |
| credit to first beat | at most 12 cycles | 9 | top testbench, `test=workload` |
| credit to bank issue | at most 5 cycles | 3 | latency testbench (`make latency`) |
| staging read to first beat | at most 7 cycles | 6 | latency testbench (`make latency`) |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,545 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | `runs/bank_place_2` |
| top cells | about 14,000 | 15,187 at synthesis | `runs/top_place_1` |
| utilization in partitions | 56% | 56.58% of the core (5,708 um2 of cells and SRAMs), over the limit | `runs/bank_route_2` |
| channel between partitions | at most 12 um | 10.0 um | `runs/top_route_2` |
| SLVT share | at most 32% | 7.5% of bank cells, 17.6% of top cells | `runs/bank_route_2`, `runs/top_route_2` |
| coverage, lines and branches | at least 90% | 100% at both levels | `make coverage` |
| mutants caught | 85% of 30, 70% of 20 | pass at both levels | `make mutants-top mutants-bank` |

## RTL freeze

The RTL is frozen at this commit. Its last change in this pass, a
restructured crossbar turn search and winner select, was withdrawn because
it made the placed top slower under the flow's synthesis (see
`runs/top_route_1`), so the RTL equals that of commit 37b7244.

The bank outline is set from this pass. Cells and SRAMs took 5,094 um2
placed (`runs/bank_place_2`) and 5,708 um2 after the tree, hold repair
and routing, a growth of 12.1%. At 56% that area needs a core of
10,193 um2. With the height fixed by the two stacked SRAMs the core is
2,797 sites wide, which gives 55.99%:

| Outline | Width | Height | Area |
|---|---|---|---|
| bank (die) | 151.578 um | 68.040 um | 10,313.4 um2 |
| bank core | 151.038 um | 67.500 um | 10,195.1 um2 |
| top (die) | 353.160 um | 176.040 um | 62,170.3 um2 |

The top keeps its spine (50.004 um), channels (10.008 um) and north strip
(29.952 um). The layouts of this pass were built at the old outline
(150.012 x 68.040 um for the bank, 350.028 x 176.040 um for the die).

## Closed and open

Closed:

* The specification, the interface and the design review, with the
  protocol models (`make model`).
* The RTL of every unit at full size, the reference model, the sign-off
  testbench (twelve runs) and the latency testbench.
* Constraints for both levels and modes, and the flow from synthesis to
  GDS at both levels: clock trees with the macros' clock pins hung on the
  register tree, repair after the tree and after global routing, detailed
  routing, extraction and the stream (`make bank-gds`, `make top-gds`).
* Own checks in `make signoff`: scan flush through every chain and a
  four-state reset simulation on the final netlists, utilization, channels,
  SLVT share, port-register skew and clock slew on the final layouts, and
  flat timing across both levels.

Open (each with its figure in `signoff/pending` or the run records):

* Timing at both levels. The bank misses setup by 12.7 ps and hold by
  7.9 ps, which its repair stage on the routed layout would have taken, but
  that stage stopped with DRT-1231 on an untouched net. The top misses setup
  by 91.2 ps in the crossbar behind the banks' hold row, where flat timing
  shows the bank's and the top's shares summing to 99 ps over the period.
  Two restructurings of the crossbar made it slower under the flow's
  synthesis and were withdrawn (`runs/top_route_1`).
* Clock skew at port registers and clock slew at both levels. The flow's
  own port-register balancing overshot and hung up to 86 registers on one
  buffer (`runs/bank_route_2`).
* The bank's port budgets: flat timing gives the measured figures
  (`runs/top_route_2`), and they are not applied yet.
* Utilization: the routed bank is at 56.58% of its core, over the 56%
  limit. The outline above is for the next pass.
* The top: 22 nets on M8, its IR drop (9.1% on VSS against 2%), slew on
  6 to 34 pins, and the bank LEF that it was built on. The top's IR-drop
  analysis with each bank's load (design review R2-3) is not run.
* The repair stage on the routed layout needs to route round DRT-1231
  before either level can be rebuilt by `make signoff` without a hand step.
* The fairness bound holds only for windows of at least 6 cycles
  (Interface, section Fairness).
* The four-state reset simulation covers DR-4 only in part (verification
  notes, section Checks on the layout).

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
netlist. It took 18 to 24 minutes on four cores in a clean clone.

`make signoff` builds both levels from the sources to GDS, runs the whole
`signoff run` at each (the bank's first, which the top's levels check
reads) and then the own checks on the final layouts; `make -k signoff` runs
every part despite a failure. It takes about three hours on eight cores,
most of it in detailed routing. In this pass its repair stage on the
routed layout failed in the bank and was stopped at the top for time (see
Open), so the final stages were run by hand on the detailed route. `make
model` runs the Murphi models (about 8 minutes). Each flow stage has a target (`make bank-cts`, `make
top-route` and so on) and is rerun when the content of its inputs changes.
