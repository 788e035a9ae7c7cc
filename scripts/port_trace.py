#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import shlex
import subprocess
import sys
import time

import bench_sources as sources
import reaching_matches

ROOT = sources.ROOT
FREEZE = ROOT / "tests" / "freeze"
HARNESS = "tests/port_trace.sv"
TOP = "bokaro_port_trace"
WINDOW = 1000
RECORDED = ROOT / "build" / "trace" / "record"
DOMAINS = (("core_clk", "c"), ("fabric_clk", "f"))


# SIMULATION

def simulate(simulator, file_list, name, plusargs, period, work):
    trace = work / f"{name}.txt"
    log = work / f"{name}.log"
    trace.unlink(missing_ok=True)
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", TOP] + plusargs + [
        f"+period_ns={period}", f"+trace_file={trace}"]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        return name, f"cannot start the simulator: {error}", time.monotonic() - started
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        last = lines[-1] if lines else "no output"
        return name, f"bench run failed (exit {result.returncode}): {last}", time.monotonic() - started
    if not trace.exists():
        return name, "no trace written", time.monotonic() - started
    return name, None, time.monotonic() - started


# REDUCTION

def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]


def edges_by_domain(path):
    edges = {tag: [] for _, tag in DOMAINS}
    for line in path.read_text().splitlines():
        if line[:2] not in ("c ", "f "):
            raise ValueError(f"{path}: unreadable line '{line[:60]}'")
        edges[line[0]].append(line[2:])
    return edges


def reduce(path):
    edges = edges_by_domain(path)
    text = []
    for domain, tag in DOMAINS:
        lines = edges[tag]
        text.append(f"{domain} {len(lines)} edges")
        for start in range(0, len(lines), WINDOW):
            text.append(f"{start} {digest(lines[start:start + WINDOW])}")
        text.append(f"final {digest(lines)}")
    return "\n".join(text) + "\n"


def parse(text):
    result = {}
    domain = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "edges":
            domain = words[0]
            result[domain] = {"edges": int(words[1]), "windows": {}}
        elif len(words) == 2 and domain:
            result[domain]["windows"][words[0]] = words[1]
        else:
            raise ValueError(f"unreadable trace line '{line}'")
    return result


def first_difference(recorded, now, reference):
    for domain, tag in DOMAINS:
        old = recorded.get(domain)
        new = now[domain]
        if old is None:
            return f"{domain} missing from the recorded trace"
        if old["windows"] == new["windows"]:
            continue
        starts = sorted({int(key) for key in list(old["windows"]) + list(new["windows"]) if key != "final"})
        for start in starts:
            if old["windows"].get(str(start)) != new["windows"].get(str(start)):
                break
        text = (f"{domain} edges {start} to {start + WINDOW - 1} differ first "
                f"(recorded {old['edges']} edges, now {new['edges']})")
        if reference is not None:
            text += exact_edge(domain, tag, reference[0], reference[1], start)
        return text
    return None


def exact_edge(domain, tag, recorded_path, new_path, start):
    old = edges_by_domain(recorded_path)[tag]
    new = edges_by_domain(new_path)[tag]
    for index in range(start, max(len(old), len(new))):
        left = old[index] if index < len(old) else "(none)"
        right = new[index] if index < len(new) else "(none)"
        if left != right:
            return f"\n    {domain} edge {index}: recorded '{left[:70]}', now '{right[:70]}'"
    return ""


# RUNS LEFT OUT

