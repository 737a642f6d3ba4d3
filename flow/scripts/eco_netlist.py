#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import glob
import gzip
import itertools
import json
import os
import random
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import Counter, defaultdict

CONSTANTS = {"0": "1'b0", "1": "1'b1"}
SCAN_PINS = ("SE", "SI")
SIM_WIDTH = 4096
CANDIDATE_TRIES = 4
CUT_TIMEOUT_MS = 10000
EXACT_TIMEOUT_MS = 120000
WATCHDOG_MARGIN_S = 30


# LIBERTY

class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse Liberty function {text!r}")
        self.inputs = sorted(self.variables(self.tree))
        self.python = eval("lambda v, M: " + self.to_python(self.tree))
        self.buffer = self.tree[0] == "var"

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced Liberty function {self.text!r}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise ValueError(f"cannot parse Liberty function {self.text!r}")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def variables(self, tree):
        if tree[0] == "var":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        if tree[0] == "not":
            return self.variables(tree[1])
        return set().union(*(self.variables(term) for term in tree[1]))

    def to_python(self, tree):
        kind = tree[0]
        if kind == "var":
            return f"v[{self.inputs.index(tree[1])}]"
        if kind == "const":
            return "M" if tree[1] else "0"
        if kind == "not":
            return f"(M ^ {self.to_python(tree[1])})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(self.to_python(term) for term in tree[1]) + ")"

    def to_smt(self, arguments, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return arguments[self.inputs.index(tree[1])]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.to_smt(arguments, tree[1])})"
        return f"({kind} " + " ".join(self.to_smt(arguments, term) for term in tree[1]) + ")"


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.scan = False
        self.polarity = {}                                     # output pin: True when it follows D


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced Liberty group")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.start():group_end(text, match.start())]
            cell = LibCell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body))
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", body):
                pin_body = body[pin.start():group_end(body, pin.start())]
                pin_name = pin.group(2).strip()
                direction = re.search(r"(?<![\w])direction\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    cell.directions.setdefault(pin_name, direction.group(1))
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction and direction.group(1) == "output" and not cell.sequential:
                    cell.functions[pin_name] = Function(function.group(1))
                if re.search(r"(?<![\w])clock\s*:\s*true", pin_body):
                    cell.clocks.add(pin_name)
                if function and direction and direction.group(1) == "output" and cell.sequential:
                    cell.polarity[pin_name] = function.group(1)
            cell.scan = cell.sequential and all(pin in cell.directions for pin in SCAN_PINS)
            cell.polarity = register_polarity(body, cell.polarity)
            cells[name] = cell
    return cells


def register_polarity(body, outputs):
    """Output pins of a flop whose value follows D, or its complement, with scan enable low."""
    found = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if not found:
        return {}
    state, inverse = found.group(1), found.group(2)
    next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body[found.start():group_end(body, found.start())])
    if not next_state:
        return {}
    update = Function(next_state.group(1))
    if "D" not in update.inputs:
        return {}
    polarity = {}
    for pin, text in outputs.items():
        output = Function(text)
        if not set(output.inputs) <= {state, inverse}:
            continue
        relations = set()
        others = [name for name in update.inputs if name not in ("D", "SE")]
        for data in (0, 1):
            for pattern in range(1 << len(others)):
                values = {"D": data, "SE": 0}
                values.update({name: (pattern >> index) & 1 for index, name in enumerate(others)})
                stored = update.python([values[name] for name in update.inputs], 1)
                states = {state: stored, inverse: 1 - stored}
                relations.add(output.python([states[name] for name in output.inputs], 1) == data)
        if len(relations) == 1:
            polarity[pin] = relations.pop()
    return polarity


# NETLIST

class Netlist:
    """Flat netlist keyed by net name, as the layout database names its objects."""

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.wires = {}                                        # every wire name: its net

    def copy(self):
        other = Netlist()
        other.cells = {name: (cell_type, dict(pins)) for name, (cell_type, pins) in self.cells.items()}
        other.ports = dict(self.ports)
        other.wires = self.wires
        return other


def yosys_json(verilog, top, libraries, work, label):
    script = "".join(f"read_liberty -lib {shlex.quote(path)}\n" for path in libraries)
    script += f"read_verilog {shlex.quote(verilog)}\nhierarchy -top {top}\n"
    output = os.path.join(work, f"{label}.json")
    script += f"write_json {shlex.quote(output)}\n"
    script_path = os.path.join(work, f"{label}.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(work, f"{label}.yosys.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", script_path], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"yosys failed on {verilog}, see {log_path}")
    with open(output) as handle:
        return json.load(handle)["modules"][top]


def bit_names(name, info):
    bits = info["bits"]
    if len(bits) == 1 and not info.get("offset"):
        return [name]
    offset = info.get("offset", 0)
    if info.get("upto"):
        return [f"{name}[{offset + len(bits) - 1 - index}]" for index in range(len(bits))]
    return [f"{name}[{offset + index}]" for index in range(len(bits))]


def read_netlist(verilog, top, libraries, work, label):
    module = yosys_json(verilog, top, libraries, work, label)
    netlist = Netlist()
    names = {}
    for name, info in module["ports"].items():
        for bit, bit_name in zip(info["bits"], bit_names(name, info)):
            netlist.ports[bit_name] = (info["direction"], CONSTANTS.get(bit, bit))
            if isinstance(bit, int):
                names.setdefault(bit, bit_name)
    ranked = sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0])))
    for name, info in ranked:
        for bit, bit_name in zip(info["bits"], bit_names(name, info)):
            if isinstance(bit, int):
                names.setdefault(bit, bit_name)

    def net_of(bit):
        if isinstance(bit, str):
            return CONSTANTS.get(bit, "1'bx")
        return names.setdefault(bit, f"$bit{bit}")

    for port, (direction, bit) in netlist.ports.items():
        netlist.ports[port] = (direction, net_of(bit))
    for name, info in module["netnames"].items():
        for bit, bit_name in zip(info["bits"], bit_names(name, info)):
            netlist.wires[bit_name] = net_of(bit)
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            pin_names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits))]
            for pin_name, bit in zip(pin_names, bits):
                pins[pin_name] = net_of(bit)
        netlist.cells[name] = (cell["type"], pins)
    return netlist


def base_pin(pin):
    return pin.split("[")[0]


# LOGIC MODEL

