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
floorplan, the verification plan, the protocol model and the design review.

## Status

Figures name the run in `runs/` that made them, and every figure comes from
commit STATUS_COMMIT unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS | 943 ps | bank placed, +1.5 ps setup (16 slots, ideal clocks) | `bank_place_1` |
| request to accept or retry | at most 8 cycles | 6 | top testbench, `test=workload` |
| credit to first beat | at most 12 cycles | 9 | top testbench, `test=workload` |
| credit to bank issue | at most 5 cycles | 3 | latency testbench |
| staging read to first beat | at most 7 cycles | 6 | latency testbench |
| peak accepts per cycle | at least 4.0 | 4.0 | top testbench, `test=workload` |
| beats per cycle | at least 1.0 | 1.0 | top testbench, `test=workload` |
| bank cells | about 26,000 | 20,039 at synthesis (`FETCH_SLOTS` 24) | Specification, Sizing |
| top cells | about 14,000 | about 9,500 (Yosys estimate) | |
| utilization in partitions | 56% | 46.1% placed (16 slots) | `bank_place_1` |
| SLVT share | at most 32% | 8.7% of bank cells | `bank_place_1` |

Closed: the specification and interface, the RTL of every unit at full size,
the bank's constraints and flow through placement.

Open: the top-level flow, clock trees, routing, GDS and the full sign-off
run at both levels; flat timing across the levels; the outline at RTL
freeze (the bank outline is still the plan's first estimate); coverage.
`signoff/pending` lists every item that does not pass yet, with its
figure.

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
--only lock,design,bench` and the mutants at both levels, `signoff run
--early` on each level, the bank flow through global placement with its
floorplan and scan check. `make model` runs the Murphi models. The flow's
stages have a target each (`make bank-place`, `make top-place` and so on).
