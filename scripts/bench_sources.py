import json
import os
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def design():
    return json.loads((ROOT / "design.json").read_text())


def bench_runs(config):
    """(name, plusargs) of each bench run, named as sign-off names them."""
    runs = []
    for entry in config["bench"]["plusargs"]:
        words = [word.lstrip("+") for word in entry.split()]
        runs.append((",".join(words).removeprefix("test="), entry.split()))
    return runs


def bench_period(config):
    return config["clocks"][0]["period_ns"]


def rtl_files(config, rtl_dir=None):
    """The RTL with its macro models and the kit cells that it instantiates, from rtl/ or a copy of it."""
    folder = Path(rtl_dir).resolve() if rtl_dir else ROOT / "rtl"
    files = []
    for name in config["files"]:
        path = ROOT / name
        files.append(folder / path.relative_to(ROOT / "rtl") if path.is_relative_to(ROOT / "rtl") else path)
    files += sorted(folder.glob("macros/*.sv"))
    models = cell_models.model_paths(PLATFORM_DIR)
    files += [models[0], models[3]]   # AO22 of the test-mode select, ICG of the clock gates
    return files


def netlist_files(netlist, work):
    """A netlist with the kit's cell models, their LVT and SLVT wrappers and the macro models."""
    cells = cell_models.write_wrappers(PLATFORM_DIR, work / "cell_wrappers.v")
    return [Path(netlist).resolve()] + cells + sorted((ROOT / "rtl").glob("macros/*.sv"))


def bench_files(config):
    return [ROOT / name for name in config["bench"]["files"]]


def write_list(files, path):
    missing = [str(file) for file in files if not file.exists()]
    if missing:
        raise FileNotFoundError("missing: " + " ".join(missing))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(str(file) for file in files) + "\n")
    return path
