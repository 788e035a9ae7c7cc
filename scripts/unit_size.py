#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MACROS = ("fakeram7_2048x39", "fakeram_256x128", "fakeregfile_128x64")

# Units by top-level instance name, in report order. Macros count on their
# own row, and cells of no listed instance are the top-level rest.
UNITS = (
    ("input fabric", ("u_input_fabric",)),
    ("input core", ("u_input_core",)),
    ("table builder", ("u_table_builder",)),
    ("decode pipe 0", ("g_pipe[0]",)),
    ("decode pipe 1", ("g_pipe[1]",)),
    ("copy engine", ("u_copy",)),
    ("output packer", ("u_packer",)),
    ("config", ("u_config",)),
    ("reset synchronizers", ("u_core_rst_sync", "u_core_flush_sync", "u_fabric_rst_sync", "u_fabric_flush_sync")),
)
MACRO_UNIT = "macros"
SPLIT_UNIT = "several units"
REST_UNIT = "top-level rest"


class SizeError(Exception):
    pass


# LIBERTY

def slow_libraries():
    """The slow-corner files that synthesis reads (flow/settings.tcl)."""
    folder = PLATFORM_DIR / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SIMPLE_", "INVBUF_", "AO_", "OA_"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}{vt}_SS_nldm_2*.lib.gz"))
            if not found:
                raise SizeError(f"no {group}{vt} slow library in {folder}")
            files += found
        files.append(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    return files + [folder / f"{macro}.lib" for macro in MACROS]


def read_text(path):
    if not path.is_file():
        raise SizeError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    raise SizeError("unbalanced braces")


class Cell:
    def __init__(self, area, register, macro, outputs):
        self.area = area
        self.register = register
        self.macro = macro
        self.outputs = outputs

    def key(self):
        return (self.area, self.register, self.macro, self.outputs)


def read_liberty(paths):
    """Cell name to its area, kind and output pins."""
    cells = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    for path in paths:
        text = read_text(path)
        macro = path.stem in MACROS
        found = 0
        for match in cell_start.finditer(text):
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", body, re.M)
            if not area:
                raise SizeError(f"{path.name}: cell {match.group(1)} has no area")
            gating = "clock_gating_integrated_cell" in body
            register = bool(re.search(r"^\s*(ff|ff_bank|latch|latch_bank)\s*\(", body, re.M)) and not gating
            outputs = set()
            for pin in pin_start.finditer(body):
                pin_body = body[pin.end():block_end(body, pin.end() - 1)]
                if re.search(r"^\s*direction\s*:\s*output\b", pin_body, re.M):
                    outputs.add(pin.group(1))
            if not outputs:
                raise SizeError(f"{path.name}: cell {match.group(1)} has no output pin")
            entry = Cell(float(area.group(1)), register, macro, frozenset(outputs))
            name = match.group(1)
            if name in cells and cells[name].key() != entry.key():
                raise SizeError(f"{path.name}: cell {name} differs from an earlier library")
            cells[name] = entry
            found += 1
        if found == 0:
            raise SizeError(f"{path}: no cells")
    return cells


# NETLIST

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ]+")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for raw in text.split(";"):
        statement = raw.strip()
        if statement:
            yield statement


def nets_of(expression):
    text = expression.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise SizeError(f"unparsed connection '{text[:60]}'")
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        match = NET.fullmatch(part)
        if not match:
            raise SizeError(f"unparsed connection '{part[:60]}'")
        if "'" not in part:
            nets.append(re.sub(r"\s+", "", part).lstrip("\\"))
    return nets


def read_netlist(path):
    """Instances (name, master, connections) of the netlist's one module."""
    text = read_text(path)
    instances = []
    modules = 0
    ended = False
    for statement in statements(text):
        if statement.startswith("endmodule"):
            ended = True
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if ended and not statement.startswith("module "):
            raise SizeError(f"unparsed line after endmodule: '{' '.join(statement.split())[:80]}'")
        if statement.startswith("module "):
            modules += 1
            ended = False
            if modules > 1:
                raise SizeError("more than one module: the netlist is not flat")
            continue
        if statement.startswith("assign "):
            raise SizeError(f"assign statement not handled: '{' '.join(statement.split())[:80]}'")
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SizeError(f"unparsed line: '{' '.join(statement.split())[:80]}'")
        body = match.group(3)
        connections = [(pin, nets_of(expression)) for pin, expression in CONNECTION.findall(body)]
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise SizeError(f"unparsed connection list of {match.group(2)}")
        instances.append((match.group(2).lstrip("\\"), match.group(1), connections))
    if modules != 1 or not ended:
        raise SizeError("no complete module in the netlist")
    return instances


