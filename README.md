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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 4.0 bytes per cycle | 4.57 bytes per cycle | bench `workload`, sign-off bench check |
| Bench runs | all pass | 12 of 12 | sign-off `design,bench` |
| Setup at SS, 0.63 V, 100 C with OCV | no negative slack | +87.6 ps core_clk, +188.1 ps fabric_clk, placed, ideal clocks | `runs/first_placement.rst` |
| Hold at SS and FF | no negative slack | +19.6 ps at SS, placed | `runs/first_placement.rst` |
| Setup uncertainty | 35 ps core, 30 ps fabric | in the constraints | `constraints/func.sdc` |
| Port budgets | 400 ps fabric inputs, 500 ps core outputs | in the constraints | `constraints/func.sdc` |
| Outline | 4:1, 54% starting utilization | 489.0 x 122.0 um core, 54% | `runs/first_placement.rst` |
| Signal layers | M1 to M7 | M2 to M7 set for signals | `flow/floorplan.tcl` |
| SLVT share | at most 28% of cells | 5.4% | `runs/first_placement.rst` |
| Static IR drop | at most 3% per rail | not measured yet | |
| Cells | about 50,000 (ceiling 100,000) | 88,743 after synthesis | `runs/first_placement.rst` |
| Line and branch coverage | at least 90% | 99.5% lines, 98.4% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 in control | sign-off `mutants`, `runs/mutants.rst` |

The design is not signed off. Clock trees, routing, GDS and the whole
sign-off run are the next steps.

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
