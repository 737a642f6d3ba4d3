#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_")
FIRST_STAGE = re.compile(r"(^|\.)first_stage(\$|\[|$)")
BANK = "brc_bank"


def expected_chains(level):
    """Chain bits and their clocks as the Interface's Test ports table gives them."""
    if level == "bank":
        return {bit: ("core_clk" if bit < 4 else "ring_clk", None) for bit in range(5)}
    chains = {}
    for bank in range(4):
        for bit in range(5):
            clock = "core_clk" if bit < 4 else "ring_clk"
            chains[5 * bank + bit] = (clock, (f"u_bank{bank}", bit))
    for bit in range(20, 25):
        chains[bit] = ("core_clk" if bit < 24 else "ring_clk", None)
    return chains


class Module:
    def __init__(self, name, data):
        self.name = name
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.driver = {}
        self.loads = defaultdict(list)

        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                if info["direction"] == "input":
                    self.driver[bit] = ("port", port, index)
                else:
                    self.loads[bit].append(("port", port, index))

        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", cell_name, pin, index)
                    else:
                        self.loads[bit].append(("cell", cell_name, pin, index))

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]

    def pin_bit(self, cell_name, pin, index=0):
        bits = self.cells[cell_name]["connections"].get(pin)
        if not bits or isinstance(bits[index], str):
            return None
        return bits[index]

    def kind(self, cell_name):
        return self.cells[cell_name]["type"]

    def source(self, bit):
        """Port that drives a net through buffers, inverters and clock gates."""
        invert = 0
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                return None, invert, "undriven"
            if driver[0] == "port":
                return driver[1], invert, None
            cell_name, pin = driver[1], driver[2]
            kind = self.kind(cell_name)
            if BUFFER.match(kind) or INVERTER.match(kind):
                invert ^= bool(INVERTER.match(kind))
                bit = self.pin_bit(cell_name, "A")
            elif CLOCK_GATE.match(kind) and pin == "GCLK":
                bit = self.pin_bit(cell_name, "CLK")
            else:
                return None, invert, f"{kind} {cell_name}"
        return None, invert, "loop"

    def chain_loads(self, bit):
        """Scan elements that a net reaches through buffers and inverters."""
        found = []
        frontier = [(bit, 0)]
        seen = set()
        while frontier:
            bit, invert = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load in self.loads[bit]:
                if load[0] == "port":
                    if load[1] == "scan_out":
                        found.append((("port", load[2]), invert))
                    continue
                cell_name, pin = load[1], load[2]
                kind = self.kind(cell_name)
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append((("flop", cell_name), invert))
                elif kind == BANK and pin == "scan_in":
                    found.append((("bank", cell_name, load[3]), invert))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    output = self.pin_bit(cell_name, "Y")
                    if output is not None:
                        frontier.append((output, invert ^ bool(INVERTER.match(kind))))
        return found


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.invert = 0
        self.clocks = set()
        self.banks = []
        self.last = None
        self.first_stages = []
        self.errors = []


def check_enable(module, bit, where, chain):
    source, invert, problem = module.source(bit) if bit is not None else (None, 0, "unconnected")
    if source != "scan_en" or invert:
        chain.errors.append(f"{where}: scan enable comes from {source or problem}"
                            f"{' inverted' if invert else ''}, not scan_en")


def trace(module, bit, banks, visited):
    chain = Chain(bit)
    net = module.port_bit("scan_in", bit)
    while True:
        found = module.chain_loads(net)
        if len(found) != 1:
            what = ", ".join(str(element) for element, _ in found) or "nothing"
            chain.errors.append(f"after {chain.last or f'scan_in[{bit}]'} the chain reaches {what}")
            return chain
        element, invert = found[0]
        chain.invert ^= invert

        if element[0] == "port":
            if element[1] != bit:
                chain.errors.append(f"ends at scan_out[{element[1]}]")
            for name in chain.first_stages:
                where = "ends on" if name == chain.last else "passes through"
                chain.errors.append(f"{where} the synchronizer first stage {name}")
            return chain

        if element[0] == "flop":
            name = element[1]
            if name in visited:
                chain.errors.append(f"reaches {name} a second time")
                return chain
            visited[name] = bit
            kind = module.kind(name)
            chain.length += 1
            chain.invert ^= 1
            chain.last = name
            if FIRST_STAGE.search(name):
                chain.first_stages.append(name)
            check_enable(module, module.pin_bit(name, "SE"), name, chain)
            clock, clock_invert, problem = module.source(module.pin_bit(name, "CLK"))
            chain.clocks.add(f"{'~' if clock_invert else ''}{clock or problem}")
            if not kind.startswith("SDFH"):
                chain.errors.append(f"{name} is {kind}, not a rising-edge scan flop")
            net = module.pin_bit(name, "QN")
            if net is None:
                chain.errors.append(f"{name} has no QN connection")
                return chain

        else:
            instance, inner = element[1], element[2]
            inside = banks[inner]
            chain.length += inside.length
            chain.invert ^= inside.invert
            chain.banks.append((instance, inner))
            chain.last = f"{instance}.{inside.last}"
            for clock in inside.clocks:
                invert = clock.startswith("~")
                source, clock_invert, problem = module.source(module.pin_bit(instance, clock.lstrip("~")))
                chain.clocks.add(f"{'~' if invert ^ clock_invert else ''}{source or problem}")
            check_enable(module, module.pin_bit(instance, "scan_en"), instance, chain)
            net = module.pin_bit(instance, "scan_out", inner)
            if net is None:
                chain.errors.append(f"{instance} scan_out[{inner}] is unconnected")
                return chain


