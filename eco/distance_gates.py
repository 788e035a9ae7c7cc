#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import patch_netlist as pn  # noqa: E402

CONTEXTS = 8
# Setup slack, in ps, that a base net keeps for the wire of a spare
SLACK_KEPT = 150.0
# Weight of the wires after the late carry, as the layout's timing rounds
# weigh a net 75 ps short of meeting setup
LATE_WEIGHT = 8.0
CELL = "{}_ASAP7_75t_R"


# RTL TERMS
# Bit-parallel values of copy-engine terms on the simulator's random
# patterns, written from the register and port sources. A base net that
# carries a term is found by its signature; the proof at the end checks
# every sink that the gates reach.

class Terms:
    def __init__(self, randoms):
        self.randoms = randoms
        self.cache = {}

    def source(self, key):
        if key not in self.cache:
            self.cache[key] = np.unpackbits(self.randoms(key).view(np.uint8)).astype(np.int64)
        return self.cache[key]

    def reg(self, name):
        return self.source("reg:" + name)

    def word(self, name, width):
        return sum(self.reg(f"{name}[{bit}]") << bit for bit in range(width))

    def context(self, c):
        ctx = f"u_copy.g_ctx[{c}]"
        queue = f"u_copy.g_queue[{c}].u_queue"
        rec = lambda bit: self.reg(f"{queue}.entry_q[0][{bit}]")
        terms = {"rec": rec}
        position = self.word(f"{ctx}.position_q", 13)
        data = sum(rec(bit) << bit for bit in range(12))
        state = self.word(f"{ctx}.state_q", 2)
        head_valid = (self.word(f"{queue}.count_q", 3) != 0).astype(np.int64)
        terms["position"] = position
        terms["data"] = data
        terms["prepare"] = (state == 1).astype(np.int64)
        terms["load"] = head_valid & (1 - rec(44)) & rec(43) & (state == 0).astype(np.int64)

        # Short distances load their repeat step in place of the distance
        short = (((data >> 4) == 0) & ((data & 15) != 0)).astype(np.int64)
        step = np.full_like(data, 16)
        for distance in range(1, 16):
            step = np.where((data & 15) == distance, ((16 + distance - 1) // distance) * distance, step)
        load_distance = np.where(short == 1, step, data)
        terms["load_distance"] = load_distance

        # Carry into each bit of position - load_distance, as position + ~load_distance + 1
        terms["carry"] = lambda bit: (((position & ((1 << bit) - 1))
                                       + (~load_distance & ((1 << bit) - 1)) + 1) >> bit) & 1
        return terms

    def pops(self):
        """The queue pop of every context, which needs the side grants."""
        if "pops" in self.cache:
            return self.cache["pops"]
        ready = []
        for c in range(CONTEXTS):
            ctx = f"u_copy.g_ctx[{c}]"
            queue = f"u_copy.g_queue[{c}].u_queue"
            rec = lambda bit, queue=queue: self.reg(f"{queue}.entry_q[0][{bit}]")
            head_valid = (self.word(f"{queue}.count_q", 3) != 0).astype(np.int64)
            idle = (self.word(f"{ctx}.state_q", 2) == 0).astype(np.int64)
            free = 1 - self.reg(f"u_copy.inflight_q[{c}]")
            fill = self.word(f"{ctx}.position_q", 4)
            literal = (1 - rec(44)) & (1 - rec(43))
            end = rec(44) & (1 - rec(43))
            literal_ready = head_valid & literal & idle & free
            literal_full = ((fill + (rec(32) + 2 * rec(33)) + 1) >= 16).astype(np.int64)
            end_ready = head_valid & end & idle & free
            ready.append({
                "literal": literal, "end": end, "literal_ready": literal_ready, "literal_full": literal_full,
                "want_row": (literal_ready & literal_full) | end_ready,
                "done": self.reg(f"{ctx}.flushed_q") | (fill == 0).astype(np.int64),
                "load": head_valid & (1 - rec(44)) & rec(43) & idle,
            })
        used = self.word("u_copy.u_sched.used_q", 3)
        room = np.where(self.reg("u_copy.u_sched.last_full_q") == 1, used < 2, used < 3).astype(np.int64)
        free = (1 - (self.reg("u_copy.commit_valid_q") & self.reg("u_copy.commit_full_q"))) & room
        want = [np.bitwise_or.reduce([ready[4 * s + i]["want_row"] for i in range(4)]) for s in range(2)]
        turn = self.reg("u_copy.turn_q")
        token = [free & want[0] & ((1 - want[1]) | (1 - turn)), free & want[1] & ((1 - want[0]) | turn)]
        grants = []
        for s in range(2):
            candidate = [(ready[4 * s + i]["literal_ready"] & (1 - ready[4 * s + i]["literal_full"]))
                         | (ready[4 * s + i]["want_row"] & token[s]) for i in range(4)]
            masked = [candidate[i] & self.reg(f"u_copy.g_side[{s}].after_last_q[{i}]") for i in range(4)]
            any_masked = np.bitwise_or.reduce(masked)
            pool = [np.where(any_masked == 1, masked[i], candidate[i]) for i in range(4)]
            taken = np.zeros_like(pool[0])
            for i in range(4):
                grants.append(pool[i] & (1 - taken))
                taken = taken | pool[i]
        pops = [ready[c]["load"] | (grants[c] & ready[c]["literal"]) | (grants[c] & ready[c]["end"] & ready[c]["done"])
                for c in range(CONTEXTS)]
        self.cache["pops"] = (pops, grants)
        return self.cache["pops"]


def placements(path):
    """Locations of the placed cells of a DEF, by instance name."""
    where = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    where[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return where


def read_slacks(path):
    """Setup slack in ps of each base net, from lines of NET SLACK."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            slacks[name.replace("\\", "")] = float(value)
    if not slacks:
        raise RuntimeError(f"{path} holds no slack")
    return slacks


def pack(bits):
    return np.packbits((np.asarray(bits) & 1).astype(np.uint8)).view(np.uint64)


# PATCH

def function_of(kind):
    return re.sub(r"x[p0-9]+f?$", "", kind)


def spare_kinds(settings):
    """The spare gates that the floorplan settings place, by function."""
    text = Path(settings).read_text()
    match = re.search(r"set spare_gates \{([^}]*)\}", text)
    if not match:
        raise RuntimeError(f"{settings} has no spare_gates list")
    words = match.group(1).split()
    return {function_of(cell.split("_")[0]): cell.split("_")[0] for cell in words[0::2]}


# A gate whose function no spare has is built from two spares.
SPARE_FORMS = {
    "AOI222": [("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),
               ("AOI21", {"A1": "C1", "A2": "C2", "B": None})],
    "AOI32": [("AO32", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2"}),
              ("INV", {"A": None})],
}


class Gates:
    def __init__(self, patch, terms, where, kinds=None, slacks=None):
        self.patch = patch
        self.terms = terms
        self.where = where
        self.kinds = kinds
        self.slacks = slacks or {}
        self.near = None
        self.count = defaultdict(int)

    def net(self, bits, label, inverted=False):
        """A base net carrying the term, or its complement with inverted set.
        Where several do (the buffered copies of a reset, say), a net whose
        base paths keep SLACK_KEPT of setup slack is taken before one that
        does not, since a spare's wire slows every reader of the net, and
        among those the one whose driver lies nearest the logic being built.
        A net whose driver is a cell of a drive below x1 (xp2 to xp67) is
        taken last: on a spare's wire of tens of um such a driver's slew
        reaches several hundred ps."""
        signature = pack(bits)
        if inverted:
            signature = ~signature
        nets = self.patch.table.get(pn.digest(signature), [])
        if not nets:
            raise RuntimeError(f"no base net carries {'~' if inverted else ''}{label}")
        if len(nets) == 1:
            return nets[0]
        return min(nets, key=lambda net: (self.weak(net),
                                          self.slacks.get(net, SLACK_KEPT) < SLACK_KEPT,
                                          self.distance(net) if self.near is not None else 0,
                                          -self.slacks.get(net, SLACK_KEPT)))

    def weak(self, net):
        driver = self.patch.base.driver.get(net)
        if not driver:
            return False
        return re.search(r"xp(2|25|33|67)_", self.patch.netlist.cells.get(driver[0], "")) is not None

    def distance(self, net):
        driver = self.patch.base.driver.get(net)
        place = self.where.get(driver[0]) if driver else None
        if place is None:
            return float("inf")
        return abs(place[0] - self.near[0]) + abs(place[1] - self.near[1])

    def around(self, register):
        """Takes the base register's location as the place of the next gates."""
        self.near = self.where.get(self.patch.base.registers[register])

    def either(self, bits, label):
        """A base net carrying the term, or an inverter on its complement."""
        try:
            return self.net(bits, label)
        except RuntimeError:
            return self.gate("INVxp67", A=self.net(bits, label, inverted=True))

    def qn(self, register):
        """The inverted output net of a base register."""
        instance = self.patch.base.registers[register]
        return self.patch.netlist.pins[instance]["QN"]

    def gate(self, kind, **pins):
        if self.kinds is not None:
            function = function_of(kind)
            if function in self.kinds:
                kind = self.kinds[function]
            elif function in SPARE_FORMS:
                output = None
                for part, mapping in SPARE_FORMS[function]:
                    output = self.gate(part, **{pin: output if source is None else pins[source]
                                                for pin, source in mapping.items()})
                return output
            else:
                raise RuntimeError(f"no spare kind for {kind}")
        output = self.patch.name("net")
        self.patch.add_cell(CELL.format(kind), {**pins, "Y": output})
        self.count[kind] += 1
        return output


def build(patch, terms, where, kinds, slacks):
    gates = Gates(patch, terms, where, kinds, slacks)
    pops, _ = terms.pops()

    # The readers of each context's PREPARE decode and record bit 35 that
    # take the fault are judged first, while the simulation still matches
    # the netlist.
    bits = lambda net: np.unpackbits(patch.signatures[net].view(np.uint8)).astype(np.int64)
    prepare_readers = []
    code_readers = []
    for c in range(CONTEXTS):
        fault = 1 - bits(f"u_copy.g_ctx[{c}].fault_q_qn")
        prepare = terms.context(c)["prepare"]
        cut = pack(prepare & (1 - fault))
        readers = []
        for inverted in (False, True):
            signature = ~pack(prepare) if inverted else pack(prepare)
            for net in patch.table.get(pn.digest(signature), []):
                readers += readers_taking(patch, net, inverted, cut)
        if not readers:
            raise RuntimeError(f"no reader of the PREPARE decode of context {c} takes the fault")
        prepare_readers.append(sorted(set(readers)))

        # An end record's code bits 3:0 (record bits 35:32) read as 8. Bits
        # 32 to 34 are cleared on end records only, since their readers also
        # carry other records' fields. Bit 35 is set without the record kind
        # where its readers take that too, since the kind bit leads the
        # queue's shift paths and each wire to a spare slows them.
        queue = f"u_copy.g_queue[{c}].u_queue"
        rec_44 = 1 - bits(patch.netlist.pins[patch.base.registers[f"{queue}.entry_q[0][44]"]]["QN"])
        readers = {}
        plain_35 = False
        for index in range(32, 36):
            register = patch.base.registers[f"{queue}.entry_q[0][{index}]"]
            value_n = patch.netlist.pins[register]["QN"]
            value = 1 - bits(value_n)
            own = patch.sink_of.get((register, "D"))
            if index == 35:
                marked = readers_taking(patch, value_n, True, pack(value | (fault & rec_44)), own=own)
                plain = readers_taking(patch, value_n, True, pack(value | fault), own=own)
                plain_35 = bool(plain) and set(plain) == set(marked)
                readers[index] = plain if plain_35 else marked
            else:
                readers[index] = readers_taking(patch, value_n, True, pack(value & (1 - (fault & rec_44))), own=own)
        if not readers[35]:
            raise RuntimeError(f"no reader of record bit 35 of context {c} takes code 8")
        readers = (plain_35, readers)
        code_readers.append(readers)

    for c in range(CONTEXTS):
        t = terms.context(c)
        rec = t["rec"]
        bit = lambda value, index: (value >> index) & 1
        gates.around(f"u_copy.g_ctx[{c}].state_q[1]")
        key = f"u_copy.g_ctx[{c}].fault_q"
        fault_n = f"{key}_qn"
        reset = gates.net(terms.engine_reset, "copy engine reset")

        # Short distance: position[3:0] < data[3:0], as the borrow of a chain
        p = lambda index, inverted=False: gates.net(bit(t["position"], index), f"position[{index}]", inverted)
        d = lambda index, inverted=False: gates.net(rec(index), f"data[{index}]", inverted)
        carry_1 = gates.gate("NAND2xp5", A=p(0, True), B=d(0))
        carry_2_n = gates.gate("MAJIxp5", A=p(1), B=d(1, True), C=carry_1)
        carry_3 = gates.gate("MAJIxp5", A=p(2, True), B=d(2), C=carry_2_n)
        carry_4 = gates.gate("MAJx2", A=p(3), B=d(3, True), C=carry_3)

        # Inside a borrow, a short distance reaches only below its distance.
        # A short distance is the one case where bit 4 of load_distance is set
        # and data[4] is not.
        short_clear = gates.gate("OA211x2", A1=p(4), A2=carry_4,
                                 B=gates.net(bit(t["load_distance"], 4), "load_distance[4]"),
                                 C=d(4, True))

        # Every term but the borrow is joined first, so that the borrow, the
        # last to arrive, passes two gates only: a load that a borrow makes
        # reach (armed_n low), and the flag's own gate, which also holds the
        # flag (kept_n low) unless the engine is in reset. The block end is
        # the pop of an end record. The load is read in one form only, its
        # complement, which the hold reads too: a spare's wire on each of the
        # two nets in series that carry the load slows the queue's shift
        # paths twice.
        refused = gates.gate("OR2x2", A=reset, B=short_clear)
        armed_n = gates.gate("OR2x2", A=gates.net(t["load"], "load", inverted=True), B=refused)
        holding_n = gates.gate("AO21x1", A1=gates.net(pops[c], "pop"), A2=gates.either(rec(44), "record bit 44"),
                               B=fault_n)
        kept_n = gates.gate("OA21x2", A1=gates.net(t["load"], "load", inverted=True),
                            A2=gates.net(rec(12), "data[12]", inverted=True), B=holding_n)
        no_borrow = gates.gate("MAJx2",
                               A=gates.net(bit(t["position"], 11), "position[11]"),
                               B=gates.net(rec(11), "data[11]", inverted=True),
                               C=gates.net(t["carry"](11), "carry into bit 11"))
        # The reset joins the hold in the flag's own gate.
        flag = gates.gate("OAI22xp5", A1=no_borrow, A2=armed_n, B1=reset, B2=kept_n)
        patch.netlist.pins[patch.registers[key]]["D"] = flag
        # The carry into bit 11 arrives 1,000 to 1,200 ps after the clock
        # edge on the routed base, so its net, the majority's output and the
        # flag's input are the patch's latest wires. The layout weighs them
        # as it weighs a net well short of its slack, so that the flag's
        # spare flop and both gates stand by the carry's full adder.
        for net in (gates.net(t["carry"](11), "carry into bit 11"), no_borrow, flag):
            patch.late[net] = LATE_WEIGHT

        # A faulted PREPARE loads nothing and goes back to IDLE: the PREPARE
        # decode that the state and chunk registers read is cut by the flag.
        # The decode comes from the state register, well ahead of the late
        # terms of the next state.
        prepare = gates.net(t["prepare"], "PREPARE")
        for flipped, kind in ((False, "AND2x2"), (True, "NAND2xp5")):
            readers = [(instance, pin) for instance, pin, side in prepare_readers[c] if side == flipped]
            if readers:
                cut = gates.gate(kind, A=prepare, B=fault_n)
                for instance, pin in readers:
                    patch.move(instance, pin, cut)
        print(f"context {c}: PREPARE cut at {len(prepare_readers[c])} readers")

        # Code 8: an end record of a faulted context reads bits 35:32 as 8.
        # Their readers come before the side grants, off their late terms.
        # Each bit is read from its queue head register, beside the readers.
        # Bit 35 is set through the flag's complement, and bits 32 to 34 are
        # cleared through the faulted end term, one gate a context.
        plain_35, bit_readers = code_readers[c]
        rec_44_n = gates.qn(f"u_copy.g_queue[{c}].u_queue.entry_q[0][44]")
        marked = None
        for index, readers in bit_readers.items():
            value_n = gates.qn(f"u_copy.g_queue[{c}].u_queue.entry_q[0][{index}]")
            for flipped in (False, True):
                chosen = [(instance, pin) for instance, pin, side in readers if side == flipped]
                if not chosen:
                    continue
                if index == 35 and plain_35:
                    view = gates.gate("AND2x2" if flipped else "NAND2xp5", A=value_n, B=fault_n)
                elif index == 35:
                    view = gates.gate("OA21x2" if flipped else "OAI21xp5", A1=fault_n, A2=rec_44_n, B=value_n)
                else:
                    if marked is None:
                        marked = gates.gate("NOR2x1", A=fault_n, B=rec_44_n)
                    view = gates.gate("OR2x2" if flipped else "NOR2x1", A=value_n, B=marked)
                for instance, pin in chosen:
                    patch.move(instance, pin, view)
        print(f"context {c}: code 8 ({'bit 35 on every record' if plain_35 else 'on end records'}) to "
              + ", ".join(f"{len(readers)} readers of record bit {index}" for index, readers in bit_readers.items()))
    return gates


def readers_taking(patch, net, inverted, view, own=None):
    """Loads of a base net, followed through buffers and inverters, that take a
    changed view of it: each one whose sinks come nearer the revised netlist
    and none moves away. inverted says that the net carries the complement,
    and a load with the flag set reads the view inverted."""
    chosen = []
    for instance, pin, flipped in patch.leaves(net, flipped=inverted):
        if own is not None and patch.reaches_only(instance, own):
            continue
        improved, broken = patch.effect({(instance, pin): ~view if flipped else view})
        if improved and not broken:
            chosen.append((instance, pin, flipped))
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Writes the distance check as gates on the base netlist.")
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("revised", help="netlist synthesized from the revised RTL, for the proof")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="placed", help="placed base DEF, to take the nearest of equal nets")
    parser.add_argument("--edits", help="write the edit list for the layout script here")
    parser.add_argument("--spares", help="floorplan settings: build only from the kinds of spare gates they place")
    parser.add_argument("--slack", help="setup slack of each base net, from the routed base, to choose among equal nets")
    args = parser.parse_args()

    library = pn.read_liberty(args.liberty)
    base_netlist = pn.Netlist(args.base)
    revised = pn.Design(pn.Netlist(args.revised), library)
    functions = {}
    revised.prepare(functions)
    base = pn.Design(base_netlist, library)
    new_registers = sorted(set(revised.registers) - set(base.registers))
    expected = [f"u_copy.g_ctx[{c}].fault_q" for c in range(CONTEXTS)]
    if new_registers != sorted(expected):
        print(f"the revised netlist's new registers are {new_registers}, not the fault flags")
        return 1

    patch = pn.Patch(base_netlist, revised, library, functions)
    for key in new_registers:
        patch.add_register(key)
    changed = patch.simulate(1)
    print(f"{len(changed)} sinks differ before the gates")

    randoms = pn.Randoms(1)
    terms = Terms(randoms)
    terms.engine_reset = engine_reset(terms)
    terms.sides = side_pushes(terms)
    kinds = spare_kinds(args.spares) if args.spares else None
    slacks = read_slacks(args.slack) if args.slack else {}
    gates = build(patch, terms, placements(args.placed) if args.placed else {}, kinds, slacks)

    # PROOF
    patch.simulate(1)
    reached = patch.reached_sinks()
    failed = [key for key in reached if not patch.proves(key)]
    print(f"proof of the {len(reached)} sinks that the gates or the new registers reach: "
          f"{len(failed)} differ " + " ".join(failed[:12]))
    agree = patch.seed_checks()
    verdict = 1 if failed or not agree else 0
    patch.prover.close()

    flops = len(patch.registers)
    moved_pins = sum(1 for (instance, pin), old in patch.original.items()
                     if instance in patch.netlist.cells and patch.netlist.pins[instance][pin] != old)
    print(f"added {len(patch.added) - flops} gates and {flops} registers, moved {moved_pins} pins of base cells")
    print("added by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(gates.count.items())))
    if args.edits:
        pn.write_edits(args.edits, patch)
    return verdict


def engine_reset(terms):
    any_reset_n = terms.source("port:core_rst_n") & terms.source("port:fabric_rst_n")
    return np.where(terms.source("port:test_mode") == 1, 1 - any_reset_n,
                    1 - terms.reg("u_core_flush_sync.settle_n[1]"))


def side_pushes(terms):
    """End and row pushes of each side, from the grants and the granted heads."""
    _, grants = terms.pops()
    ends = []
    rows = []
    for s in range(2):
        is_literal = 0
        is_end = 0
        row = 0
        end = 0
        for i in range(4):
            c = 4 * s + i
            ctx = f"u_copy.g_ctx[{c}]"
            queue = f"u_copy.g_queue[{c}].u_queue"
            rec = lambda bit, queue=queue: terms.reg(f"{queue}.entry_q[0][{bit}]")
            fill = terms.word(f"{ctx}.position_q", 4)
            flushed = terms.reg(f"{ctx}.flushed_q")
            literal = grants[c] & (1 - rec(44)) & (1 - rec(43))
            ending = grants[c] & rec(44) & (1 - rec(43))
            full = ((fill + (rec(32) + 2 * rec(33)) + 1) >= 16).astype(np.int64)
            row = row | (literal & full) | (ending & (1 - flushed) & (fill != 0).astype(np.int64))
            end = end | (ending & (flushed | (fill == 0).astype(np.int64)))
        rows.append(row)
        ends.append(end)
    return {"end": ends, "row": rows}


if __name__ == "__main__":
    sys.exit(main())
