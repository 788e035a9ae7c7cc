#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

import bench_sources as sources

ROOT = sources.ROOT
HARNESS = "tests/xcheck.sv"
TOP = "bokaro_xcheck"
RUNS = ("core_reset", "fabric_reset")


def main():
    parser = argparse.ArgumentParser(description="Runs bench runs in four states and fails on an unknown "
                                                 "control output once reset has acted.")
    parser.add_argument("--simulate", required=True, help="four-state simulator; takes -f LIST --top TOP +ARGS")
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--rtl", help="another RTL folder in place of rtl/")
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("runs", nargs="*", default=RUNS)
    args = parser.parse_intermixed_args()

    config = sources.design()
    known = dict(sources.bench_runs(config))
    label = Path(args.netlist).stem if args.netlist else "rtl"
    work = ROOT / args.work / label
    try:
        if args.netlist:
            design_files = sources.netlist_files(args.netlist, work)
        else:
            design_files = sources.rtl_files(config, args.rtl)
        file_list = sources.write_list([ROOT / HARNESS] + sources.bench_files(config) + design_files,
                                       work / "files.f")
    except (FileNotFoundError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    failures = 0
    for name in args.runs:
        if name not in known:
            print(f"FAIL {label} {name}: no such bench run")
            failures += 1
            continue
        command = shlex.split(args.simulate) + ["-f", str(file_list), "--top", TOP] + known[name] + [
            f"+period_ns={sources.bench_period(config)}"]
        started = time.monotonic()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"FAIL {label} {name}: cannot start the simulator: {error}")
            failures += 1
            continue
        seconds = time.monotonic() - started
        log = work / f"{name}.log"
        log.write_text(result.stdout)

        lines = result.stdout.splitlines()
        verdicts = [line for line in lines if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
        bench_passed = "BENCH PASS" in (line.strip() for line in lines)
        for line in [line for line in lines if "XCHECK" in line and "unknown at" in line][:3]:
            print(f"  {line.strip()}")
        for line in lines:
            if line.startswith("XCHECK") and "edges after reset" in line:
                print(f"  {line.strip()}")
        if result.returncode == 0 and bench_passed and verdicts and verdicts[-1].startswith("XCHECK PASS"):
            print(f"PASS {label} {name}: {verdicts[-1][len('XCHECK PASS '):]}, {seconds:.1f} s")
        else:
            reason = verdicts[-1] if verdicts else "no verdict in the output"
            if not bench_passed:
                reason += ", and the bench did not pass"
            shown = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
            print(f"FAIL {label} {name}: {reason} (exit {result.returncode}, log {shown})")
            failures += 1

    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