def check_module(module, level, banks):
    visited = {}
    chains = []
    expected = expected_chains(level)
    width = len(module.ports["scan_in"]["bits"])
    if width != len(expected) or len(module.ports["scan_out"]["bits"]) != width:
        raise SystemExit(f"{module.name}: {width} scan_in bits, the Interface gives {len(expected)}")

    for bit in range(width):
        chain = trace(module, bit, banks, visited)
        clock, bank = expected[bit]
        if chain.clocks and chain.clocks != {clock}:
            chain.errors.append(f"clocks {sorted(chain.clocks)}, expected {clock}")
        if bank and chain.banks != [bank]:
            chain.errors.append(f"passes through {chain.banks}, expected {bank[0]} scan_in[{bank[1]}]")
        if not bank and chain.banks:
            chain.errors.append(f"passes through {chain.banks}, expected the level's own flops")
        if chain.length == 0:
            chain.errors.append("has no flop")
        chains.append(chain)

    # UNCHAINED FLOPS
    # Plain flops are allowed only as synchronizer first stages.
    problems = []
    for name, cell in module.cells.items():
        kind = cell["type"]
        if SCAN_FLOP.match(kind) and name not in visited:
            problems.append(f"scan flop {name} is on no chain")
        elif FLOP.match(kind) and not SCAN_FLOP.match(kind) and not FIRST_STAGE.search(name):
            problems.append(f"{kind} {name} is neither a scan flop nor a synchronizer first stage")
    return chains, problems


def write_testbench_files(module, chains, directory):
    with open(f"{directory}/chains.svh", "w") as out:
        count = len(chains)
        out.write(f"localparam int CHAINS = {count};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c.length) for c in chains))
        out.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(c.invert) for c in chains))
        ring = ", ".join("1" if c.clocks == {"ring_clk"} else "0" for c in chains)
        out.write("localparam bit RING [CHAINS] = '{%s};\n" % ring)

    with open(f"{directory}/harness.svh", "w") as out:
        for port, info in module.ports.items():
            width = len(info["bits"])
            out.write(f"logic {f'[{width - 1}:0] ' if width > 1 else ''}{port};\n")
        connections = ",\n  ".join(f".{port}({port})" for port in module.ports)
        out.write(f"\n{module.name} dut (\n  {connections}\n);\n\n")
        # Resets are held inactive. Shifting does not depend on them.
        out.write("task automatic clear_inputs;\n")
        for port, info in module.ports.items():
            if info["direction"] == "input":
                value = "1'b1" if port.endswith("_rst_n") else "'0"
                out.write(f"  {port} = {value};\n")
        out.write("endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--level", choices=["bank", "top"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.json) as source:
        modules = json.load(source)["modules"]
    failures = []

    banks = []
    if args.level == "top":
        bank = Module(BANK, modules[BANK])
        banks, problems = check_module(bank, "bank", [])
        failures += [f"{BANK} chain {c.bit}: {e}" for c in banks for e in c.errors]
        failures += [f"{BANK}: {p}" for p in problems]

    name = BANK if args.level == "bank" else "brc_top"
    module = Module(name, modules[name])
    chains, problems = check_module(module, args.level, banks)
    failures += [f"chain {c.bit}: {e}" for c in chains for e in c.errors]
    failures += problems

    print(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'inverts':<7}  last flop")
    for chain in chains:
        clocks = ",".join(sorted(chain.clocks)) or "-"
        print(f"{chain.bit:>5}  {clocks:<10} {chain.length:>6}  {'yes' if chain.invert else 'no':<7}  {chain.last}")
    total = sum(chain.length for chain in chains)
    print(f"{len(chains)} chains, {total} flops")

    for failure in failures[:50]:
        print(f"ERROR: {failure}")
    if len(failures) > 50:
        print(f"ERROR: and {len(failures) - 50} more")
    if failures:
        print("SCAN CHAINS FAIL")
        return 1

    write_testbench_files(module, chains, args.out)
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
