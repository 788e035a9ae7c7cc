#!/usr/bin/env python3
import argparse
import gzip
import heapq
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 256                # 64-bit words per signature, 16384 random patterns
SEQUENTIAL = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_PINS = {"SI", "SE"}
SCAN_PORTS = re.compile(r"^scan_out\[")


# LIBERTY

def read_liberty(paths):
    """Output functions of every combinational cell, and the pins of the others."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = cell_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "internal",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def cell_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", expression))
    names = ", ".join(inputs)
    return eval(f"lambda ONES, ZERO, {names}: {expression}") if inputs else eval(
        f"lambda ONES, ZERO: {expression}")


# NETLIST

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|([()\[\]{}.,;:=])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        self.widths = {}           # bus name to (msb, lsb)
        self.inputs = []
        self.outputs = []
        self.cells = {}            # instance to master
        self.pins = {}             # instance to {pin: net}
        self.aliases = []          # (left net, right net) from assign
        self.parse(Path(path).read_text())

    def parse(self, text):
        stream = list(tokens(text))
        index = 0
        while stream[index] != ("id", "module"):
            index += 1
        while stream[index] != ("mark", ";"):
            index += 1
        index += 1
        while stream[index] != ("id", "endmodule"):
            kind, value = stream[index]
            if value in ("input", "output", "wire"):
                index = self.declaration(stream, index)
            elif value == "assign":
                left, index = self.expression(stream, index + 1)
                index += 1
                right, index = self.expression(stream, index)
                self.aliases += list(zip(left, right))
                index += 1
            else:
                index = self.instance(stream, index)

    def declaration(self, stream, index):
        kind = stream[index][1]
        index += 1
        bounds = None
        if stream[index] == ("mark", "["):
            bounds = (stream[index + 1][1], stream[index + 3][1])
            index += 5
        while True:
            name = stream[index][1]
            if bounds:
                self.widths[name] = bounds
            bits = self.bits_of(name)
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
            index += 1
            if stream[index] == ("mark", ";"):
                return index + 1
            index += 1

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, stream, index):
        kind, value = stream[index]
        if stream[index] == ("mark", "{"):
            bits = []
            index += 1
            while stream[index] != ("mark", "}"):
                part, index = self.expression(stream, index)
                bits += part
                if stream[index] == ("mark", ","):
                    index += 1
            return bits, index + 1
        if kind == "const":
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0]])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)], index + 1
        if stream[index + 1] == ("mark", "["):
            high = stream[index + 2][1]
            if stream[index + 3] == ("mark", ":"):
                low = stream[index + 4][1]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], index + 6
            return [f"{value}[{high}]"], index + 4
        return self.bits_of(value), index + 1

    def instance(self, stream, index):
        master = stream[index][1]
        name = stream[index + 1][1]
        index += 3
        pins = {}
        while stream[index] != ("mark", ")"):
            if stream[index] == ("mark", ","):
                index += 1
                continue
            pin = stream[index + 1][1]
            index += 3
            if stream[index] == ("mark", ")"):
                bits = []
            else:
                bits, index = self.expression(stream, index)
            index += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.cells[name] = master
        self.pins[name] = pins
        return index + 2


# SIMULATION

class Design:
    """A netlist cut at registers, macros, clock gates and ports, with a signature on every net."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}                 # net to (instance, pin)
        self.loads = defaultdict(list)   # net to [(instance, pin)]
        self.sources = {}                # net to source key and polarity
        self.sinks = {}                  # sink key to net
        self.registers = {}              # register name to instance
        self.gates = []
        self.aliases = {}
        for alias_left, alias_right in netlist.aliases:
            self.gates.append(("=", alias_left, alias_right))
            self.aliases[alias_left] = alias_right
        for name, master in netlist.cells.items():
            self.classify(name, master)
        for bit in netlist.inputs:
            self.sources[bit] = (f"port:{bit}", False)
        for bit in netlist.outputs:
            if not SCAN_PORTS.match(bit):
                self.sinks[f"port:{bit}"] = bit

    def classify(self, name, master):
        pins = self.netlist.pins[name]
        cell = self.library.get(master)
        if PHYSICAL.match(master):
            return
        key = register_key(name)
        if cell is None:
            for pin, net in pins.items():
                if re.match(r"\w+_out(\[|$)", pin):
                    self.sources[net] = (f"macro:{name}/{pin}", False)
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[f"macro:{name}/{pin}"] = net
                    self.loads[net].append((name, pin))
            return
        if SEQUENTIAL.match(master):
            self.registers[key] = name
            for pin, net in pins.items():
                if pin in ("QN", "Q"):
                    self.sources[net] = (f"reg:{key}", pin == "QN")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.sinks[f"reg:{key}"] = pins["D"]
            return
        if CLOCK_GATE.match(master):
            self.sources[pins["GCLK"]] = (f"clock:{key}", False)
            self.driver[pins["GCLK"]] = (name, "GCLK")
            for pin in ("CLK", "ENA", "SE"):
                self.loads[pins[pin]].append((name, pin))
            self.sinks[f"enable:{key}"] = pins["ENA"]
            return
        inputs = [pin for pin, (direction, _) in cell.items() if direction == "input"]
        for pin in inputs:
            if pin in pins:
                self.loads[pins[pin]].append((name, pin))
        for pin, (direction, function) in cell.items():
            if direction == "output" and pin in pins:
                self.driver[pins[pin]] = (name, pin)
                self.gates.append((name, pin, function, inputs))

    def order(self):
        """Gates in an order where every input is computed first."""
        produced = set(self.sources) | {"1'b0", "1'b1"}
        waiting = defaultdict(list)
        pending = {}
        ready = []
        for index, gate in enumerate(self.gates):
            needed = [gate[2]] if gate[0] == "=" else [
                self.netlist.pins[gate[0]].get(pin) for pin in gate[3]]
            missing = {net for net in needed if net is not None and net not in produced}
            pending[index] = len(missing)
            for net in missing:
                waiting[net].append(index)
            if not missing:
                ready.append(index)
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            for net in self.gate_outputs(self.gates[index]):
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        if len(ordered) != len(self.gates):
            raise RuntimeError(f"{len(self.gates) - len(ordered)} gates sit on a combinational loop")
        return [self.gates[index] for index in ordered]

    def gate_outputs(self, gate):
        if gate[0] == "=":
            return [gate[1]]
        return [self.netlist.pins[gate[0]][gate[1]]]

    def simulate(self, values, functions):
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zero = np.zeros(WORDS, dtype=np.uint64)
        signatures = {"1'b0": zero, "1'b1": ones}
        for net, (key, inverted) in self.sources.items():
            value = values(key)
            signatures[net] = ~value if inverted else value
        for gate in self.ordered:
            if gate[0] == "=":
                signatures[gate[1]] = signatures.get(gate[2], zero)
                continue
            name, pin, function, inputs = gate
            pins = self.netlist.pins[name]
            arguments = [signatures.get(pins.get(input_pin), zero) for input_pin in inputs]
            signatures[pins[pin]] = functions[(self.netlist.cells[name], pin)](ones, zero, *arguments)
        return signatures

    def prepare(self, functions):
        self.ordered = self.order()
        for gate in self.ordered:
            if gate[0] != "=":
                key = (self.netlist.cells[gate[0]], gate[1])
                if key not in functions:
                    functions[key] = compile_function(gate[2], gate[3])


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name.replace("\\", ""))