def left_out_runs(names):
    """Prints why each run is left out, and counts those that hold no reaching match."""
    failures = 0
    for name in names:
        try:
            blocks, reaches = reaching_matches.scan(name)
        except (OSError, ValueError, reaching_matches.model.InputRuleError) as error:
            print(f"FAIL {name}: left out, and its cases cannot be read: {error}")
            failures += 1
            continue
        if reaches:
            print(f"LEFT OUT {name}: {reaching_matches.reason(reaches)}")
        else:
            print(f"FAIL {name}: left out, but no match of its {blocks} blocks reaches before their start")
            failures += 1
    return failures


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Records or compares the port traces of the bench runs.")
    parser.add_argument("mode", choices=("record", "compare"))
    parser.add_argument("--simulate", required=True, help="simulator command; takes -f LIST --top TOP +ARGS")
    parser.add_argument("--rtl", help="another RTL folder in place of rtl/")
    parser.add_argument("--work", default="build/trace")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--runs", help="comma-separated runs to compare. Every other run is listed with its "
                                       "first match that reaches before its block start, and fails without one")
    parser.add_argument("--full", help="folder of full traces that reduce to the recorded ones, which name "
                                       "the first differing edge (build/trace/record by default)")
    parser.add_argument("names", nargs="*", metavar="run", help="runs to do, all by default")
    args = parser.parse_intermixed_args()
    if args.runs is not None and (args.names or args.mode == "record"):
        parser.error("--runs is for compare alone, without run names")

    started = time.monotonic()
    config = sources.design()
    known = [name for name, _ in sources.bench_runs(config)]
    chosen = args.runs.split(",") if args.runs is not None else args.names
    unknown = [name for name in chosen if name not in known]
    if unknown:
        print(f"FAIL no bench run named {' '.join(unknown) or repr(args.runs)}")
        return 1
    runs = [(name, plusargs) for name, plusargs in sources.bench_runs(config) if not chosen or name in chosen]
    left_out = [name for name in known if args.runs is not None and name not in chosen]
    left_failures = left_out_runs(left_out)
    failures = left_failures
    period = sources.bench_period(config)
    recorded_folder = ROOT / args.full if args.full else RECORDED
    work = ROOT / args.work / args.mode
    try:
        files = [ROOT / HARNESS] + sources.bench_files(config) + sources.rtl_files(config, args.rtl)
        file_list = sources.write_list(files, work / "files.f")
    except (FileNotFoundError, ValueError) as error:
        print(f"FAIL sources: {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(simulate, args.simulate, file_list, name, plusargs, period, work) for name, plusargs in runs]
        results = {future.result()[0]: future.result() for future in jobs}

    for name, _ in runs:
        _, problem, seconds = results[name]
        trace = work / f"{name}.txt"
        if problem:
            print(f"FAIL {name}: {problem} (log {work / (name + '.log')})")
            failures += 1
            continue
        try:
            reduced = reduce(trace)
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        frozen = FREEZE / f"{name}.trace"
        now = parse(reduced)
        counts = f"{now['core_clk']['edges']} core and {now['fabric_clk']['edges']} fabric edges, {seconds:.1f} s"
        if args.mode == "record":
            FREEZE.mkdir(exist_ok=True)
            frozen.write_text(reduced)
            print(f"RECORDED {name}: {counts}")
            continue
        if not frozen.exists():
            print(f"FAIL {name}: no recorded trace {frozen.relative_to(ROOT)}")
            failures += 1
            continue
        # The full trace of the last recording pins the first differing edge,
        # if it is the one that the committed digests came from.
        recorded_full = recorded_folder / f"{name}.txt"
        reference = None
        if args.mode == "compare" and recorded_full.exists() and reduce(recorded_full) == frozen.read_text():
            reference = (recorded_full, trace)
        try:
            difference = first_difference(parse(frozen.read_text()), now, reference)
        except ValueError as error:
            difference = str(error)
        if difference:
            print(f"FAIL {name}: {difference}")
            failures += 1
        else:
            print(f"SAME {name}: {counts}")

    verdict = "PASS" if failures == 0 else "FAIL"
    passed = len(runs) - failures + left_failures
    skipped = f", {len(left_out)} left out" if left_out else ""
    print(f"{verdict} port traces {args.mode}: {passed} of {len(runs)} runs{skipped}, "
          f"{time.monotonic() - started:.0f} s")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
