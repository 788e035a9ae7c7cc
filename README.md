# Bokaro-INFL

Bokaro-INFL is a multi-context DEFLATE (RFC 1951) decompression engine for
the read path of an SSD controller. It decodes eight independent contexts,
each a 4 KB host block compressed on its own, with two four-context decode
pipelines, a shared table builder, a copy engine of 16 bytes per cycle over
one 4 KB history bank per context, and AXI4-Stream input and output. It is
built in ASAP7 at 875 MHz as one flat block with 12 SRAM macros, in two
revisions: the base and a distance-check ECO.

![Routed layout of the base](doc/layout.png)

## Targets and results

Every figure below is from the release run: `make signoff` on a fresh clone
of commit `d199a58` with an empty build folder, which built both revisions
from their sources to GDS and hand-off views and ran sign-off's whole run
and the project's own checks on each (`runs/release.rst`). "Own checks"
are the project's scripts, which that run also ran.

| Target | Specification | Base | ECO revision | Check |
|---|---|---|---|---|
| Throughput, sustained workload | at least 4.0 bytes per cycle | 4.57 bytes per cycle | @ECO_BPC@ bytes per cycle | `bench` (`workload`) |
| Bench runs | all pass | 12 of 12, also on the synthesized and final netlists | @ECO_BENCH@ | `bench`, `gatesim` |
| Setup at SS, 0.63 V, 100 C with 5% OCV | no negative slack | +109.0 ps | @ECO_SETUP@ | `slack` |
| Hold at SS and FF | no negative slack | +7.7 ps, at FF | @ECO_HOLD@ | `slack` |
| Uncertainty, port budgets, derates | 35/30 ps setup, 8 ps hold, 400/500 ps ports | met | met | `sdc` |
| Outline | 4:1, 54% starting utilization | 489.0 x 122.0 um core, 54.04% at the floorplan, 56.5% routed | same outline, frozen | `placement`, `check-outline` |
| Die area | at most 62,340 um2 | 62,338.9 um2 | 62,338.9 um2 | `goals` |
| Signal layers | M1 to M7 | M7 at most | M7 at most | `routing` |
| SLVT share | at most 28% of cells | 10.1% of the routed cells | @ECO_SLVT@ | own checks |
| Static IR drop | at most 3% per rail | 1.64% VDD, 1.27% VSS | @ECO_IR@ | `ir` |
| DRC and LVS | no error beyond a stock block's | 0 and pass | @ECO_DRC@ | `drc`, `lvs` |
| Clock skew | at most 50 ps over all sinks (the plan's bar) | 28.8 ps (sign-off); 33.7 ps at SS and 23.5 ps at FF with the macro clock pins | @ECO_SKEW@ | `clocks`, own checks |
| Cells | about 50,000 (ceiling 100,000) | 89,379 after synthesis | @ECO_CELLS@ | `size` |
| ECO size | under 150 gates, at most 400 instances added or moved | | @ECO_GATES@ | `frozen`, `runs/eco.rst` |
| Line and branch coverage | at least 90% | 99.5% lines, 98.3% branches | @ECO_COV@ | `coverage` |
| Mutants | sign-off's bars: 85%, and 70% in control | 27 of 30, 18 of 20 | @ECO_MUT@ | `mutants` |
| Scan shift through 8 chains | every chain shifts | pass | @ECO_SCAN@ | own checks |
| No unknown control output after reset | none | pass on RTL, synthesized and routed netlists | @ECO_X@ | own checks |

## What is signed off and what is open

@SIGNED@

Open:

- `signoff/pending` holds one row, `eco_gates`. The ECO patch has 249
  gates and 8 registers against the requirements' estimate of under 150.
  Three compares were tried (`runs/eco.rst`): the shipped ripple compare
  in each context, the borrow of each context's source address
  subtraction (230 gates, but 407 instances added by the frozen check's
  count, over 400), and one compare after the copy pick, which was not
  built because it would need a kill of the granted chunk.
- The macros have typical timing views only, and every corner derates
  them by 10%. Every figure through a macro (setup, hold, skew at the macro
  clock pins, power and IR drop) is therefore an estimate.
- The cell count is about 1.8 times the estimate of 50,000. The copy width
  was set by measurement: 8 bytes saves 1.7% of the cells and gives 4.18
  bytes per cycle, under the 4.4 that the plan asks of the RTL, so it stays
  16 (`runs/copy_width.rst`, `doc/plan.rst` Floorplan).
- The netlist with the parameterized copy engine needs 54.04% of the frozen
  core. The floorplan holds a netlist to 54% to the whole percent (54.5%)
  and stops above it (`doc/plan.rst`, Outline).
- At 16 bytes two terms of the parameterized copy engine are constant, so
  branch coverage fell from 98.4% to 98.3% (`runs/copy_width.rst`).

Records: the decode and pick loops, their structure, slack and history,
are in `runs/loops.rst`, and the ECO's attempts and figures in
`runs/eco.rst`.

## Release 1.0

@RELEASE@

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioural models of the three macros in `rtl/macros/` |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `model/` | Python reference model |
| `tests/` | Case generator, its DEFLATE writer, and the generated case files in `tests/cases/` |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | One layout script per stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Plan, interface, unit interfaces, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool-specific make include, synthesis script and notes |

## Building

`make` runs synthesis, the floorplan, scan insertion, the power grid and
placement, and draws the layout. Every stage saves a database under
`build/` and is redone only when the content of its inputs changes. The
tools, their versions and the step each one runs are listed in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `make gds` | the base from its sources to the routed database and GDS |
| `make eco` | the ECO revision: the patch of `eco/` applied to a copy, and the ECO stage on the routed base |
| `make handoff` | both revisions' routed databases and views in `build/handoff/` (`doc/integration.rst`) |
| `make signoff` | everything above, sign-off's whole run on each revision, one at a time, and every own check on each |
| `make check` | the own checks of the base |
| `make ci` | the test command |

The test command is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow through detailed placement, the constraint,
pin-access, floorplan, outline and scan checks, the port-trace compare,
the equivalence proof of the placed netlist against the RTL, and the early
sign-off checks on the placed layout. `.ci/run` installs what it needs and
calls it.

Sign-off uses the machine's `signoff` command, configured in
`signoff/bokaro.toml` and, for the ECO revision, `signoff/bokaro_eco.toml`.
The project needs it installed. Only its SIGNOFF PASS counts as signed
off.