class Logic:
    """Combinational view of a netlist cut at flops, clock gates, macros and ports."""

    def __init__(self, netlist, library, label, rename=None):
        self.label = label
        self.netlist = netlist
        self.gates = {}
        self.alias = {}
        self.inputs = {}
        self.outputs = {}
        self.undriven = []
        rename = rename or (lambda name: name)
        driven = set()
        for name, (cell_type, pins) in netlist.cells.items():
            cell = library.get(cell_type)
            if cell is None:
                raise SystemExit(f"{label}: no Liberty cell for {cell_type} ({name})")
            key_name = rename(name)
            if "output" not in cell.directions.values():
                continue
            for pin, net in pins.items():
                direction = cell.directions.get(base_pin(pin), cell.directions.get(pin))
                if direction == "output":
                    if net.startswith("1'b"):
                        continue
                    driven.add(net)
                    if not cell.sequential and cell.functions:
                        function = cell.functions[pin]
                        arguments = [pins.get(variable, "1'bx") for variable in function.inputs]
                        if function.buffer:
                            self.alias[net] = arguments[0]
                        else:
                            self.gates[net] = (name, pin, function, arguments)
                    else:
                        self.inputs[f"{key_name}/{pin}"] = net
                elif direction == "input" and (cell.sequential or not cell.functions):
                    if base_pin(pin) in cell.clocks or pin in cell.clocks:
                        continue
                    if cell.scan and pin in SCAN_PINS:
                        continue
                    self.outputs[f"{key_name}/{pin}"] = net
        for port, (direction, net) in netlist.ports.items():
            if direction == "input":
                self.inputs[port] = net
                driven.add(net)
            else:
                self.outputs[port] = net
        self.input_of = {net: key for key, net in self.inputs.items()}
        used = [argument for gate in self.gates.values() for argument in gate[3]]
        used += list(self.alias.values()) + list(self.outputs.values())
        for net in dict.fromkeys(used):
            if net not in driven and not net.startswith("1'b"):
                self.undriven.append(net)
        for net in self.undriven:
            key = f"{label}:undriven:{net}"
            self.inputs[key] = net
            self.input_of[net] = key
        self.root_cache = {}
        self.order = self.topological()

    def root(self, net):
        seen = []
        while net in self.alias and net not in self.root_cache:
            seen.append(net)
            net = self.alias[net]
            if len(seen) > 10000:
                raise SystemExit(f"{self.label}: buffer loop at {net}")
        net = self.root_cache.get(net, net)
        for item in seen:
            self.root_cache[item] = net
        return net

    def fanin(self, net):
        return [self.root(argument) for argument in self.gates[net][3]]

    def topological(self):
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if net in state:
                    continue
                state[net] = 1
                stack.append((net, True))
                for argument in self.fanin(net):
                    if argument in self.gates:
                        if state.get(argument) == 1:
                            raise SystemExit(f"{self.label}: combinational loop through {argument}")
                        if argument not in state:
                            stack.append((argument, False))
        return order

    def simulate(self, input_values, mask):
        values = {"1'b0": 0, "1'b1": mask}
        for key, net in self.inputs.items():
            values[net] = input_values[key]
        for net in self.order:
            function = self.gates[net][2]
            arguments = [values.get(self.root(argument), 0) for argument in self.gates[net][3]]
            values[net] = function.python(arguments, mask)
        return values

    def supports(self, index):
        support = {}
        for key, net in self.inputs.items():
            support[net] = 1 << index[key]
        for net in self.order:
            value = 0
            for argument in self.fanin(net):
                value |= support.get(argument, 0)
            support[net] = value
        return support

    def depth(self):
        level = {}
        for net in self.order:
            level[net] = 1 + max((level.get(argument, 0) for argument in self.fanin(net)), default=0)
        return level


# Z3

class Solver:
    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.dead = False
        self.send("(set-option :produce-models true)\n")

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def read_expression(self):
        text = ""
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise SystemExit("z3 stopped unexpectedly")
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                return text

    def check(self, declarations, definitions, miter, variables, timeout):
        # z3 does not always honour its own timeout on large cones, so the
        # process is stopped a while after it and the query counts as undecided.
        watchdog = threading.Timer(timeout / 1000 + WATCHDOG_MARGIN_S, self.process.kill)
        watchdog.start()
        try:
            self.send(f"(push 1)\n(set-option :timeout {timeout})\n{declarations}{definitions}"
                      f"(assert {miter})\n(check-sat)\n")
            answer = self.process.stdout.readline().strip()
        except OSError:
            answer = ""
        finally:
            watchdog.cancel()
        if not answer:
            self.process.kill()
            self.dead = True
            return "unknown", {}
        if answer.startswith("(error"):
            raise SystemExit(f"z3: {answer}")
        model = {}
        if answer == "sat" and variables:
            self.send(f"(get-value ({' '.join(variables)}))\n")
            text = self.read_expression()
            for name, value in re.findall(r"\(\s*([\w|]+)\s+(true|false)\s*\)", text):
                model[name] = value == "true"
        self.send("(pop 1)\n")
        if answer not in ("sat", "unsat"):
            answer = "unknown"
        return answer, model

    def close(self):
        try:
            self.send("(exit)\n")
            self.process.wait(timeout=10)
        except (OSError, subprocess.TimeoutExpired):
            self.process.kill()


# EQUIVALENCE SWEEP