class Randoms:
    def __init__(self, seed, forced=None):
        self.seed = seed
        self.forced = forced or {}
        self.cache = {}

    # Most words are uniform. The others are ANDs or ORs of two to four
    # uniform words, so that wide conjunctions are seen both ways.
    def __call__(self, key):
        if key in self.forced:
            return self.forced[key]
        if key not in self.cache:
            generator = np.random.default_rng([self.seed, *key.encode()])
            words = generator.integers(0, 2**64, size=(4, WORDS), dtype=np.uint64)
            mode = generator.integers(0, 10, size=WORDS)
            value = words[0].copy()
            for count in (2, 3, 4):
                conjunction = np.bitwise_and.reduce(words[:count], axis=0)
                disjunction = np.bitwise_or.reduce(words[:count], axis=0)
                value = np.where(mode == count, conjunction, value)
                value = np.where(mode == count + 3, disjunction, value)
            self.cache[key] = value
        return self.cache[key]


def digest(signature):
    return signature.tobytes()


def complement(signature):
    return ~signature


def constant(signature):
    """True for a signature too lopsided to tell nets apart by."""
    ones = int(np.unpackbits(signature.view(np.uint8)).sum())
    return min(ones, 64 * WORDS - ones) < 64 * WORDS // 128


# PROOF
# A signature match is only a hint: two nets can agree on every pattern and
# still differ where many inputs meet rare values (small distances and
# positions, say). Each match is proved with an SMT solver before it is used.

