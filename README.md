# Bokaro-INFL

Bokaro-INFL is a multi-context DEFLATE (RFC 1951) decompression engine for
the read path of an SSD controller. It decodes eight independent contexts,
each a 4 KB host block compressed on its own, with two four-context decode
pipelines, a shared table builder, a 16-byte copy engine over one 4 KB
history bank per context, and AXI4-Stream input and output. It is built in
ASAP7 at 875 MHz as one flat block with 12 SRAM macros.

![Placed layout](doc/layout.png)

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`.
"Whole run" is the second whole sign-off run on the routed database
(`runs/first_signoff.rst`), and "IR run" is the later run of the power,
IR, slack, SDC and macro checks on the same layout
(`runs/ir_macro_power.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 4.0 bytes per cycle | 4.57 bytes per cycle | whole run, bench `workload` |
| Bench runs | all pass | 12 of 12, also on the synthesized and final netlists | whole run, `bench` and `gatesim` |
| Setup at SS, 0.63 V, 100 C with 5% OCV | no negative slack | +119.8 ps worst, func and shift | whole run, IR run |
| Hold at SS and FF | no negative slack | +7.9 ps worst, at FF | whole run |
| Uncertainty, port budgets, derates | 35/30 ps setup, 8 ps hold, 400/500 ps ports | met | whole run, `sdc` |
| Outline | 4:1, 54% starting utilization | 489.0 x 122.0 um core, 54% at the floorplan, 56.3% routed | whole run, `placement` |
| Signal layers | M1 to M7 | M7 at most | whole run, `routing` |
| SLVT share | at most 28% of cells | 6.8% | `make check` after the whole run |
| Static IR drop | at most 3% per rail | 1.59% VDD, 1.28% VSS | IR run |
| DRC and LVS | no error beyond a stock block's | 0 and pass | whole run |
| Clock skew | | 32.4 ps, port skew 6.6 ps | whole run, `clocks` |
| Cells | about 50,000 (ceiling 100,000) | 88,731 after synthesis | whole run, `size` |
| Line and branch coverage | at least 90% | 99.5% lines, 98.4% branches | whole run, `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `runs/mutants.rst` |
| Scan shift through 8 chains | every chain shifts | pass | `runs/scan_and_xcheck.rst` |
| No unknown control output after reset | none | fails on `scan_out[7:1]` | `runs/scan_and_xcheck.rst` |

The base design is not signed off. The whole run failed only the IR check,
which the IR run then passed with the macros at their specified power, and
a whole run with that change has not been made. The four-state check still
fails on the routed netlist, because scan chains 1 to 7 end on flops without
a reset, so `scan_out[7:1]` stays unknown after reset until the chains are
reordered. Open items stand in `signoff/pending`. The cell count is about
1.8 times the estimate (see `doc/plan.rst`, Floorplan). The macro timing
views are typical only, so every figure through a macro is an estimate.

The RTL is frozen (`runs/rtl_freeze.rst`). The functional ECO (a match that
reaches before its block's start reported as error code 8) is a patch in
`eco/` applied by `make eco` to a copy, with its own sign-off configuration
`signoff/bokaro_eco.toml`.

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

The test command is:

    make ci

It runs the sign-off command's lock, design and bench checks, the flow
through detailed placement, the constraint, pin-access, floorplan and scan
checks, the equivalence proof of the placed netlist against the RTL, and
the early sign-off checks on the placed layout. `.ci/run` installs what it
needs and calls it.

Sign-off uses the machine's `signoff` command, configured in
`signoff/bokaro.toml`. Only its SIGNOFF PASS counts as signed off.
