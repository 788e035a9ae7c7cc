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
"Whole run" is the second whole sign-off run on the routed base after the
second design review (`runs/review_signoff.rst`), and "own checks" are the
project's scripts run on the same layout with `make -k check PLACED=6_final`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 4.0 bytes per cycle | 4.57 bytes per cycle | whole run, bench `workload` |
| Bench runs | all pass | 12 of 12, also on the synthesized and final netlists | whole run, `bench` and `gatesim` |
| Setup at SS, 0.63 V, 100 C with 5% OCV | no negative slack | +116.4 ps worst, func and shift | whole run, `slack` |
| Hold at SS and FF | no negative slack | +6.3 ps worst, at FF | whole run, `slack` |
| Uncertainty, port budgets, derates | 35/30 ps setup, 8 ps hold, 400/500 ps ports | met | whole run, `sdc` |
| Outline | 4:1, 54% starting utilization | 489.0 x 122.0 um core, 54% at the floorplan, 56.4% routed | whole run, `placement` |
| Signal layers | M1 to M7 | M7 at most | whole run, `routing` |
| SLVT share | at most 28% of cells | 5.4% | own checks |
| Static IR drop | at most 3% per rail | 1.55% VDD, 1.25% VSS | whole run, `ir` |
| DRC and LVS | no error beyond a stock block's | 0 and pass | whole run |
| Clock skew | at most 50 ps over all sinks (the plan's bar) | 26.3 ps at register sinks (sign-off); 29.1 ps at SS and 25.7 ps at FF with the macro clock pins | whole run, `clocks`; own checks |
| Cells | about 50,000 (ceiling 100,000) | 88,862 after synthesis | whole run, `size` |
| Line and branch coverage | at least 90% | 99.5% lines, 98.4% branches | whole run, `coverage` |
| Mutants | sign-off's bars: 85%, and 70% in control | 26 of 30, 18 of 20 | whole run, `mutants` |
| Scan shift through 8 chains | every chain shifts | pass | own checks |
| No unknown control output after reset | none | pass on RTL, synthesized and routed netlists | own checks |

The base design is signed off: the whole run gave SIGNOFF PASS and the
project's own checks pass on the same layout. The
cell count is about 1.8 times the estimate (see `doc/plan.rst`,
Floorplan). The macro timing views are typical only, so every figure
through a macro is an estimate.

The RTL was frozen and changed once after the freeze for two faults that
the second design review found (`runs/rtl_freeze.rst`). The functional ECO
(a match that reaches before its block's start reported as error code 8)
is a patch in `eco/` applied by `make eco` to a copy, with its own sign-off
configuration `signoff/bokaro_eco.toml` (`runs/eco.rst`). Built on the
signed-off base, it adds 310 gates and 8 registers (the requirements
estimate under 150, and the compare is per context rather than per
pipeline), with 361 cells added and none moved by the frozen check's count.
Its whole sign-off run gave SIGNOFF PASS with +57.1 ps of setup at SS and
+6.3 ps of hold at FF, and its scan shift and four-state checks pass. The
gate count over the estimate is the one row in `signoff/pending`.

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
