# Hollyford-BRC

The broadcast read combiner of an inference accelerator's compute cluster.
It sits between the 16 PE rows of a cluster and the cluster's NoC port,
holds requests for the same 256-byte tile for a programmable window, issues
one AXI4 read per tile and multicasts the returned tile to every row that
asked for it. The design is ASAP7 at 943 ps (1.06 GHz) at the SS corner, in
two levels: `brc_top` and four hardened `brc_bank` partitions around a
spine, with 24 `fakeregfile_128x64` SRAMs.

![Placed top with the four banks](runs/top_place_2.png)

The documents are in `doc/`: the specification (`specification.rst`), the
interface seen at the ports and ring registers (`interface.rst`), the
floorplan as built, the verification plan, the protocol model and the design
review.

## Status

The design is placed at both levels and is not signed off. Every figure
below comes from commit b3e1c06 or earlier, as the run named beside
it. Placement figures are at the slow corner with 5% OCV, the clock
uncertainty, scan flops and clock gates in, and ideal clocks; the top's
figures across bank pins rest on views of the placed bank and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, bank | 943 ps | placed, +4.7 ps setup | `runs/bank_place_2` |
| core clock at SS, top | 943 ps | placed, +1.0 ps setup | `runs/top_place_2` |
| request to accept or retry | at most 8 cycles | 6 | top testbench, `test=workload` |
| credit to first beat | at most 12 cycles | 9 | top testbench, `test=workload` |
| credit to bank issue | at most 5 cycles | 3 | latency testbench (`make latency`) |
| staging read to first beat | at most 7 cycles | 6 | latency testbench (`make latency`) |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,545 at synthesis (`FETCH_SLOTS` 24, the largest accepted) | `runs/bank_place_2` |
| top cells | about 14,000 | 15,187 at synthesis | `runs/top_place_1` |
| utilization in partitions | 56% | 50.5% placed | `runs/bank_place_2` |
| channel between partitions | at most 12 um | 10.0 um | `runs/top_place_2` |
| SLVT share | at most 32% | 8.9% of bank cells, 8.0% of top cells | `runs/bank_place_2`, `runs/top_place_2` |
| mutants caught | 85% of 30, 70% of 20 | pass at both levels | `make mutants-top mutants-bank` |

Closed:

* The specification, the interface and the design review, with the
  protocol models (`make model`).
* The RTL of every unit at full size, the reference model, the sign-off
  testbench (twelve runs) and the latency testbench.
* Constraints for both levels and modes, and the flow through placement at
  both levels, with the floorplan, pin, power-grid, scan and check stages.

Open:

* Clock trees, routing, GDS and the whole sign-off run at both levels.
* Flat timing across the levels, and the bank port budgets rebudgeted from
  it (the present budgets come from the cycle tables).
* The bank outline: it is still the plan's first estimate (150 x 68 um),
  and the placed bank is at 50.5%, so the outline is set at RTL freeze from
  the growth that the clock tree and repair show.
* Coverage, the scan shift simulation, the four-state reset simulation and
  the project's other own scripts.
* The top's IR-drop analysis with each bank's load at its supply pins
  (design review R2-3).
* The fairness bound holds only for windows of at least 6 cycles
  (Interface, section Fairness).

The whole `signoff run` has not been made at either level yet, so no
sign-off item has a pending row. CI runs the groups named under Testing.

## Tools

The project needs the machine's installed tools: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Icarus Verilog, KLayout, rumur (for `make model`, outside CI) and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, the latency testbench, `signoff run
--only lock,design,bench` and the mutants at both levels, the bank flow
through global placement with its floorplan and scan check, and `signoff
run --early` on the placed bank and on the top's synthesized netlist. It
takes about 20 minutes on four cores. `make model` runs the Murphi models
(about 8 minutes). The flow's stages have a target each (`make bank-place`,
`make bank-views`, `make top-place`, `make top-check` and so on), and each
stage is rerun when the content of its inputs changes.
