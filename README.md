# Bokaro-INFL

Bokaro-INFL is a multi-context DEFLATE (RFC 1951) decompression engine for
the read path of an SSD controller. It decodes eight independent contexts,
each a 4 KB host block compressed on its own, with two four-context decode
pipelines, a shared table builder, a copy engine of 16 bytes per cycle over
one 4 KB history bank per context, and AXI4-Stream input and output. It is
built in ASAP7 at 875 MHz as one flat block with 12 SRAM macros and spare
cells over the core, in three configurations: the base, a distance-check
ECO that adds cells (`bokaro_eco`), and the same ECO made in metal from the
base's spare cells (`bokaro_eco_metal`).

![Routed layout of the base](doc/layout.png)

## Targets and results

The figures below are from release 1.4's run: `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of commit `9f9632f` (tag `v1.4`)
with an empty build folder, which signed off the three configurations one
at a time with the release bars and ran every own check on each
(`runs/release.rst`, Release 1.4). "Own checks" are the project's scripts.

| Target | Specification | Base 1.4 | ECO revision | Metal-only revision | Check |
|---|---|---|---|---|---|
| Throughput, sustained workload | at least 4.0 bytes per cycle | 4.57 bytes per cycle | 4.57 bytes per cycle | 4.57 bytes per cycle | `bench` (`workload`) |
| Bench runs | all pass | 12 of 12, also on the synthesized and final netlists | 12 of 12, also on the netlists | 12 of 12, also on the netlists | `bench`, `gatesim` |
| Setup at SS, 0.63 V, 100 C with 5% OCV | no negative slack | +159.0 ps | +109.4 ps | +82.9 ps | `slack` |
| Hold at SS and FF | no negative slack | +7.9 ps, at FF | +7.9 ps, at FF | +7.9 ps, at FF | `slack` |
| Uncertainty, port budgets, derates | 35/30 ps setup, 8 ps hold, 400/500 ps ports | met | met | met | `sdc` |
| Slew, capacitance, fanout | the Liberty limits | met | met | met | `electrical` |
| Outline | 4:1, 54% starting utilization | 489.0 x 122.0 um core, 54.45% at the floorplan with the spares, 57.0% routed | same outline, frozen | same outline and cells, frozen | `placement`, `check-outline` |
| Die area | at most 62,340 um2 | 62,338.9 um2 | 62,338.9 um2 | 62,338.9 um2 | `goals` |
| Signal layers | M1 to M7 | M7 at most | M7 at most | M7 at most | `routing` |
| SLVT share | at most 28% of cells | 6.7% of the routed cells | 6.7% | 6.7% | own checks |
| Static IR drop | at most 3% per rail | 1.55% VDD, 1.24% VSS | 1.55% VDD, 1.24% VSS | 1.55% VDD, 1.24% VSS | `ir` |
| DRC and LVS | no error beyond a stock block's | 0 and pass | 0 and pass | 0 and pass | `drc`, `lvs` |
| Clock skew | at most 50 ps over all sinks (the plan's bar) | 26.3 ps (sign-off); 41.5 ps at SS and 23.9 ps at FF with the macro clock pins | 26.2 ps (sign-off); 41.5 ps at SS and 23.9 ps at FF | 26.2 ps (sign-off); 41.5 ps at SS and 23.9 ps at FF | `clocks`, own checks |
| Cells | about 50,000 (ceiling 100,000) | 89,187 after synthesis, 2,256 spares, 108,346 placed | the base's and 35 more (108,381 placed) | the base's, none added | `size` |
| ECO size | under 150 gates, a few flops, at most 400 instances added or moved | | 144 gates and 8 flops; 43 instances added (8 of them spare flops renamed in place), 0 moved | 144 gates, 8 flops and 7 buffers, all spares; 0 added or moved | `frozen`, `runs/base14.rst` |
| Line and branch coverage | at least 90% | 99.5% lines, 98.4% branches | 99.5% lines, 98.4% branches | 99.5% lines, 98.4% branches | `coverage` |
| Mutants | sign-off's bars: 85%, and 70% in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | `mutants` |
| Routed netlist against the RTL | proved | 1,764 of 1,764 points proved | 1,764 of 1,764 points proved | 1,764 of 1,764 points proved | own checks |
| Scan shift through 8 chains | every chain shifts | pass | pass | pass | own checks |
| No unknown control output after reset | none | pass on RTL, synthesized and routed netlists | pass on RTL, synthesized and routed netlists | pass on the routed netlist | own checks |
| Port traces against the freeze traces | cycle for cycle | 12 of 12 runs (in the test command) | 8 of 8 runs whose cases do not reach; 4 left out | the same RTL as the ECO revision | own checks |

## What is signed off and what is open

In release 1.4's run, base 1.4 and both revisions gave SIGNOFF PASS with
the release bars ("SIGNOFF PASS bokaro: 29 passed", "SIGNOFF PASS
bokaro_eco: 29 passed", "SIGNOFF PASS bokaro_eco_metal: 29 passed"), all
39 steps of `make signoff` passed, and `signoff/pending` is empty. The
metal-only revision closes on base 1.4 as it did on base 1.3.

Open:

- Hold inside the block is +7.9 ps at FF, timed in the block alone. The
  block has not been timed flat inside a chip (`doc/integration.rst`,
  Views).
- The macros have typical timing views only, and every corner derates
  their delays and their setup and hold checks by 10%. Every figure through
  a macro (setup, hold, skew at the macro clock pins, power and IR drop) is
  therefore an estimate.
- Sign-off's DRC deck runs on 130 of the die's 650 windows in each run
  ("the deck ran on 130 of the die's 650 windows; --seed draws others").
  More seeds on the metal-only revision are recorded in `runs/eco.rst`.
- Sign-off compares the netlists with the scan enable low only ("compared
  only with scan_en = 0"). The scan path is covered by the own scan shift
  through every chain, not by a proof.
- Sign-off's check of the routed netlist against the RTL rests on random
  cycles at some compare points of `u_table_builder.cl_acc`. The own
  equivalence step proves each routed netlist equal to its RTL at all 158
  outputs and 1,510 macro pins from reset, which covers cl_acc through
  everything that it feeds.
- The cell count is about 1.8 times the estimate of 50,000. The copy width
  was set by measurement: 8 bytes saves 1.7% of the cells and gives 4.18
  bytes per cycle, under the 4.4 that the plan asks of the RTL, so it stays
  16 (`runs/copy_width.rst`, `doc/plan.rst` Floorplan).
- The netlist and the spares need 54.45% of the frozen core. The floorplan
  holds them to 54% to the whole percent (54.5%) and stops above it
  (`doc/plan.rst`, Outline and Spare cells).
- At 16 bytes two terms of the parameterized copy engine are constant, and
  their branches cannot be covered (`runs/copy_width.rst`); branch coverage
  is 98.4% in each configuration.
- The ECO revisions' port traces differ from the freeze traces in the four
  runs whose cases hold a match that reaches before its block start
  (`copy_hazards`, `ring`, `core_reset`, `fabric_reset`), by design.
- No case has a packet with a marked beat and a reaching match, where code
  8 can stand in place of code 7 (finding M4 in `doc/design_review.rst`).

Records: the decode and pick loops, their structure, slack and history,
are in `runs/loops.rst`, the ECO's attempts and figures in `runs/eco.rst`,
the spare cells in `runs/base_spares.rst` (base 1.2) and `runs/base13.rst`
(base 1.3), base 1.4 and its revisions in `runs/base14.rst`, and the timing
exceptions in `runs/exceptions.rst`.

## Release 1.4

Release 1.4 is the state of this repository at the release run's commit
`9f9632f` (tag `v1.4`). Its run took 1 h 20 min on 15 cores: all 39 steps
passed, and the three configurations gave SIGNOFF PASS with the release
bars (`runs/release.rst`). The commits after it change only documents.
The test command (`.ci/run`) on a clean clone of `9f9632f` with an empty
HOME gave 8 passed, 0 failed, in 267 s.

Changed since 1.3:

- Configuration answers keep their place in their context's order. The
  packer takes a waiting answer ahead of copy beats, so the next packet of
  the context can no longer pass its last answer while m_axis is stalled,
  and either reset clears the answer register, so no answer of a packet
  that a fabric reset lost follows the abort beats (`doc/interface.rst`,
  Resets). The `config` and `fabric_reset` runs hold bench-made cases of
  both, which fail on 1.3's RTL.
- The macros' setup and hold checks are derated by 10% in every corner,
  as their delays were (`constraints/`, `doc/plan.rst` Memories).
- The layout repairs the hold of every budgeted input 10 ps early, since
  sign-off and the flow time those paths a few ps apart
  (`doc/plan.rst`, Port budgets).
- Each revision stage lists the spare flops that it renames, and the
  frozen checks of both revisions exempt those eight flops alone, where
  1.3 exempted every core spare flop. An own check holds the two lists
  equal.
- The interface note states the rules that a reader had to guess:
  which packets an abort declares lost, resets close together, the edge at
  which input reopens, marked descriptors, the framing error against the
  bit window, two errors in one iteration, undefined codes and cut stored
  blocks, length symbol 284 with extra bits 31, and the sustained workload.
- Base 1.4 is the new RTL laid out again with 1.3's floorplan and spare
  plan: setup +159.0 ps at SS (1.3: +118.1), hold +7.9 ps at FF (1.3:
  +5.8), 108,346 placed instances (1.3: 107,646). Both revisions were
  rebuilt on it with the same check of 144 gates and 8 flops
  (`runs/base14.rst`).

Which revision serves when:

- Before the base layers are released, the distance check can ship as
  `bokaro_eco` on base 1.4 (43 instances added, 8 of them spare flops
  renamed in place, and 0 moved), which changes the base layers and needs a
  full mask set.
- After base 1.4's base layers are released, `bokaro_eco_metal` serves: it
  changes M2 to M7 and V1 to V6 and nothing else, and is signed off.
- On base 1.3 the revisions of release 1.3 stand as signed off there, with
  1.3's RTL. The answer-order mend is not in them.

No script or patch of the ECO or metal-only change became unneeded with
base 1.4: both stages run on it as they ran on 1.3.

What stays open at 1.4 is listed above under "What is signed off and what
is open".

## Release 1.3

Release 1.3 is the state of this repository at the release run's commit
`a235f3f` (tag `v1.3`). Its run took 1 h 39 min on 15 cores: all 37 steps
passed, and the three configurations gave SIGNOFF PASS with the release
bars (`runs/release.rst`). The commits after it up to `1e95c5e` change
only documents. The test command (`.ci/run`) on a clean clone of
`276dd41`, whose sources are those of the tag, with an empty HOME gave 8
passed, 0 failed, in 273 s.

Changed since 1.2:

- The distance check reports a faulted block with code 8 alone, whatever
  the decoder finds after the failing match, so the change adds one error
  code. From the failing match on, the block's matches copy nothing and its
  literals are written (`doc/interface.rst` in the patch, `doc/plan.rst`
  Distance-check ECO). Both revisions share this RTL. The check is 144
  gates and 8 flops, where 1.2's was 119 gates and 8 flops.
- Base 1.3 has the RTL, outline, macros, pins and power grid of 1.2 and a
  new spare plan: its 70 spare groups are placed by register density, each
  copy-engine context has a reserve in three parts at its distance flag,
  code path and issue state, and the copy-issue endpoints are held 20 ps
  tighter during layout only (`doc/plan.rst`, Base 1.3; review B1 to B11 in
  `doc/design_review.rst`; `runs/base13.rst`). Setup at SS is +118.1 ps
  (1.2: +114.4), hold +5.8 ps (1.2: +5.0), 2,256 spare cells (1.2: 1,968),
  54.44% at the floorplan (1.2: 54.39%), SLVT 5.9% (1.2: 4.8%).
- `bokaro_eco_metal` closes on base 1.3: 144 gates and 8 flops from the
  spares, +192.9 ps on the distance flag by the router, no slew miss, and
  only M2 to M7 and V1 to V6 change. On base 1.2 it missed by 215.3 ps in
  release 1.2, and by 28.8 ps by the router with code 8 alone; those two
  attempts are recorded in `runs/eco.rst`.
- The own scan check, the chain tracer and the scan shift follow clock
  inverters on a chain.

Which revision serves when:

- Before the base layers are released, the distance check can ship as
  `bokaro_eco` on base 1.3 (144 gates and 8 flops, 52 instances added, 8 of
  them spare flops renamed in place, and 0 moved), which changes the base
  layers and needs a full mask set.
- After base 1.3's base layers are released, `bokaro_eco_metal` serves: it
  changes M2 to M7 and V1 to V6 and nothing else, and is signed off.
- Base 1.2's base layers have no signed-off metal-only form of the check.

What stays open at 1.3 is listed above under "What is signed off and what
is open": the estimates that rest on typical-only macro views, the part of
the die that each DRC run covers, the scan enable held low in sign-off's
netlist compare, the cell count against the estimate, the case that
finding M4 asks for, and flat timing in a chip.

## Release 1.2

Release 1.2 is the state of this repository at the release run's commit
`7cdb9ba` (tag `v1.2`). The commits after it, up to release 1.3, are the
work described there. Its run took 2 h 47 min on 15 cores: 36 steps
passed and one failed, the metal-only revision's view check, which is
pending (`runs/release.rst`). The commits after it share code among the
revision stages, the patch scripts and the check scripts, and make the
revision stages follow content signatures; the three routed layouts and the check outputs came
out the same with them. The test command (`.ci/run`) on a clean clone of
`de9132e` with an empty HOME gave 8 passed, 0 failed, in 524 s.

Changed since 1.1:

- The base carries 1,968 spare cells in 70 groups on a 14 by 5 grid over
  the core, with spare flops on both clocks in the scan chains
  (`doc/plan.rst`, Spare cells). Its plan was reviewed (S1 to S6 in
  `doc/design_review.rst`). Setup at SS rose from +60.7 to +114.4 ps;
  hold fell from +9.3 to +5.0 ps at FF (`runs/base_spares.rst`).
- Each reset synchronizer's test-mode bypass is one AO22 cell in a wrapper,
  so the second reset exception left `constraints/func.sdc` and sign-off
  checks the reset crossing as a reset scheme (972 excepted endpoints fell
  to 344, `runs/exceptions.rst`).
- `bokaro_eco_metal` makes the distance check from the base's spares alone
  (`make metal`), with its own sign-off configuration, which holds the base
  layers and the unchanged routing layers frozen, a layer-by-layer GDS
  comparison (`make metal-layers`), and its own checks and views.
- The ECO revisions' port traces are compared with the freeze traces on
  the eight runs whose cases do not reach (`make eco-trace-compare`).
- `make signoff` builds and signs off the three configurations.

Which revision serves when:

- Before the base layers are released, the distance check ships as
  `bokaro_eco`: 119 gates and 8 flops, 170 instances added and 0 moved,
  signed off (+47.6 ps of setup). It changes the base layers, so it needs
  a full mask set.
- After the base layers are released, only a metal-only change can be
  made. `bokaro_eco_metal` is that form: it changes M2 to M7 and V1 to V6
  and nothing else, but it is not signed off, so it cannot serve as it
  stands.

Delivered:

- the RTL of the base with its testbench, reference model and cases; the
  distance check as a patch in `eco/` with its gate script and the two
  revision stages; each configuration's sign-off configuration
- constraints per mode and the flow scripts from synthesis to GDS, with
  the spare cells placed after global placement
- `make handoff`, which builds for each configuration the routed database,
  GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner,
  SDC per mode and the scan chain file (`doc/integration.rst`)
- the plan, interface, unit and integration notes, the design review, and
  the records in `runs/`, with the release runs in `runs/release.rst`

What stayed open at 1.2: the metal-only revision's setup, slew and view
check (figures in `runs/release.rst`), the estimates that rest on
typical-only macro views, what sign-off's DRC and equivalence leave out,
and the cell count against the estimate.

## Release 1.1

Release 1.1 is the state of this repository at the release run's commit
`c17a0db` (tag `v1.1`). The commits after it are the work toward 1.2
above. Its figures are in `runs/release.rst`.

Changed since 1.0:

- The ECO is written as gates on the routed base netlist
  (`eco/distance_gates.py`): 119 gates and 8 flops, under the estimate of
  150, where 1.0 shipped 249. Its RTL is the borrow form of the compare.
  `eco_gates` has left `signoff/pending`.
- The revision's bench has the reach cases of a second review (positions
  0 to 16 and 4093 to 4095, far distances, OUT_LIMIT below 4096, decoder
  errors after a reach, a reach in a DEFLATE block that is not final, and
  first matches after a core and a fabric reset), and the interface says
  that a reach that also overflows ends with code 6.
- The reset exceptions of `constraints/func.sdc` are split so that each
  reason states what it reaches (`runs/exceptions.rst`). Synthesis changed
  with them, so the base was laid out again: 90,015 cells, +60.7 ps of
  setup where 1.0 had +109.0 ps.
- `make signoff` proves each revision's routed netlist equal to its RTL.

Delivered:

- the RTL of the base, with its testbench, reference model and cases, and
  the ECO as a patch in `eco/` with its gate script and its own sign-off
  configuration
- constraints per mode, the flow scripts from synthesis to GDS, the ECO
  stage, and the sign-off configuration of both revisions
- `make handoff`, which builds for each revision the routed database, GDS,
  abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per
  mode and the scan chain file (`doc/integration.rst`)
- the plan, interface, unit and integration notes, the design review, and
  the records in `runs/`, with both release runs in `runs/release.rst`

What stayed open at 1.1: the estimates that rest on typical-only macro
views, what sign-off's DRC and equivalence leave out, and the cell count
against the estimate.

To build and sign off the three configurations from a clean clone, make
`build/` an empty folder (or a link to one) and run `make signoff`. It
needs the tools listed in `tools/README.rst` and the `signoff` command. A
release run adds `SIGNOFF_ARGS=--release`, and `METAL_SIGNOFF_ARGS=` runs
the metal-only revision without the release bars while it has pending rows
(it has none now).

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
| `eco/` | The distance check as an RTL patch, the gate script that writes it on the routed base, and the stages of the ECO and metal-only revisions |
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
| `make metal` | the metal-only revision: the same patch from the base's spare cells, rewired and routed on the routed base |
| `make handoff` | the three configurations' routed databases and views in `build/handoff/` (`doc/integration.rst`) |
| `make signoff` | everything above, sign-off's whole run on each configuration, one at a time, and every own check on each |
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
`signoff/bokaro.toml` and, for the ECO revisions, `signoff/bokaro_eco.toml`
and `signoff/bokaro_eco_metal.toml`.
The project needs it installed. Only its SIGNOFF PASS counts as signed
off.