def smt_function(function, arguments):
    """An SMT-LIB term for a Liberty function, with its pins replaced."""
    items = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", function)
    position = 0

    def expression():
        nonlocal position
        terms = [conjunction()]
        while position < len(items) and items[position] == "+":
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def conjunction():
        nonlocal position
        factors = [exclusive()]
        while position < len(items) and items[position] == "*":
            position += 1
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

    def exclusive():
        nonlocal position
        left = factor()
        while position < len(items) and items[position] == "^":
            position += 1
            left = f"(xor {left} {factor()})"
        return left

    def factor():
        nonlocal position
        item = items[position]
        position += 1
        if item == "!":
            return f"(not {factor()})"
        if item == "(":
            inner = expression()
            position += 1
            return inner
        if item in ("0", "1"):
            return "true" if item == "1" else "false"
        return arguments[item]

    return expression()


class Prover:
    """One solver session over the sources that both netlists share."""

    def __init__(self, library):
        self.library = library
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.names = {}
        self.sources = {}
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def close(self):
        self.process.stdin.close()
        self.process.wait()

    def term(self, design, tag, net):
        """Name of a defined term for a net of a design, defining its cone first."""
        key = (tag, net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1") or current is None:
                self.names[(tag, current)] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            source = design.sources.get(current)
            if source is not None:
                variable = self.variable(source[0])
                self.names[(tag, current)] = f"(not {variable})" if source[1] else variable
                stack.pop()
                continue
            driver = design.driver.get(current)
            alias = design.aliases.get(current)
            if alias is not None:
                inputs = [alias]
            elif driver is None:
                self.names[(tag, current)] = "false"
                stack.pop()
                continue
            else:
                instance, pin = driver
                master = design.netlist.cells[instance]
                pins = design.netlist.pins[instance]
                inputs = [pins.get(name) for name, (direction, _) in self.library[master].items()
                          if direction == "input"]
            missing = [item for item in inputs if (tag, item) not in self.names]
            if missing:
                stack += missing
                continue
            stack.pop()
            if alias is not None:
                body = self.names[(tag, alias)]
            else:
                arguments = {name: self.names[(tag, pins.get(name))]
                             for name, (direction, _) in self.library[master].items() if direction == "input"}
                body = smt_function(self.library[master][pin][1], arguments)
            name = f"{tag}{len(self.names)}"
            self.send(f"(define-fun {name} () Bool {body})")
            self.names[(tag, current)] = name
        return self.names[key]

    def variable(self, key):
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
            self.send(f"(declare-const {self.sources[key]} Bool)")
        return self.sources[key]

    def equal(self, first, first_net, second, second_net, inverted):
        left = self.term(first, "r", first_net)
        right = self.term(second, "b", second_net)
        right = f"(not {right})" if inverted else right
        self.send(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise RuntimeError(f"the solver answered {answer}")
        return answer == "unsat"


# PATCH

class Patch:
    """Edits that make the base netlist compute the revised one."""

    def __init__(self, base_netlist, revised, library, functions):
        self.netlist = base_netlist
        self.revised = revised
        self.library = library
        self.functions = functions
        self.added = {}              # new instance to master, in the order made
        self.original = {}           # (instance, pin) of a base instance to its net in the base
        self.late = {}               # net to the weight that the layout gives its wire
        self.registers = {}          # new register key to its instance
        self.readers = defaultdict(set)
        self.zero = np.zeros(WORDS, np.uint64)
        self.ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.stale = set()
        self.sink_of = {}
        self.seed = None
        self.prover = None
        self.unproved = 0
        self.counter = 0

    # EDITS

    def name(self, stem):
        self.counter += 1
        return f"eco_{stem}_{self.counter}"

    def add_cell(self, master, connections, name=None):
        name = name or self.name("cell")
        if master not in self.library:
            raise RuntimeError(f"no Liberty for {master}")
        self.netlist.cells[name] = master
        self.netlist.pins[name] = dict(connections)
        self.added[name] = master
        for pin, net in connections.items():
            if self.direction(master, pin) == "input":
                self.readers[net].add((name, pin))
        return name

    def move(self, instance, pin, net):
        if instance not in self.added:
            self.original.setdefault((instance, pin), self.netlist.pins[instance][pin])
        previous = self.netlist.pins[instance][pin]
        self.readers[previous].discard((instance, pin))
        self.readers[net].add((instance, pin))
        self.netlist.pins[instance][pin] = net
        if instance not in self.added and (instance, pin) not in self.sink_of \
                and not set(self.outputs(instance)) <= self.stale:
            self.stale |= self.forward_nets({instance})

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return "output" if re.match(r"\w+_out(\[|$)", pin) else "input"
        if pin in cell:
            return cell[pin][0]
        return "output" if pin in ("QN", "Q", "GCLK") else "input"

    def add_register(self, key):
        instance = self.revised.registers[key]
        master = self.revised.netlist.cells[instance]
        pins = self.revised.netlist.pins[instance]
        connections = {"CLK": "core_clk", "D": "1'b0", "QN": f"{key}_qn"}
        if set(pins) != set(connections):
            raise RuntimeError(f"new register {instance} is a {master} with pins {sorted(pins)}")
        self.registers[key] = self.add_cell(master, connections, name=instance)

    # SIMULATION

    def seed_checks(self, seeds=(101, 102, 103, 104)):
        """Compare the patched base with the revised netlist under further seeds; True when no sink differs."""
        agree = True
        for seed in seeds:
            changed = self.simulate(seed)
            print(f"check with seed {seed}: {len(changed)} sinks differ")
            if changed:
                agree = False
                print("  " + " ".join(changed[:12]))
        return agree

    def simulate(self, seed):
        """Signatures of the patched base and the revised netlist, and the sinks that differ."""
        self.base = Design(self.netlist, self.library)
        self.base.prepare(self.functions)
        self.readers = defaultdict(set)
        for instance, pins in self.netlist.pins.items():
            master = self.netlist.cells[instance]
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    self.readers[net].add((instance, pin))
        randoms = Randoms(seed)
        if self.seed != seed:
            reset = Randoms(seed, {f"reg:{key}": self.zero for key in self.registers})
            self.revised_signatures = self.revised.simulate(randoms, self.functions)
            self.reset_signatures = self.revised.simulate(reset, self.functions)
            self.seed = seed
        self.signatures = self.base.simulate(randoms, self.functions)
        self.table = signature_table(self.base, self.signatures)
        self.mapped = {}
        self.stale = set()
        self.gate_readers = defaultdict(list)
        for index, gate in enumerate(self.base.ordered):
            for net in gate_inputs(self.base, gate):
                self.gate_readers[net].append(index)
        self.gate_index = {}
        for index, gate in enumerate(self.base.ordered):
            for net in self.base.gate_outputs(gate):
                self.gate_index[net] = index
        self.sink_readers = defaultdict(list)
        for key, net in self.base.sinks.items():
            self.sink_readers[net].append(key)
        if self.prover is not None:
            self.prover.close()
        self.prover = Prover(self.library)
        self.sink_of = {}
        for key, net in self.base.sinks.items():
            if key.startswith("port:"):
                continue
            kind, name = key.split(":", 1)
            instance = self.base.registers.get(name, name) if kind != "macro" else name.rsplit("/", 1)[0]
            pin = {"reg": "D", "enable": "ENA"}.get(kind) or name.rsplit("/", 1)[1]
            self.sink_of[(instance, pin)] = key
        missing = set(self.revised.sinks) - set(self.base.sinks)
        if missing:
            raise RuntimeError(f"the base has no {sorted(missing)[0]}")
        self.mismatch = {key: self.difference(key) for key in self.revised.sinks}
        return sorted(key for key, bits in self.mismatch.items() if bits)

    def difference(self, key):
        base = self.signatures.get(self.netlist_sink(key), self.zero)
        revised = self.revised_signatures.get(self.revised.sinks[key], self.zero)
        return int(np.unpackbits((base ^ revised).view(np.uint8)).sum())

    def netlist_sink(self, key):
        kind, name = key.split(":", 1)
        if kind == "port":
            return self.base.sinks[key]
        if kind == "reg":
            return self.netlist.pins[self.base.registers[name]]["D"]
        if kind == "enable":
            return self.netlist.pins[name]["ENA"]
        instance, pin = name.rsplit("/", 1)
        return self.netlist.pins[instance][pin]

    # MENDING

    def candidates(self, changed):
        """Base nets whose revised counterpart differs, nearest the change first."""
        cone = self.revised_cone([self.revised.sinks[key] for key in changed])
        wrong = {}
        for net in cone:
            signature = self.revised_signatures.get(net)
            if signature is None or constant(signature) or self.lookup(signature):
                continue
            target = self.lookup(self.reset_signatures[net])
            if target is not None:
                wrong[net] = target
        return [(net, *wrong[net]) for net in self.first(wrong)]

    def first(self, wrong):
        dirty = set()
        result = []
        for gate in self.revised.ordered:
            if gate[0] == "=":
                inputs = [gate[2]]
            else:
                pins = self.revised.netlist.pins[gate[0]]
                inputs = [pins.get(pin) for pin in gate[3]]
            upstream = any(net in dirty for net in inputs)
            for net in self.revised.gate_outputs(gate):
                if net in wrong and not upstream:
                    result.append(net)
                if net in wrong or upstream:
                    dirty.add(net)
        return result

    def mend(self, candidate):
        """Gives the changed view of a base net to those readers that need it. A
        register's own hold path keeps the register's output."""
        revised_net, base_net, inverted = candidate
        driver = self.base.driver.get(base_net)
        while driver is not None and self.transparent(driver[0]):
            kind, input_pin = self.transparent(driver[0])
            base_net = self.netlist.pins[driver[0]][input_pin]
            inverted = inverted != (kind == "inverter")
            driver = self.base.driver.get(base_net)
        if driver is None:
            return 0, 0
        register = None
        if SEQUENTIAL.match(self.netlist.cells[driver[0]]):
            register = self.sink_of.get((driver[0], "D"))

        # Readers that need the view
        # A revised net can equal a base net only while the new registers are
        # zero (a reset merged with the fault term, say). Where giving every
        # reader the view sets some sink further from the revised netlist, each
        # reader is judged alone, and keeps the base net if it loses more
        # patterns than it gains. A sink set wrong by a reader that moves anyway
        # differs afterwards, so its cone is copied.
        view = self.revised_signatures[revised_net]
        view = ~view if inverted else view
        leaves = [(instance, pin, flipped) for instance, pin, flipped in self.leaves(base_net)
                  if register is None or not self.reaches_only(instance, register)]
        override = {(instance, pin): ~view if flipped else view for instance, pin, flipped in leaves}
        chosen = leaves
        if self.effect(override)[1]:
            chosen = []
            for instance, pin, flipped in leaves:
                improved, broken = self.effect({(instance, pin): override[(instance, pin)]})
                if sum(bits for _, bits in broken) <= sum(bits for _, bits in improved):
                    chosen.append((instance, pin, flipped))
        kept = len(leaves) - len(chosen)
        if not chosen:
            return 0, kept

        # The new view must not read what its own readers drive
        self.stale |= self.forward_nets({instance for instance, _, _ in chosen})
        replacement = self.base_net(revised_net)
        if inverted:
            replacement = self.inverter(replacement)
        for instance, pin, flipped in chosen:
            self.move(instance, pin, self.inverter(replacement) if flipped else replacement)
        return len(chosen), kept

    def effect(self, override):
        """Sinks that would come nearer the revised netlist, and those that would
        move away from it, if the pins read the given signatures, with the
        patterns gained or lost at each."""
        improved = []
        broken = []
        changed = {}
        pending = []
        for (instance, pin), signature in override.items():
            key = self.sink_of.get((instance, pin))
            if key is not None:
                self.judge(key, signature, improved, broken)
                continue
            master = self.netlist.cells[instance]
            for output_pin, net in self.netlist.pins[instance].items():
                if self.direction(master, output_pin) == "output" and net in self.gate_index:
                    heapq.heappush(pending, self.gate_index[net])
        done = set()
        while pending:
            index = heapq.heappop(pending)
            if index in done:
                continue
            done.add(index)
            gate = self.base.ordered[index]
            value = self.evaluate(gate, changed, override)
            output = self.base.gate_outputs(gate)[0]
            if np.array_equal(value, self.signatures.get(output, self.zero)):
                continue
            changed[output] = value
            for key in self.sink_readers.get(output, ()):
                self.judge(key, value, improved, broken)
            for follower in self.gate_readers.get(output, ()):
                heapq.heappush(pending, follower)
        return improved, broken

    def judge(self, key, signature, improved, broken):
        if key not in self.revised.sinks:
            return
        revised = self.revised_signatures.get(self.revised.sinks[key], self.zero)
        after = int(np.unpackbits((signature ^ revised).view(np.uint8)).sum())
        before = self.mismatch.get(key, 0)
        if after < before:
            improved.append((key, before - after))
        elif after > before:
            broken.append((key, after - before))

    def evaluate(self, gate, changed, override):
        if gate[0] == "=":
            return changed.get(gate[2], self.signatures.get(gate[2], self.zero))
        name, pin, function, inputs = gate
        pins = self.netlist.pins[name]
        arguments = []
        for input_pin in inputs:
            if (name, input_pin) in override:
                arguments.append(override[(name, input_pin)])
                continue
            net = pins.get(input_pin)
            arguments.append(changed.get(net, self.signatures.get(net, self.zero)))
        return self.functions[(self.netlist.cells[name], pin)](self.ones, self.zero, *arguments)

    def forward_nets(self, instances):
        """Nets that the outputs of the instances reach through gates, in the patched netlist."""
        nets = set()
        stack = list(instances)
        seen = set()
        while stack:
            instance = stack.pop()
            if instance in seen:
                continue
            seen.add(instance)
            master = self.netlist.cells.get(instance)
            if master is None or master not in self.library or SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
                continue
            for pin, net in self.netlist.pins[instance].items():
                if self.direction(master, pin) != "output" or net in nets:
                    continue
                nets.add(net)
                stack += [reader for reader, _ in self.readers.get(net, ())]
        return nets

    def reaches_only(self, instance, key):
        """True where everything that the instance drives ends at the one sink."""
        seen = set()
        stack = [instance]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master = self.netlist.cells[current]
            for pin, net in self.netlist.pins[current].items():
                if current != instance and self.sink_of.get((current, pin)) not in (None, key):
                    return False
            if SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or master not in self.library:
                continue
            for pin, net in self.netlist.pins[current].items():
                if self.direction(master, pin) != "output":
                    continue
                if net in self.netlist.outputs:
                    return False
                for reader, reader_pin in self.readers.get(net, ()):
                    if self.sink_of.get((reader, reader_pin), key) != key:
                        return False
                    stack.append(reader)
        return True

    def transparent(self, instance):
        """('buffer' or 'inverter', input pin) for a one-input cell that passes its input on."""
        master = self.netlist.cells.get(instance)
        cell = self.library.get(master)
        if not cell or SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
            return None
        inputs = [name for name, (direction, _) in cell.items() if direction == "input"]
        outputs = [function for name, (direction, function) in cell.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        kind = {inputs[0]: "buffer", "!" + inputs[0]: "inverter"}.get(outputs[0].replace(" ", "").strip("()"))
        return (kind, inputs[0]) if kind else None

    def leaves(self, net, flipped=False, seen=None):
        """Loads of a base net, followed through buffers and inverters, with their polarity."""
        seen = seen if seen is not None else set()
        result = []
        for instance, pin in sorted(self.readers.get(net, ())):
            if instance in self.added or pin in SCAN_PINS or instance in seen:
                continue
            passing = self.transparent(instance)
            if passing:
                seen.add(instance)
                master = self.netlist.cells[instance]
                output = next(net for name, net in self.netlist.pins[instance].items()
                              if self.direction(master, name) == "output")
                result += self.leaves(output, flipped != (passing[0] == "inverter"), seen)
            else:
                result.append((instance, pin, flipped))
        return result

    def lookup(self, signature, fresh=False):
        """A base net with this signature or its complement, as (net, inverted). With
        fresh, nets downstream of pins moved since the last simulation are passed
        over, since they no longer compute their signature."""
        for key, inverted in ((digest(signature), False), (digest(complement(signature)), True)):
            for net in self.table.get(key, ()):
                if not fresh or net not in self.stale:
                    return net, inverted
        return None

    def revised_cone(self, nets):
        cone = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = self.revised.driver.get(net)
            if driver is None or net in self.revised.sources:
                continue
            instance, _ = driver
            master = self.revised.netlist.cells[instance]
            for pin, (direction, _) in self.library[master].items():
                if direction == "input" and pin in self.revised.netlist.pins[instance]:
                    stack.append(self.revised.netlist.pins[instance][pin])
        return cone

    # PROOF OF THE SINKS

    def reached_sinks(self):
        """Sinks that read a new register in the revised netlist, or an edit in the
        patched base. Every other sink computes what it did in the base."""
        new_nets = {net for net, (key, _) in self.revised.sources.items()
                    if key.startswith("reg:") and key[4:] in self.registers}
        keys = forward_sinks(self.revised, new_nets)
        edited = set()
        for instance in self.added:
            edited.update(self.outputs(instance))
        for (instance, pin), old in self.original.items():
            if instance in self.netlist.cells and self.netlist.pins[instance][pin] != old:
                key = self.sink_of.get((instance, pin))
                if key is not None:
                    keys.add(key)
                else:
                    edited.update(self.outputs(instance))
        keys |= forward_sinks(self.base, edited)
        return sorted(key for key in keys if key in self.revised.sinks)

    def outputs(self, instance):
        master = self.netlist.cells[instance]
        return [net for pin, net in self.netlist.pins[instance].items() if self.direction(master, pin) == "output"]

    def proves(self, key):
        return self.prover.equal(self.revised, self.revised.sinks[key], self.base, self.netlist_sink(key), False)

    # COPIES

    def base_net(self, net):
        """A net of the patched base that computes the revised net, copying gates where none does."""
        if net in self.mapped and self.mapped[net] not in self.stale:
            return self.mapped[net]
        if net in ("1'b0", "1'b1"):
            return net
        signature = self.revised_signatures.get(net)
        found = None if signature is None or constant(signature) else self.lookup(signature, fresh=True)
        if found is not None and self.prover.equal(self.revised, net, self.base, found[0], found[1]):
            base_net, inverted = found
            self.mapped[net] = self.inverter(base_net) if inverted else base_net
            return self.mapped[net]
        if found is not None:
            self.unproved += 1
        source = self.revised.sources.get(net)
        if source is not None:
            key, inverted = source
            if key.startswith("reg:") and key[4:] in self.registers:
                self.mapped[net] = f"{key[4:]}_qn" if inverted else self.inverter(f"{key[4:]}_qn")
                return self.mapped[net]
            raise RuntimeError(f"no base net for the revised source {key}")
        instance, pin = self.revised.driver[net]
        master = self.revised.netlist.cells[instance]
        pins = self.revised.netlist.pins[instance]
        output = self.name("net")
        self.mapped[net] = output
        connections = {pin: output}
        for input_pin, (direction, _) in self.library[master].items():
            if direction == "input" and input_pin in pins:
                connections[input_pin] = self.base_net(pins[input_pin])
        self.add_cell(master, connections)
        return output

    def inverter(self, net):
        key = ("inverter", net)
        if key not in self.mapped:
            output = self.name("net")
            self.add_cell("INVxp67_ASAP7_75t_R", {"A": net, "Y": output})
            self.mapped[key] = output
        return self.mapped[key]

    def rebuild_sink(self, key):
        """Copies the revised cone of a sink that no mended net set right."""
        net = self.base_net(self.revised.sinks[key])
        kind, name = key.split(":", 1)
        if kind == "reg":
            self.move(self.base.registers[name], "D", net)
        elif kind == "enable":
            self.move(name, "ENA", net)
        elif kind == "macro":
            instance, pin = name.rsplit("/", 1)
            self.move(instance, pin, net)
        else:
            raise RuntimeError(f"the port {name} would change")

    # SWEEP

    def sweep(self):
        """Removes new gates that nothing reads. Base gates left without readers stay
        in place, so that no start cell moves, and are returned."""
        dead = set()
        ports = set(self.netlist.outputs)
        driver = {}
        for instance, pins in self.netlist.pins.items():
            master = self.netlist.cells[instance]
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    driver[net] = instance
        stack = list(self.netlist.cells)
        while stack:
            instance = stack.pop()
            master = self.netlist.cells.get(instance)
            if master is None or master not in self.library or instance.startswith("spare_") or instance in dead:
                continue
            if SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or PHYSICAL.match(master):
                continue
            pins = self.netlist.pins[instance]
            outputs = [net for pin, net in pins.items() if self.direction(master, pin) == "output"]
            if not outputs or any(self.readers.get(net) or net in ports for net in outputs):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    self.readers[net].discard((instance, pin))
                    if net in driver:
                        stack.append(driver[net])
            if instance in self.added:
                del self.netlist.cells[instance]
                del self.netlist.pins[instance]
                del self.added[instance]
            else:
                dead.add(instance)
        return sorted(dead)


def gate_inputs(design, gate):
    if gate[0] == "=":
        return [gate[2]]
    pins = design.netlist.pins[gate[0]]
    return [pins.get(pin) for pin in gate[3]]


def forward_sinks(design, nets):
    """Sink keys whose cone holds any of the nets."""
    marked = set(nets)
    for gate in design.ordered:
        if gate[0] == "=":
            inputs = [gate[2]]
        else:
            pins = design.netlist.pins[gate[0]]
            inputs = [pins.get(pin) for pin in gate[3]]
        if any(net in marked for net in inputs):
            marked.update(design.gate_outputs(gate))
    return {key for key, net in design.sinks.items() if net in marked}


def signature_table(design, signatures):
    depth = {}
    for gate in design.ordered:
        if gate[0] == "=":
            inputs = [gate[2]]
        else:
            pins = design.netlist.pins[gate[0]]
            inputs = [pins.get(pin) for pin in gate[3]]
        level = 1 + max((depth.get(net, 0) for net in inputs if net), default=0)
        for net in design.gate_outputs(gate):
            depth[net] = level
    table = defaultdict(list)
    for net, signature in signatures.items():
        if net.startswith("1'b") or constant(signature):
            continue
        table[digest(signature)].append(net)
    for nets in table.values():
        nets.sort(key=lambda net: depth.get(net, 0))
    return table


# REPORT

def cell_class(master):
    return re.sub(r"(x[p0-9]+f?)?_ASAP7_75t_[RLS]+$", "", master)


def write_edits(path, patch):
    lines = []
    for instance, master in patch.added.items():
        kind = "register" if instance in patch.registers.values() else "add"
        lines.append(f"{kind} {instance} {master}")
    for instance in patch.added:
        for pin, net in sorted(patch.netlist.pins[instance].items()):
            lines.append(f"connect {instance} {pin} {net}")
    for (instance, pin), old in sorted(patch.original.items()):
        if instance in patch.netlist.cells and patch.netlist.pins[instance][pin] != old:
            lines.append(f"connect {instance} {pin} {patch.netlist.pins[instance][pin]}")
    for net, weight in sorted(patch.late.items()):
        lines.append(f"weight {net} {weight:g}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Finds the edits that turn the base netlist into the revised one.")
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("revised", help="netlist synthesized from the revised RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", help="write the edit list for the layout script here")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base_netlist = Netlist(args.base)
    revised = Design(Netlist(args.revised), library)
    functions = {}
    revised.prepare(functions)
    base = Design(base_netlist, library)
    new_registers = sorted(set(revised.registers) - set(base.registers))
    missing = sorted(set(base.registers) - set(revised.registers) - spare_keys(base))
    print(f"base: {len(base.registers)} registers; revised: {len(revised.registers)} registers, "
          f"{len(new_registers)} new")
    if missing:
        print(f"registers missing from the revised netlist: {missing[:5]}")
        return 1

    patch = Patch(base_netlist, revised, library, functions)
    for key in new_registers:
        patch.add_register(key)

    # MEND
    # A mend can bring the next differing net to the top of the cone, so the
    # candidates are sought again until none is left.
    changed = patch.simulate(1)
    print(f"{len(changed)} sinks differ")
    for _ in range(8):
        mended = 0
        for candidate in patch.candidates(changed):
            count, kept = patch.mend(candidate)
            if count:
                print(f"  gave {count} readers of {candidate[1]} its revised view"
                      + (f", {kept} kept the base view" if kept else ""))
                mended += 1
            elif kept:
                print(f"  kept {candidate[1]}: none of its {kept} readers gains from the revised view")
        if not mended:
            break
        changed = patch.simulate(1)

    # COPIES
    # Random patterns miss a sink that differs only where many inputs meet
    # rare values, so every sink that the change reaches is proved, and the
    # cones of those that fail are copied too.
    rebuilt = []
    failed = []
    for _ in range(4):
        print(f"copying the cones of {len(changed)} sinks: " + " ".join(changed[:12]))
        for key in changed:
            patch.rebuild_sink(key)
        rebuilt += changed
        dead = patch.sweep()
        patch.simulate(1)
        reached = patch.reached_sinks()
        failed = [key for key in reached if not patch.proves(key)]
        print(f"proof of the {len(reached)} sinks that the edits or the new registers reach: "
              f"{len(failed)} differ " + " ".join(failed[:12]))
        if not failed:
            break
        changed = failed
    print(f"{patch.unproved} signature matches failed the proof and were copied instead")

    # CHECK
    agree = patch.seed_checks()
    verdict = 1 if failed or not agree else 0
    patch.prover.close()
    counts = defaultdict(int)
    for master in patch.added.values():
        counts[cell_class(master)] += 1
    flops = sum(1 for master in patch.added.values() if SEQUENTIAL.match(master))
    moved_pins = sum(1 for (instance, pin), old in patch.original.items()
                     if instance in patch.netlist.cells and patch.netlist.pins[instance][pin] != old)
    print(f"added {len(patch.added) - flops} gates and {flops} registers, moved {moved_pins} pins of base cells, "
          f"left {len(dead)} base gates without readers")
    print("added by kind: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    if args.edits:
        write_edits(args.edits, patch)
    return verdict


def spare_keys(design):
    return {key for key in design.registers if key.startswith("spare_")}


if __name__ == "__main__":
    sys.exit(main())
