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
| Throughput, sustained workload | at least 4.0 bytes per cycle | 4.57 bytes per cycle | 4.57 bytes per cycle | `bench` (`workload`) |
| Bench runs | all pass | 12 of 12, also on the synthesized and final netlists | 12 of 12, also on the synthesized and final netlists | `bench`, `gatesim` |
| Setup at SS, 0.63 V, 100 C with 5% OCV | no negative slack | +109.0 ps | +40.3 ps | `slack` |
| Hold at SS and FF | no negative slack | +7.7 ps, at FF | +7.7 ps, at FF | `slack` |
| Uncertainty, port budgets, derates | 35/30 ps setup, 8 ps hold, 400/500 ps ports | met | met | `sdc` |
| Outline | 4:1, 54% starting utilization | 489.0 x 122.0 um core, 54.04% at the floorplan, 56.5% routed | same outline, frozen | `placement`, `check-outline` |
| Die area | at most 62,340 um2 | 62,338.9 um2 | 62,338.9 um2 | `goals` |
| Signal layers | M1 to M7 | M7 at most | M7 at most | `routing` |
| SLVT share | at most 28% of cells | 10.1% of the routed cells | 10.1% of the routed cells | own checks |
| Static IR drop | at most 3% per rail | 1.64% VDD, 1.27% VSS | 1.64% VDD, 1.27% VSS | `ir` |
| DRC and LVS | no error beyond a stock block's | 0 and pass | 0 and pass | `drc`, `lvs` |
| Clock skew | at most 50 ps over all sinks (the plan's bar) | 28.8 ps (sign-off); 33.7 ps at SS and 23.5 ps at FF with the macro clock pins | 28.2 ps (sign-off); 33.9 ps at SS and 23.6 ps at FF with the macro clock pins | `clocks`, own checks |
| Cells | about 50,000 (ceiling 100,000) | 89,379 after synthesis | the base's 106,162 placed cells and 317 more (106,479 placed) | `size` |
| ECO size | under 150 gates, at most 400 instances added or moved | | 249 gates and 8 flops, a miss listed in `signoff/pending`; 325 instances added (8 of them spare flops renamed in place), 0 moved | `frozen`, `runs/eco.rst` |
| Line and branch coverage | at least 90% | 99.5% lines, 98.3% branches | 99.5% lines, 98.3% branches | `coverage` |
| Mutants | sign-off's bars: 85%, and 70% in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | `mutants` |
| Scan shift through 8 chains | every chain shifts | pass | pass | own checks |
| No unknown control output after reset | none | pass on RTL, synthesized and routed netlists | pass on RTL, synthesized and routed netlists | own checks |

## What is signed off and what is open

In the release run, sign-off's whole run gave SIGNOFF PASS for `bokaro`
and for `bokaro_eco` (28 checks passed each), and every own check passed
on each: 22 steps passed and 0 failed, in 2 h 7 min. Both revisions are
signed off with one listed miss, the ECO's size against the estimate of
under 150 gates. The ECO revision is the base's routed database with the patch of
`eco/` laid out under the frozen rules, so both revisions share the
outline, pins, power grid, clock tree and every base cell.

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

Release 1.0 is the state of this repository at the release run's commit
`d199a58`. Later commits change only documents and run records.

Delivered:

- the RTL of the base, with its testbench, reference model and cases, and
  the ECO as a patch in `eco/` with its own sign-off configuration
- constraints per mode, the flow scripts from synthesis to GDS, the ECO
  stage, and the sign-off configuration of both revisions
- `make handoff`, which builds for each revision the routed database, GDS,
  abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per
  mode and the scan chain file (`doc/integration.rst`)
- the plan, interface, unit and integration notes, the design review, and
  the records in `runs/`, with the release run in `runs/release.rst`

To build and sign off both revisions from a clean clone, make `build/` an
empty folder (or a link to one) and run `make signoff`. It needs the tools
listed in `tools/README.rst` and the `signoff` command.

What stays open is listed above: the ECO's gate count (`signoff/pending`),
the estimates that rest on typical-only macro views, and the cell count
against the estimate.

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