# ATTRIBUTION
# Named instances (registers, clock gates, macros) belong to the unit of
# their name. The flat netlist leaves combinational cells unnamed, so each
# takes the one unit found both among the named instances that feed it and
# among those that it feeds. Failing that, it takes the only unit that feeds
# it, then the only unit that it feeds, and otherwise counts under several
# units. Ports and the staging macros, which belong to no unit, are left out.

def unit_of(instance):
    prefix = instance.split(".", 1)[0]
    for unit, names in UNITS:
        if prefix in names:
            return unit
    return REST_UNIT


def named(name):
    return not re.fullmatch(r"_\d+_", name)


def attribute(instances, cells, order):
    bit = {unit: 1 << index for index, unit in enumerate(order)}
    rest = bit[REST_UNIT]
    driver = {}
    readers = {}
    for index, (name, master, connections) in enumerate(instances):
        outputs = cells[master].outputs
        for pin, nets in connections:
            for net in nets:
                if pin in outputs:
                    driver[net] = index
                else:
                    readers.setdefault(net, []).append(index)

    fixed = {}
    for index, (name, master, _) in enumerate(instances):
        if named(name):
            fixed[index] = bit[unit_of(name)]
    inputs_of = [[] for _ in instances]
    outputs_of = [[] for _ in instances]
    for net, index in driver.items():
        for reader in readers.get(net, []):
            outputs_of[index].append(reader)
            inputs_of[reader].append(index)

    def cone(neighbours):
        masks = {}
        for start in range(len(instances)):
            if start in fixed or start in masks:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    mask = 0
                    for other in neighbours[index]:
                        mask |= fixed.get(other, masks.get(other, 0))
                    masks[index] = mask
                    continue
                if index in masks:
                    continue
                masks[index] = 0
                stack.append((index, True))
                for other in neighbours[index]:
                    if other not in fixed and other not in masks:
                        stack.append((other, False))
        return masks

    feeding = cone(inputs_of)
    fed = cone(outputs_of)
    units = {}
    names = {value: unit for unit, value in bit.items()}
    for index in range(len(instances)):
        if index in fixed:
            units[index] = names[fixed[index]]
            continue
        sources = feeding[index] & ~rest
        sinks = fed[index] & ~rest
        for mask in (sources & sinks, sources, sinks):
            if mask and not mask & (mask - 1):
                units[index] = names[mask]
                break
        else:
            units[index] = SPLIT_UNIT if sources or sinks else REST_UNIT
    return units


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Cells, registers and standard-cell area of a flat netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", help="Liberty file, repeatable; the flow's slow corner by default")
    args = parser.parse_args()

    try:
        cells = read_liberty([Path(lib) for lib in args.lib] if args.lib else slow_libraries())
        instances = read_netlist(Path(args.netlist))
    except (SizeError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    unknown = sorted({master for _, master, _ in instances if master not in cells})
    if unknown:
        print(f"FAIL {len(unknown)} cells not in the Liberty files: {' '.join(unknown[:10])}")
        return 1

    order = [unit for unit, _ in UNITS] + [SPLIT_UNIT, MACRO_UNIT, REST_UNIT]
    units = attribute(instances, cells, order)
    totals = {unit: [0, 0, 0.0] for unit in order}
    for index, (name, master, _) in enumerate(instances):
        cell = cells[master]
        row = totals[MACRO_UNIT if cell.macro else units[index]]
        row[0] += 1
        row[1] += int(cell.register)
        row[2] += 0.0 if cell.macro else cell.area

    print(f"{'unit':<22}{'cells':>9}{'registers':>11}{'area um2':>12}")
    for unit in order:
        count, registers, area = totals[unit]
        print(f"{unit:<22}{count:>9}{registers:>11}{area:>12.1f}")
    cells_all = sum(row[0] for row in totals.values()) - totals[MACRO_UNIT][0]
    registers_all = sum(row[1] for row in totals.values())
    area_all = sum(row[2] for row in totals.values())
    print(f"{'standard cells':<22}{cells_all:>9}{registers_all:>11}{area_all:>12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