class Sweep:
    """Matches the nets of the patched netlist (B) to nets of a reference netlist (A).

    A proof first cuts both cones at nets already proved equal. That is sound
    for equality, but it can report a difference that no input produces, so
    each difference is replayed in simulation and otherwise proved again on
    whole cones.
    """

    def __init__(self, reference, candidate, jobs, log):
        self.a = reference
        self.b = candidate
        self.log = log
        self.random = random.Random(1)
        self.index = {}
        for key in list(reference.inputs) + list(candidate.inputs):
            self.index.setdefault(key, len(self.index))
        self.class_a = {}
        self.class_b = {}
        self.representative = {}
        for key, net in reference.inputs.items():
            self.class_a[net] = (f"i{self.index[key]}", False)
            self.representative[f"i{self.index[key]}"] = net
        for key, net in candidate.inputs.items():
            if key in reference.inputs:
                self.class_b[net] = (self.class_a[reference.inputs[key]][0], False)
        for constant in ("1'b0", "1'b1"):
            self.class_a[constant] = (constant, False)
            self.class_b[constant] = (constant, False)
        self.support_a = reference.supports(self.index)
        self.support_b = candidate.supports(self.index)
        self.mask = (1 << SIM_WIDTH) - 1
        stimulus = {key: self.random.getrandbits(SIM_WIDTH) for key in self.index}
        self.values_a = reference.simulate(stimulus, self.mask)
        self.values_b = candidate.simulate(stimulus, self.mask)
        self.width = SIM_WIDTH
        self.build_table()
        self.solvers = []
        self.local = threading.local()
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
        self.queries = Counter()

    def build_table(self):
        self.table = defaultdict(list)
        for net in list(self.a.inputs.values()) + self.a.order:
            signature, flipped = self.normal(self.values_a[net])
            self.table[(signature, self.support_a[net])].append((net, flipped))

    def normal(self, value):
        if value & 1:
            return value ^ self.mask, True
        return value, False

    def refine(self, patterns):
        count = len(patterns)
        if not count:
            return
        mask = (1 << count) - 1
        stimulus = self.stimulus(patterns)
        extra_a = self.a.simulate(stimulus, mask)
        extra_b = self.b.simulate(stimulus, mask)
        for values, extra in ((self.values_a, extra_a), (self.values_b, extra_b)):
            for net, value in values.items():
                values[net] = (value << count) | extra.get(net, 0)
        self.width += count
        self.mask = (1 << self.width) - 1
        self.build_table()

    def solver(self):
        solver = getattr(self.local, "solver", None)
        if solver is None or solver.dead:
            solver = Solver()
            self.local.solver = solver
            self.solvers.append(solver)
        return solver

    def close(self):
        self.pool.shutdown()
        for solver in self.solvers:
            solver.close()

    # QUERIES

    def literal(self, side, net, exact):
        """SMT term for a net, or None when its cone must be expanded."""
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        logic = self.a if side == "a" else self.b
        classes = self.class_a if side == "a" else self.class_b
        if net in logic.input_of:
            key = logic.input_of[net]
            return f"i{self.index[key]}"
        if net not in logic.gates:
            return "false"
        if net in classes and (not exact or side == "b"):
            name, flipped = classes[net]
            if exact:
                representative = self.representative[name]
                term = self.literal("a", representative, True) or f"a_{self.node_id('a', representative)}"
            else:
                term = name
            return f"(not {term})" if flipped else term
        return None

    def node_id(self, side, net):
        table = self.ids_a if side == "a" else self.ids_b
        if net not in table:
            table[net] = len(table)
        return table[net]

    def build(self, tops, exact):
        self.ids_a = {}
        self.ids_b = {}
        declared = set()
        definitions = []
        terms = []
        done = set()
        for side, net in tops:
            logic = self.a if side == "a" else self.b
            if net not in logic.gates:
                terms.append(self.literal(side, net, exact))
                continue
            stack = [(side, net, False)]
            while stack:
                item_side, item, ready = stack.pop()
                if (item_side, item) in done:
                    continue
                logic = self.a if item_side == "a" else self.b
                arguments = logic.gates[item][3]
                pending = []
                for argument in arguments:
                    argument = logic.root(argument)
                    target_side, target = item_side, argument
                    if self.literal(item_side, argument, exact) is None:
                        pending.append((target_side, target))
                    elif exact and item_side == "b" and argument in self.class_b and argument not in logic.input_of:
                        representative = self.representative[self.class_b[argument][0]]
                        if self.literal("a", representative, True) is None:
                            pending.append(("a", representative))
                if not ready:
                    stack.append((item_side, item, True))
                    stack.extend((*entry, False) for entry in pending if entry not in done)
                    continue
                arguments_smt = []
                for argument in arguments:
                    argument = logic.root(argument)
                    term = self.literal(item_side, argument, exact)
                    if term is None:
                        term = f"{item_side}_{self.node_id(item_side, argument)}"
                    arguments_smt.append(term)
                    for variable in re.findall(r"\b([ic]\d+)\b", term):
                        declared.add(variable)
                function = logic.gates[item][2]
                definitions.append(f"(define-fun {item_side}_{self.node_id(item_side, item)} () Bool "
                                   f"{function.to_smt(arguments_smt)})\n")
                done.add((item_side, item))
            terms.append(f"{side}_{self.node_id(side, net)}")
        for term in terms:
            for variable in re.findall(r"\b([ic]\d+)\b", term):
                declared.add(variable)
        declarations = "".join(f"(declare-const {name} Bool)\n" for name in sorted(declared))
        return declarations, "".join(definitions), terms, sorted(name for name in declared if name.startswith("i"))

    def prove(self, net_b, net_a, flipped, exact):
        declarations, definitions, terms, variables = self.build([("b", net_b), ("a", net_a)], exact)
        term_a = f"(not {terms[1]})" if flipped else terms[1]
        miter = f"(xor {terms[0]} {term_a})"
        timeout = EXACT_TIMEOUT_MS if exact else CUT_TIMEOUT_MS
        return declarations, definitions, miter, variables, timeout

    def run(self, job):
        declarations, definitions, miter, variables, timeout = job
        started = time.time()
        answer, model = self.solver().check(declarations, definitions, miter, variables, timeout)
        if time.time() - started > timeout / 1000:
            self.log(f"proof over {definitions.count(chr(10))} gates stopped after "
                     f"{time.time() - started:.0f} s, {answer}")
        key_of = {f"i{index}": key for key, index in self.index.items()}
        return answer, {key_of[name]: value for name, value in model.items()}

    def check_pairs(self, pairs):
        """Proves each (net_b, net_a, flipped) pair; returns answers in order."""
        answers = [None] * len(pairs)
        models = [None] * len(pairs)
        jobs = [self.prove(*pair, False) for pair in pairs]
        for position, (answer, model) in enumerate(self.pool.map(self.run, jobs)):
            self.queries["cut"] += 1
            answers[position] = answer
            models[position] = model
        replay = [position for position, answer in enumerate(answers) if answer != "unsat"]
        patterns = [models[position] for position in replay if answers[position] == "sat"]
        exact = []
        if patterns:
            values_a, values_b = self.replay(patterns)
            replay_position = 0
            for position in replay:
                if answers[position] != "sat":
                    exact.append(position)
                    continue
                net_b, net_a, flipped = pairs[position]
                difference = values_b.get(net_b, 0) ^ values_a.get(net_a, 0) ^ (-1 if flipped else 0)
                if not (difference >> replay_position) & 1:
                    exact.append(position)
                replay_position += 1
        else:
            exact = replay
        if exact:
            jobs = [self.prove(*pairs[position], True) for position in exact]
            for position, (answer, model) in zip(exact, self.pool.map(self.run, jobs)):
                self.queries["exact"] += 1
                answers[position] = answer
                if answer == "sat":
                    patterns.append(model)
        return answers, patterns

    def stimulus(self, patterns):
        stimulus = {key: 0 for key in self.index}
        for position, pattern in enumerate(patterns):
            for key in self.index:
                value = pattern.get(key)
                if value is None:
                    value = self.random.getrandbits(1)
                if value:
                    stimulus[key] |= 1 << position
        return stimulus

    def replay(self, patterns):
        mask = (1 << len(patterns)) - 1
        stimulus = self.stimulus(patterns)
        return self.a.simulate(stimulus, mask), self.b.simulate(stimulus, mask)

    def candidates(self, net):
        signature, flipped = self.normal(self.values_b[net])
        found = self.table.get((signature, self.support_b[net]), [])
        ranked = sorted(found, key=lambda item: (item[1] != flipped, item[0] not in self.class_a))
        return [(net_a, flipped != flipped_a) for net_a, flipped_a in ranked[:CANDIDATE_TRIES]]

    def merge(self, net_b, net_a, flipped):
        if net_a not in self.class_a:
            name = f"c{len(self.representative)}"
            self.class_a[net_a] = (name, False)
            self.representative[name] = net_a
        name, phase = self.class_a[net_a]
        self.class_b[net_b] = (name, phase != flipped)

    def sweep(self):
        level = self.b.depth()
        by_level = defaultdict(list)
        for net in self.b.order:
            by_level[level[net]].append(net)
        for depth in sorted(by_level):
            tried = defaultdict(set)
            while True:
                pairs = []
                for net in by_level[depth]:
                    if net in self.class_b:
                        continue
                    for net_a, flipped in self.candidates(net):
                        if (net_a, flipped) not in tried[net]:
                            tried[net].add((net_a, flipped))
                            pairs.append((net, net_a, flipped))
                            break
                if not pairs:
                    break
                answers, patterns = self.check_pairs(pairs)
                for (net_b, net_a, flipped), answer in zip(pairs, answers):
                    if answer == "unsat" and net_b not in self.class_b:
                        self.merge(net_b, net_a, flipped)
                    elif answer == "unknown":
                        self.queries["unknown"] += 1
                self.refine(patterns)
            if depth % 10 == 0:
                self.log(f"level {depth}: {sum(1 for net in self.b.order if net in self.class_b)} matched, "
                         f"{self.queries['cut']} cut and {self.queries['exact']} whole-cone proofs")
        matched = sum(1 for net in self.b.order if net in self.class_b)
        self.log(f"{self.b.label} against {self.a.label}: {matched} of {len(self.b.order)} gate nets matched, "
                 f"{self.queries['cut']} cut and {self.queries['exact']} whole-cone proofs, "
                 f"{self.queries['unknown']} undecided, {self.width} simulation patterns")

    def compare_outputs(self, keys):
        """Returns (equal, changed, undecided) lists of pseudo-output keys."""
        equal, pairs = [], []
        for key in keys:
            net_a = self.a.root(self.a.outputs[key])
            net_b = self.b.root(self.b.outputs[key])
            class_a = self.class_a.get(net_a)
            class_b = self.class_b.get(net_b)
            if class_a and class_b and class_a == class_b:
                equal.append(key)
            else:
                pairs.append((key, net_b, net_a))
        changed, undecided, proofs = [], [], []
        for key, net_b, net_a in pairs:
            if (self.values_a.get(net_a, self.value_constant(net_a)) !=
                    self.values_b.get(net_b, self.value_constant(net_b))):
                changed.append(key)
            else:
                proofs.append((key, net_b, net_a))
        if proofs:
            answers, _ = self.check_pairs([(net_b, net_a, False) for _, net_b, net_a in proofs])
            for (key, _, _), answer in zip(proofs, answers):
                {"unsat": equal, "sat": changed}.get(answer, undecided).append(key)
        return sorted(equal), sorted(changed), sorted(undecided)

    def value_constant(self, net):
        return self.mask if net == "1'b1" else 0


# RECTIFICATION POINTS

class Expression:
    """One-bit Verilog expression over input ports and register values of the frozen netlist."""

    def __init__(self, text, resolve):
        self.text = text
        self.resolve = resolve
        pattern = (r"\s*([A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*|\[\d+\])*(?:\[\d+:\d+\])?"
                   r"|1'b[01]|==|!=|[~!&|^()])")
        self.tokens = []
        position = 0
        for match in re.finditer(pattern, text):
            if match.start() != position:
                break
            self.tokens.append(match.group(1))
            position = match.end()
        if text[position:].strip():
            raise SystemExit(f"cannot read expression {text!r} at {text[position:].strip()!r}")
        self.position = 0
        bits = self.parse_or()
        if self.position != len(self.tokens) or len(bits) != 1:
            raise SystemExit(f"expression {text!r} is not a single bit")
        self.tree = bits[0]
        self.keys = sorted(self.leaves(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def bitwise(self, operator, left, right):
        if len(left) != len(right):
            raise SystemExit(f"operands of {operator} differ in width in {self.text!r}")
        return [(operator, [first, second]) for first, second in zip(left, right)]

    def parse_or(self):
        bits = self.parse_xor()
        while self.peek() == "|":
            self.take()
            bits = self.bitwise("or", bits, self.parse_xor())
        return bits

    def parse_xor(self):
        bits = self.parse_and()
        while self.peek() == "^":
            self.take()
            bits = self.bitwise("xor", bits, self.parse_and())
        return bits

    def parse_and(self):
        bits = self.parse_equality()
        while self.peek() == "&":
            self.take()
            bits = self.bitwise("and", bits, self.parse_equality())
        return bits

    def parse_equality(self):
        bits = self.parse_unary()
        if self.peek() in ("==", "!="):
            operator = self.take()
            differences = self.bitwise("xor", bits, self.parse_unary())
            unequal = ("or", differences)
            bits = [unequal if operator == "!=" else ("not", unequal)]
        return bits

    def parse_unary(self):
        token = self.take()
        if token == "~":
            return [("not", bit) for bit in self.parse_unary()]
        if token == "!":
            return [("not", ("or", self.parse_unary()))]
        if token == "(":
            bits = self.parse_or()
            if self.take() != ")":
                raise SystemExit(f"unbalanced expression {self.text!r}")
            return bits
        if token and token.startswith("1'b"):
            return [("const", int(token[-1]))]
        if token and re.match(r"[A-Za-z_]", token):
            return self.signal(token)
        raise SystemExit(f"cannot read expression {self.text!r} at {token!r}")

    def signal(self, token):
        found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", token)
        if not found:
            return [self.resolve(token)]
        base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
        step = -1 if high >= low else 1
        return [self.resolve(f"{base}[{index}]") for index in range(high, low + step, step)]

    def leaves(self, tree):
        if tree[0] == "key":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        if tree[0] == "not":
            return self.leaves(tree[1])
        return set().union(*(self.leaves(term) for term in tree[1]))

    def value(self, inputs, mask, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "key":
            return inputs[tree[1]] ^ (mask if tree[2] else 0)
        if kind == "const":
            return mask if tree[1] else 0
        if kind == "not":
            return mask ^ self.value(inputs, mask, tree[1])
        values = [self.value(inputs, mask, term) for term in tree[1]]
        result = values[0]
        for value in values[1:]:
            result = {"and": result & value, "or": result | value, "xor": result ^ value}[kind]
        return result

    def to_smt(self, variable, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "key":
            return f"(not {variable(tree[1])})" if tree[2] else variable(tree[1])
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.to_smt(variable, tree[1])})"
        if len(tree[1]) == 1:
            return self.to_smt(variable, tree[1][0])
        return f"({kind} " + " ".join(self.to_smt(variable, term) for term in tree[1]) + ")"


class Point:
    def __init__(self, net, text):
        self.net = net
        self.text = text
        self.expression = None
        self.patched_net = None
        self.frozen_nets = []                                  # (net, complemented)
        self.frozen_loads = []                                 # (instance, pin, net, complemented)


def read_points(options, files):
    lines = list(options)
    for path in files:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    lines.append(line)
    points = []
    for line in lines:
        net, separator, text = line.partition("=")
        if not separator or not net.strip() or not text.strip():
            raise SystemExit(f"a rectification point is NET = EXPRESSION, not {line!r}")
        points.append(Point(net.strip(), text.strip()))
    return points


def register_resolver(netlist, library):
    """Maps a register or input port name to a pseudo-input key and its polarity."""
    registers = defaultdict(list)
    for name, (cell_type, pins) in netlist.cells.items():
        cell = library[cell_type]
        if cell.sequential:
            registers[re.sub(r"[$]_.*$", "", name)].append(name)

    def resolve(name):
        direction = netlist.ports.get(name, ("",))[0]
        if direction == "input":
            return ("key", name, False)
        found = registers.get(name, [])
        if len(found) != 1:
            raise SystemExit(f"{name} names {len(found)} registers of the frozen netlist")
        cell_type, pins = netlist.cells[found[0]]
        polarity = library[cell_type].polarity
        pin = next((pin for pin in sorted(polarity) if pin in pins), None)
        if pin is None:
            raise SystemExit(f"no output of {found[0]} ({cell_type}) follows its D input")
        return ("key", f"{found[0]}/{pin}", not polarity[pin])

    return resolve


def cone_smt(logic, top, variable, ids=None):
    """SMT definitions of the cone of one net down to the pseudo-inputs.

    Cones that share ids are defined once, and only the new definitions are returned.
    """
    ids = {} if ids is None else ids
    definitions = []

    def leaf(net):
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        if net in logic.input_of:
            return variable(logic.input_of[net])
        if net not in logic.gates:
            return "false"
        return None

    top = logic.root(top)
    stack = [(top, False)]
    while stack:
        net, ready = stack.pop()
        if net in ids or leaf(net) is not None:
            continue
        arguments = logic.fanin(net)
        if not ready:
            stack.append((net, True))
            stack.extend((argument, False) for argument in arguments
                         if argument not in ids and leaf(argument) is None)
            continue
        terms = [leaf(argument) or ids[argument] for argument in arguments]
        ids[net] = f"n{len(ids)}"
        definitions.append(f"(define-fun {ids[net]} () Bool {logic.gates[net][2].to_smt(terms)})\n")
    return leaf(top) or ids[top], "".join(definitions)


def functional_loads(netlist, library, net, skip=()):
    """Cell input pins on a net, leaving out clock and scan pins."""
    loads = []
    for name, (cell_type, pins) in netlist.cells.items():
        if name in skip:
            continue
        cell = library[cell_type]
        for pin, pin_net in pins.items():
            if pin_net != net or cell.directions.get(base_pin(pin), cell.directions.get(pin)) != "input":
                continue
            if base_pin(pin) in cell.clocks or (cell.scan and pin in SCAN_PINS):
                continue
            loads.append((name, pin))
    return loads


def find_points(points, frozen, patched, library, log):
    """Finds the frozen nets that compute each point's old function, and the loads of both sides."""
    resolve = register_resolver(frozen.netlist, library)
    random_source = random.Random(2)
    mask = (1 << SIM_WIDTH) - 1
    stimulus = {key: random_source.getrandbits(SIM_WIDTH) for key in frozen.inputs}
    values = frozen.simulate(stimulus, mask)
    patched_values = patched_functions = None
    solver = Solver()
    usable = []
    for point in points:
        wire = patched.netlist.wires.get(point.net)
        if wire is None or patched.root(wire) not in patched.gates:
            raise SystemExit(f"{point.net} is not a net driven by logic in the patched netlist")
        point.patched_net = wire

        # A frozen net named on its own is the point's frozen side with every
        # load that it has. Synthesis can have duplicated that net or folded it
        # into its readers, so the copies and the folded pins are moved too.
        named = frozen.netlist.wires.get(point.text)
        if named is not None and point.text not in frozen.netlist.ports and frozen.root(named) in frozen.gates:
            if patched_values is None:
                patched_stimulus = dict(stimulus)
                patched_stimulus.update({key: random_source.getrandbits(SIM_WIDTH)
                                         for key in patched.inputs if key not in stimulus})
                patched_values = patched.simulate(patched_stimulus, mask)
                patched_functions = set(patched_values.values())
            solver = equal_nets(frozen, point, frozen.root(named), values, mask, solver, log)
            drivers = {frozen.gates[net][0] for net, _ in point.frozen_nets}
            for net, complemented in point.frozen_nets:
                for instance, pin in functional_loads(frozen.netlist, library, net, drivers):
                    point.frozen_loads.append((instance, pin, net, complemented))
            net_loads = len(point.frozen_loads)
            solver = folded_loads(frozen, library, point, values, patched_values[patched.root(wire)],
                                  patched_functions, mask, solver, log)
            log(f"{point.net}: {len(point.frozen_nets)} frozen nets of the function of {point.text} with "
                f"{net_loads} loads, and {len(point.frozen_loads) - net_loads} more pins where it is folded")
            usable.append(point)
            continue

        point.expression = Expression(point.text, resolve)
        missing = [key for key in point.expression.keys if key not in frozen.inputs]
        if missing:
            raise SystemExit(f"{point.net}: {', '.join(missing)} is not a pseudo-input of the frozen netlist")
        target = point.expression.value(stimulus, mask)
        nets = list(dict.fromkeys(frozen.inputs.values())) + frozen.order
        candidates = [(net, values[net] != target) for net in nets if values.get(net) in (target, target ^ mask)]
        index = {}

        def variable(key):
            return index.setdefault(key, f"v{len(index)}")

        for net, complemented in candidates:
            index.clear()
            term, definitions = cone_smt(frozen, net, variable)
            expected = point.expression.to_smt(variable)
            if complemented:
                expected = f"(not {expected})"
            declarations = "".join(f"(declare-const {name} Bool)\n" for name in index.values())
            answer, _ = solver.check(declarations, definitions, f"(xor {term} {expected})", [], EXACT_TIMEOUT_MS)
            if answer == "unsat":
                point.frozen_nets.append((net, complemented))
            elif answer == "unknown":
                log(f"{point.net}: the proof against frozen net {net} is undecided, so that net is left as it is")
        if point.frozen_nets:
            drivers = {frozen.gates[net][0] for net, _ in point.frozen_nets if net in frozen.gates}
            for net, complemented in point.frozen_nets:
                for instance, pin in functional_loads(frozen.netlist, library, net, drivers):
                    point.frozen_loads.append((instance, pin, net, complemented))
            found = "frozen nets " + ", ".join(("~" if flipped else "") + net for net, flipped in point.frozen_nets)
        else:
            point.frozen_loads = frontier_loads(frozen, library, point.expression)
            gates = len({instance for instance, _, _, _ in point.frozen_loads})
            found = f"no frozen net computes {point.text}, but {gates} gates read it"
        if not point.frozen_loads:
            log(f"{point.net}: no frozen net or gate computes {point.text}, so the point is not used and "
                f"the logic after it is rebuilt at each register")
            continue
        log(f"{point.net}: {found}, {len(point.frozen_loads)} loads to move")
        usable.append(point)
    solver.close()
    return usable


def running(solver):
    return Solver() if solver.dead else solver


def equal_nets(logic, point, net, values, mask, solver, log):
    """Makes net and every frozen net proved equal to it, or to its complement, the point's frozen nets."""
    point.frozen_nets.append((net, False))
    target = values[net]
    if target in (0, mask):
        log(f"{point.net}: {point.text} is constant in simulation, so no other net is taken for it")
        return solver
    for other in logic.order:
        if other == net or values[other] not in (target, target ^ mask):
            continue
        complemented = values[other] != target
        index = {}

        def variable(key):
            return index.setdefault(key, f"v{len(index)}")

        ids = {}
        term, definitions = cone_smt(logic, net, variable, ids)
        other_term, other_definitions = cone_smt(logic, other, variable, ids)
        expected = f"(not {term})" if complemented else term
        declarations = "".join(f"(declare-const {name} Bool)\n" for name in index.values())
        solver = running(solver)
        answer, _ = solver.check(declarations, definitions + other_definitions, f"(xor {other_term} {expected})",
                                 [], EXACT_TIMEOUT_MS)
        if answer == "unsat":
            point.frozen_nets.append((other, complemented))
        elif answer == "unknown":
            log(f"{point.net}: the proof against frozen net {other} is undecided, so that net is left as it is")
    return solver


def folded_loads(logic, library, point, values, new_value, patched_functions, mask, solver, log):
    """Pins of gates that read the point's frozen nets only through their function.

    A candidate pin is an input, with support inside that of the named net,
    of a gate outside the cones of the point's frozen nets. A set of such
    pins of one gate is moved when driving each of them with the named net,
    or its complement, leaves the gate's function unchanged on whole cones.
    Such a set can also hold only through a relation between the named net
    and the gate's other inputs that the new net does not keep. It is tried
    only when the gate, driven so by the new net in simulation, computes a
    function that some net of the patched netlist has.
    """
    net = point.frozen_nets[0][0]
    copies = {copy for copy, _ in point.frozen_nets}
    index = {key: position for position, key in enumerate(logic.inputs)}
    support = logic.supports(index)
    inside_bits = support[net]

    def inside(argument):
        return argument not in copies and support.get(argument) and not support[argument] & ~inside_bits

    cone = set()
    pending = list(copies)
    while pending:
        item = pending.pop()
        if item in cone or item not in logic.gates:
            continue
        cone.add(item)
        pending.extend(logic.fanin(item))

    old_value = values[net]
    loads = []
    answers = Counter()
    for output in logic.order:
        if output in cone:
            continue
        name, _, function, _ = logic.gates[output]
        cell_type, pins = logic.netlist.cells[name]
        if len(library[cell_type].functions) != 1:
            continue
        arguments = logic.fanin(output)
        reading = [position for position, argument in enumerate(arguments) if inside(argument)]
        if not reading:
            continue
        simulated = [values.get(argument, mask if argument == "1'b1" else 0) for argument in arguments]

        def driven(choice, value):
            bits = list(simulated)
            for position, complemented in choice:
                bits[position] = value ^ (mask if complemented else 0)
            return function.python(bits, mask)

        # SIMULATION
        choices = []
        for size in range(len(reading), 0, -1):
            for subset in itertools.combinations(reading, size):
                for phases in itertools.product((False, True), repeat=size):
                    choice = list(zip(subset, phases))
                    if driven(choice, old_value) != values[output]:
                        continue
                    result = driven(choice, new_value)
                    if result in patched_functions or result ^ mask in patched_functions:
                        choices.append(choice)

        # PROOF
        for choice in choices[:CANDIDATE_TRIES]:
            variables = {}

            def variable(key):
                return variables.setdefault(key, f"v{len(variables)}")

            ids = {}
            definitions = ""
            terms = []
            for argument in [net] + arguments:
                term, more = cone_smt(logic, argument, variable, ids)
                terms.append(term)
                definitions += more
            replaced = list(terms[1:])
            for position, complemented in choice:
                replaced[position] = f"(not {terms[0]})" if complemented else terms[0]
            declarations = "".join(f"(declare-const {name} Bool)\n" for name in variables.values())
            miter = f"(xor {function.to_smt(terms[1:])} {function.to_smt(replaced)})"
            solver = running(solver)
            answer, _ = solver.check(declarations, definitions, miter, [], EXACT_TIMEOUT_MS)
            answers[answer] += 1
            if answer == "unsat":
                for position, complemented in choice:
                    pin = function.inputs[position]
                    loads.append((name, pin, pins[pin], complemented))
                break
    log(f"{point.net}: {sum(answers.values())} proofs of folded pins, {answers['unsat']} held, "
        f"{answers['sat']} failed, {answers['unknown']} undecided")
    point.frozen_loads.extend(loads)
    return solver


def frontier_loads(logic, library, expression):
    """Pins of gates that see the point's registers only through the point's old function.

    Where synthesis folded the old function into the gates that read it, no
    net computes it. A gate whose inputs from the point's registers matter
    only through that function gives the same output when those inputs are
    driven by the function itself, or by its complement, so those pins can be
    moved onto the new net. Other pins of the gate stay where they are.
    """
    keys = expression.keys
    if len(keys) > 16:
        return []
    index = {key: position for position, key in enumerate(logic.inputs)}
    support = logic.supports(index)
    key_bits = sum(1 << index[key] for key in keys)
    count = 1 << len(keys)
    mask = (1 << count) - 1
    stimulus = {key: 0 for key in logic.inputs}
    for position, key in enumerate(keys):
        stimulus[key] = sum(1 << pattern for pattern in range(count) if (pattern >> position) & 1)
    values = logic.simulate(stimulus, mask)
    old = expression.value(stimulus, mask)

    def inside(net):
        return net in support and support[net] and not support[net] & ~key_bits

    loads = []
    for net in logic.order:
        if inside(net):
            continue
        name, _, function, _ = logic.gates[net]
        cell_type, pins = logic.netlist.cells[name]
        if len(library[cell_type].functions) != 1:
            continue
        arguments = logic.fanin(net)
        reading = [position for position, argument in enumerate(arguments) if inside(argument)]
        if not reading:
            continue
        seen = ({}, {})
        for pattern in range(count):
            seen[(old >> pattern) & 1][tuple((values[arguments[position]] >> pattern) & 1
                                              for position in reading)] = pattern
        others = [position for position in range(len(arguments)) if position not in reading]
        consistent = True
        for other in range(1 << len(others)):
            for group in seen:
                outputs = set()
                for vector in group:
                    bits = [0] * len(arguments)
                    for position, bit in zip(reading, vector):
                        bits[position] = bit
                    for number, position in enumerate(others):
                        bits[position] = (other >> number) & 1
                    outputs.add(function.python(bits, 1))
                consistent &= len(outputs) <= 1
        if not consistent:
            continue
        choice = next(((high, low) for high in seen[1] for low in seen[0]
                       if all(first != second for first, second in zip(high, low))), None)
        if choice is None:
            continue
        for position, bit in zip(reading, choice[0]):
            variable = function.inputs[position]
            loads.append((name, variable, pins[variable], not bit))
    return loads


def point_fanout(logic, points):
    """Gate nets that a moved load can reach, which the new logic of a point must not use."""
    readers = defaultdict(list)
    for net in logic.order:
        for argument in logic.fanin(net):
            readers[argument].append(net)
    outputs = defaultdict(list)
    for net, (name, _, _, _) in logic.gates.items():
        outputs[name].append(net)
    found = set()
    for point in points:
        for instance, _, net, _ in point.frozen_loads:
            found.update(outputs.get(instance) or readers.get(logic.root(net), []))
    pending = list(found)
    while pending:
        for reader in readers.get(pending.pop(), []):
            if reader not in found:
                found.add(reader)
                pending.append(reader)
    return found


# ECO

class Eco:
    def __init__(self, frozen, patched, sweep, prefix, library, inverter):
        self.frozen = frozen
        self.patched = patched
        self.sweep = sweep
        self.prefix = prefix
        self.register_names = {}
        self.library = library
        self.inverter = inverter
        outputs = library[inverter].functions
        self.inverter_output = next(iter(outputs))
        self.inverter_input = outputs[self.inverter_output].inputs[0]
        self.count = 0
        self.groups = []
        self.new_net = {}
        self.inverted = {}
        self.edits = []
        self.registers = []
        self.clock_edits = []
        self.clock_pins = []
        self.avoid = set()

    def names(self):
        self.count += 1
        return f"{self.prefix}cell_{self.count}", f"{self.prefix}net_{self.count}"

    def usable(self, net_b):
        if net_b not in self.sweep.class_b:
            return False
        return self.sweep.representative[self.sweep.class_b[net_b][0]] not in self.avoid

    def matched(self, net_b, steps):
        """Frozen net equal to new net net_b, through an added inverter where it is complementary."""
        name, flipped = self.sweep.class_b[net_b]
        return self.frozen_net(self.sweep.representative[name], flipped, steps)

    def frozen_net(self, net_a, flipped, steps):
        if not flipped:
            return net_a
        if net_a not in self.inverted:
            cell, output = self.names()
            self.inverted[net_a] = output
            steps.append((cell, self.inverter, {self.inverter_input: net_a, self.inverter_output: output}))
        return self.inverted[net_a]

    def connection(self, net_b, steps):
        if net_b.startswith("1'b"):
            raise SystemExit(f"a patched cell is tied to {net_b} without a tie cell")
        if net_b in self.new_net:
            return self.new_net[net_b]
        if self.usable(net_b):
            return self.matched(net_b, steps)
        raise SystemExit(f"patched net {net_b} is neither matched to a frozen net nor copied")

    def add_registers(self, names):
        """New flops, clock gates and macros, created with their output nets before any cone."""
        for name in names:
            cell_type, pins = self.patched.netlist.cells[name]
            cell = self.library[cell_type]
            new_name = self.prefix + sanitize(name)
            connections = {}
            for pin, net in pins.items():
                if cell.directions.get(base_pin(pin)) == "output":
                    _, output = self.names()
                    connections[pin] = output
                    self.new_net[self.patched.root(net)] = output
            self.registers.append((new_name, cell_type, connections))
            self.register_names[new_name] = name
            for pin, net in pins.items():
                if base_pin(pin) in cell.clocks or (cell.scan and pin in SCAN_PINS):
                    self.clock_pins.append((new_name, pin, self.patched.root(net)))

    def connect_clocks(self):
        """Clock pins of new registers go to the leaf net of the nearest existing register on the same clock.

        Connecting them to the clock root instead would load the root net with
        unbalanced sinks until the clock tree is repaired.
        """
        leaves = defaultdict(list)
        for name, (cell_type, pins) in self.frozen.netlist.cells.items():
            cell = self.library[cell_type]
            for pin in cell.clocks:
                if pin in pins:
                    leaves[self.frozen.root(pins[pin])].append((name, pins[pin]))
        for new_name, pin, net_b in self.clock_pins:
            steps = []
            target = self.connection(net_b, steps)
            if steps:
                raise SystemExit(f"clock of {new_name}/{pin} is the complement of a frozen net")
            if target in leaves:
                original = new_name[len(self.prefix):]
                target = max(leaves[target], key=lambda leaf: common_prefix(sanitize(leaf[0]), original))[1]
            self.clock_edits.append((new_name, pin, target))

    def build(self, keys):
        for key in keys:
            steps = []
            target = self.drive(self.patched.root(self.patched.outputs[key]), steps)
            self.groups.append((register_label(key), steps, [(key, target)]))

    def build_points(self, points, avoid):
        """New logic of each point, with the loads of its frozen nets moved onto it.

        The copy must not reach logic after any point, because the moved loads
        would then close a combinational loop through it.
        """
        self.avoid = avoid
        for point in points:
            steps = []
            name = self.prefix + sanitize(point.net)
            target = self.drive(self.patched.root(point.patched_net), steps, name)
            moves = [(f"{instance}/{pin}", self.frozen_net(target, complemented, steps))
                     for instance, pin, _, complemented in point.frozen_loads]
            self.groups.append((f"{point.net} in place of {point.text}", steps, moves))
        self.avoid = set()

    def drive(self, net_b, steps, name=None):
        """Copies the cone of net_b down to the nets matched in the frozen netlist."""
        logic = self.patched
        stack = [(net_b, False)]
        while stack:
            net, ready = stack.pop()
            if net in self.new_net or self.usable(net):
                continue
            if net not in logic.gates:
                raise SystemExit(f"patched net {net} has no driver that the ECO can copy")
            arguments = logic.fanin(net)
            if not ready:
                stack.append((net, True))
                stack.extend((argument, False) for argument in arguments
                             if argument not in self.new_net and not self.usable(argument))
                continue
            cell_name, pin, function, _ = logic.gates[net]
            cell_type = logic.netlist.cells[cell_name][0]
            connections = {input_pin: self.connection(argument, steps)
                           for input_pin, argument in zip(function.inputs, arguments)}
            cell, output = self.names()
            if name and net == net_b:
                output = name
            connections[pin] = output
            self.new_net[net] = output
            steps.append((cell, cell_type, connections))
        return self.connection(net_b, steps)

    def apply(self, netlist):
        """Frozen netlist with the edits."""
        result = netlist.copy()
        self.edits = []
        for new_name, cell_type, connections in self.registers:
            result.cells[new_name] = (cell_type, dict(connections))
        for new_name, pin, target in self.clock_edits:
            result.cells[new_name][1][pin] = target
        for label, steps, moves in self.groups:
            for cell, cell_type, connections in steps:
                result.cells[cell] = (cell_type, dict(connections))
            edits = []
            for key, target in moves:
                instance, _, pin = key.rpartition("/")
                if instance and instance not in result.cells:
                    instance = self.prefix + sanitize(instance)
                if instance:
                    pins = result.cells[instance][1]
                    old = pins.get(pin)
                    pins[pin] = target
                else:
                    direction, old = result.ports[key]
                    result.ports[key] = (direction, target)
                edits.append((instance, pin, old, target))
            self.edits.append(edits)
        return result


def sanitize(name):
    return re.sub(r"\W", "_", name)


def common_prefix(first, second):
    return len(os.path.commonprefix([first, second]))


def remove_unloaded(netlist, library, candidates):
    loads = Counter()
    drivers = {}
    for name, (cell_type, pins) in netlist.cells.items():
        cell = library[cell_type]
        for pin, net in pins.items():
            if cell.directions.get(base_pin(pin), cell.directions.get(pin)) == "output":
                drivers.setdefault(net, name)
            else:
                loads[net] += 1
    for port, (direction, net) in netlist.ports.items():
        if direction == "output":
            loads[net] += 1
        else:
            drivers[net] = None
    removed_cells, removed_nets = [], []
    pending = sorted(candidates, reverse=True)
    while pending:
        net = pending.pop()
        if loads[net] or net.startswith("1'b") or net in removed_nets:
            continue
        name = drivers.get(net)
        if name is None or name not in netlist.cells:
            if name is None and net not in drivers:
                removed_nets.append(net)
            continue
        cell_type, pins = netlist.cells[name]
        cell = library[cell_type]
        if cell.sequential or not cell.functions:
            continue
        outputs = [pin_net for pin, pin_net in pins.items() if cell.directions.get(pin) == "output"]
        if any(loads[output] for output in outputs):
            continue
        del netlist.cells[name]
        removed_cells.append((name, cell_type))
        removed_nets.extend(output for output in outputs if output not in removed_nets)
        for pin, pin_net in pins.items():
            if cell.directions.get(pin) != "output":
                loads[pin_net] -= 1
                pending.append(pin_net)
    return removed_cells, removed_nets


# TCL

def tcl_word(text):
    if re.fullmatch(r"[\w.\-/:]+", text):
        return text
    return "{" + text + "}"


def register_label(key):
    instance, _, pin = key.rpartition("/")
    if not instance:
        return f"output {key}"
    return f"{re.sub(r'[$]_.*$', '', instance)} {pin}"


def write_tcl(path, eco, removed_cells, removed_nets, command):
    lines = [f"# Generated by {command}", "# Edit the generator and its inputs rather than this file.", ""]
    lines += [
        "# EDIT COMMANDS",
        "# connect_pin and disconnect_pin return 0 without a message when a name",
        "# does not resolve, so every edit is checked here. New nets are made through",
        "# odb because make_net appends a number to the requested name.",
        "proc eco_cell {name master} {",
        "  if {[sta::find_instance $name] ne \"NULL\"} {",
        "    error \"instance $name already exists\"",
        "  }",
        "  make_instance $name $master",
        "}",
        "",
        "proc eco_net {name} {",
        "  if {[odb::dbNet_create [ord::get_db_block] $name] eq \"NULL\"} {",
        "    error \"net $name already exists\"",
        "  }",
        "}",
        "",
        "proc eco_connect {net pin} {",
        "  if {![connect_pin $net $pin]} {",
        "    error \"cannot connect $pin to $net\"",
        "  }",
        "}",
        "",
        "proc eco_move {pin old new} {",
        "  set found [sta::find_pin $pin]",
        "  if {$found eq \"NULL\" || [$found net] eq \"NULL\" || [get_full_name [$found net]] ne $old} {",
        "    error \"$pin is not on net $old\"",
        "  }",
        "  disconnect_pin $old $pin",
        "  eco_connect $new $pin",
        "}",
        "",
        "proc eco_remove_cell {name} {",
        "  if {[sta::find_instance $name] eq \"NULL\"} {",
        "    error \"instance $name not found\"",
        "  }",
        "  delete_instance $name",
        "}",
        "",
        "proc eco_remove_net {name} {",
        "  set net [sta::find_net $name]",
        "  if {$net eq \"NULL\"} {",
        "    error \"net $name not found\"",
        "  }",
        "  delete_net $net",
        "}",
        "",
    ]
    if eco.registers:
        lines.append("# NEW REGISTERS")
        for name, cell_type, connections in eco.registers:
            lines.append(f"eco_cell {tcl_word(name)} {cell_type}")
            for pin, net in connections.items():
                lines.append(f"eco_net {tcl_word(net)}")
                lines.append(f"eco_connect {tcl_word(net)} {tcl_word(name + '/' + pin)}")
        for name, pin, net in eco.clock_edits:
            lines.append(f"eco_connect {tcl_word(net)} {tcl_word(name + '/' + pin)}")
        lines.append("")
    for (label, steps, _), edits in zip(eco.groups, eco.edits):
        lines.append(f"# {label}")
        for cell, cell_type, connections in steps:
            lines.append(f"eco_cell {tcl_word(cell)} {cell_type}")
            for cell_pin, net in connections.items():
                if eco.library[cell_type].directions.get(cell_pin) == "output":
                    lines.append(f"eco_net {tcl_word(net)}")
            for cell_pin, net in connections.items():
                lines.append(f"eco_connect {tcl_word(net)} {tcl_word(cell + '/' + cell_pin)}")
        for instance, pin, old, new in edits:
            pin_path = f"{instance}/{pin}" if instance else pin
            if old is None:
                lines.append(f"eco_connect {tcl_word(new)} {tcl_word(pin_path)}")
            else:
                lines.append(f"eco_move {tcl_word(pin_path)} {tcl_word(old)} {tcl_word(new)}")
        lines.append("")
    if removed_cells:
        lines.append("# LOGIC LEFT WITHOUT LOADS")
        lines += [f"eco_remove_cell {tcl_word(name)}" for name, _ in removed_cells]
        lines += [f"eco_remove_net {tcl_word(net)}" for net in removed_nets]
        lines.append("")
    if eco.registers:
        # The new registers are made under plain names, which the edits use,
        # and take the patched synthesis's names last, so that sign-off pairs
        # each with its register in the synthesis and in the RTL. The database
        # keeps a bus index's brackets escaped, as it does for a name read
        # from Verilog.
        lines += [
            "# REGISTER NAMES",
            "proc eco_rename {name new} {",
            "  set inst [[ord::get_db_block] findInst $name]",
            "  if {$inst eq \"NULL\" || [[ord::get_db_block] findInst $new] ne \"NULL\" || ![$inst rename $new]} {",
            "    error \"cannot rename $name to $new\"",
            "  }",
            "}",
            "",
        ]
        for name, _, _ in eco.registers:
            stored = re.sub(r"([\[\]])", r"\\\1", eco.register_names[name])
            lines.append(f"eco_rename {tcl_word(name)} {{{stored}}}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(lines)


# MAIN

def expand(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"no file matches {pattern}")
        paths.extend(found)
    return paths


def prove(reference, patched, jobs, log, label=None):
    """Sweeps reference against patched and compares their shared pseudo-outputs."""
    sweep = Sweep(reference, patched, jobs, log)
    sweep.sweep()
    keys = sorted(set(reference.outputs) & set(patched.outputs))
    equal, changed, undecided = sweep.compare_outputs(keys)
    sweep.close()
    log(f"{reference.label}: {len(equal)} of {len(keys)} shared pseudo-outputs proved equal, "
        f"{len(changed)} differ, {len(undecided)} undecided")
    return sweep, equal, changed, undecided


def break_edit(netlist, library, eco, log):
    """Ties the first input of the cell that drives the first reconnected pin to its second input."""
    for _, steps, moves in eco.groups:
        targets = {target for _, target in moves}
        for cell, cell_type, connections in steps:
            inputs = [pin for pin in connections if library[cell_type].directions.get(pin) == "input"]
            if connections.get(next(pin for pin in connections if pin not in inputs)) in targets and len(inputs) > 1:
                pins = netlist.cells[cell][1]
                pins[inputs[0]] = pins[inputs[1]]
                log(f"broken edit: {cell}/{inputs[0]} moved to the net of {inputs[1]}")
                return
    sys.exit("no new cell with two inputs drives a reconnected pin")


def main():
    parser = argparse.ArgumentParser(description="Writes an OpenROAD netlist ECO from a frozen and a patched netlist.")
    parser.add_argument("--frozen", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro libraries (globs allowed)")
    parser.add_argument("--prefix", required=True, help="name prefix of new instances and nets")
    parser.add_argument("--tcl", help="ECO script to write")
    parser.add_argument("--work", required=True, help="folder for intermediate files")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--ignore", nargs="+", default=[],
                        help="pseudo-outputs left out of the comparison (globs), such as scan chain outputs "
                             "that are stitched after synthesis")
    parser.add_argument("--check", action="store_true",
                        help="prove --frozen, a netlist with the ECO applied, against --patched")
    parser.add_argument("--break-edit", action="store_true",
                        help="corrupt one new connection before the proof, which must then fail")
    parser.add_argument("--point", action="append", default=[], metavar="NET=EXPRESSION",
                        help="rectification point: a kept net of the patched netlist and the Verilog expression, "
                             "over input ports and registers of the frozen netlist, that it replaces; a register "
                             "name stands for the value sampled at its D pin")
    parser.add_argument("--points", action="append", default=[], metavar="FILE",
                        help="file of rectification points, one NET = EXPRESSION a line, # comments")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    def log(message):
        print(f"[{time.time() - started:6.1f} s] {message}", flush=True)

    # NETLISTS AND CELLS
    libraries = expand(args.liberty)
    frozen = read_netlist(args.frozen, args.top, libraries, args.work, "frozen")
    patched = read_netlist(args.patched, args.top, libraries, args.work, "patched")
    wanted = {cell_type for netlist in (frozen, patched) for cell_type, _ in netlist.cells.values()}
    wanted.add(args.inverter)
    library = read_liberty(libraries, wanted)
    missing = wanted - set(library)
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(sorted(missing))}")
    log(f"read {len(frozen.cells)} frozen and {len(patched.cells)} patched instances, {len(library)} cell types")

    original = {args.prefix + sanitize(name): name for name in patched.cells}

    def rename(name):
        return original.get(name, name)

    frozen_logic = Logic(frozen, library, "checked netlist" if args.check else "frozen", rename)
    patched_logic = Logic(patched, library, "patched")
    for logic in (frozen_logic, patched_logic):
        if logic.undriven:
            log(f"{logic.label}: {len(logic.undriven)} undriven nets taken as free inputs")
    def ignore(logic):
        for key in [key for key in logic.outputs if any(fnmatch.fnmatchcase(key, glob) for glob in args.ignore)]:
            del logic.outputs[key]

    ignore(frozen_logic)
    ignore(patched_logic)
    only_patched = sorted(set(patched_logic.outputs) - set(frozen_logic.outputs))
    only_frozen = sorted(set(frozen_logic.outputs) - set(patched_logic.outputs))
    log(f"pseudo-outputs: {len(frozen_logic.outputs)} frozen, {len(patched_logic.outputs)} patched, "
        f"{len(only_patched)} only patched, {len(only_frozen)} only frozen")

    # RECTIFICATION POINTS
    points = [] if args.check else read_points(args.point, args.points)
    if points:
        points = find_points(points, frozen_logic, patched_logic, library, log)

    # CHANGED PSEUDO-OUTPUTS
    sweep, equal, changed, undecided = prove(frozen_logic, patched_logic, args.jobs, log)
    if args.check:
        for key in changed + undecided + only_patched + only_frozen:
            log(f"FAIL {key}")
        passed = not (changed or undecided or only_patched or only_frozen)
        log(f"check {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1
    new_instances = sorted({key.rpartition("/")[0] for key in only_patched})
    if only_frozen or "" in new_instances or set(new_instances) & set(frozen.cells):
        sys.exit("registers, clock gates or ports removed, or ports added: "
                 + ", ".join((only_frozen + [key for key in only_patched if "/" not in key])[:8]))

    # EDITS
    eco = Eco(frozen_logic, patched_logic, sweep, args.prefix, library, args.inverter)
    eco.add_registers(new_instances)
    eco.connect_clocks()

    # The points are built first and the result is matched again, because the
    # logic after a point only becomes equal once its loads read the new net.
    if points:
        log(f"{len(changed) + len(undecided)} pseudo-outputs differ before the points are built")
        eco.build_points(points, point_fanout(frozen_logic, points))
        staged = Logic(eco.apply(frozen), library, "frozen with points", rename)
        ignore(staged)
        sweep, equal, changed, undecided = prove(staged, patched_logic, args.jobs, log)
        eco.frozen, eco.sweep = staged, sweep
    for key in undecided:
        log(f"{key}: undecided, so its cone is copied from the patched netlist")
    rebuilt = sorted(changed + undecided)
    eco.build(rebuilt + only_patched)
    result = eco.apply(frozen)
    moved = {edit[2] for edits in eco.edits for edit in edits if edit[2]}
    removed_cells, removed_nets = remove_unloaded(result, library, moved)
    if args.break_edit:
        break_edit(result, library, eco, log)

    # PROOF OF THE ECO NETLIST
    eco_logic = Logic(result, library, "ECO netlist", rename)
    for key in set(eco_logic.outputs) - set(frozen_logic.outputs) - set(patched_logic.outputs):
        del eco_logic.outputs[key]
    _, proved, failed, unproved = prove(eco_logic, patched_logic, args.jobs, log)
    unmatched = sorted(set(patched_logic.outputs) ^ set(eco_logic.outputs))
    for key in failed + unproved + unmatched:
        log(f"FAIL {key}")
    passed = not (failed or unproved or unmatched)

    # SUMMARY
    command = "flow/scripts/eco_netlist.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    lines = write_tcl(args.tcl, eco, removed_cells, removed_nets, command) if args.tcl and passed else 0
    created = [(cell, cell_type) for _, steps, _ in eco.groups for cell, cell_type, _ in steps]
    created += [(name, cell_type) for name, cell_type, _ in eco.registers]
    added = Counter(cell_type for _, cell_type in created)
    removed = Counter(cell_type for _, cell_type in removed_cells)
    nets = sum(len(output_pins(result, cell, library)) for cell, _ in created)
    print()
    for point, (_, steps, _), edits in zip(points, eco.groups, eco.edits):
        print(f"Point {point.net}: {len(point.frozen_nets)} frozen nets, {len(steps)} cells, "
              f"{len(edits)} loads moved")
    print(f"Pseudo-outputs changed   {len(rebuilt)} of {len(frozen_logic.outputs)}")
    for key in rebuilt:
        print(f"  {key}")
    print(f"Pseudo-outputs added     {len(only_patched)} ({len(new_instances)} new registers)")
    print(f"Cells added              {sum(added.values())}")
    for cell_type, count in sorted(added.items()):
        print(f"  {cell_type:28s} {count}")
    print(f"Cells removed            {sum(removed.values())}")
    for cell_type, count in sorted(removed.items()):
        print(f"  {cell_type:28s} {count}")
    print(f"Nets created             {nets}")
    print(f"Nets removed             {len(removed_nets)}")
    print(f"Pins reconnected         {sum(1 for edits in eco.edits for edit in edits if edit[2])}")
    if lines:
        print(f"ECO script               {args.tcl} ({lines} lines)")
    print(f"Proof of the ECO netlist {'PASS' if passed else 'FAIL'} ({len(proved)} pseudo-outputs proved equal)")
    print(f"Run time                 {time.time() - started:.0f} s")
    return 0 if passed else 1


def output_pins(netlist, cell, library):
    cell_type, pins = netlist.cells[cell]
    return [pin for pin in pins if library[cell_type].directions.get(base_pin(pin)) == "output"]


if __name__ == "__main__":
    sys.exit(main())
