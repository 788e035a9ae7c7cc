Release runs
============

Each release run builds both revisions from a fresh clone with an empty
build folder and signs them off, with one command:

::

   git clone <repository> main && cd main && ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--record

``--record`` renews the figures that sign-off's ``record`` check holds the
next runs to (``runs/signoff.csv``). Each run had 15 cores, 8 threads for
each layout step and one whole sign-off at a time.

Releases 1.2 to 1.4 build three configurations and are run with
sign-off's release bars, which compare the figures with
``runs/signoff.csv`` and allow no open item, so the records were written
first by whole runs in the working build (``runs/base_spares.rst``,
``runs/base13.rst``, ``runs/base14.rst``, ``runs/eco.rst``). In 1.2 the
metal-only revision had pending rows, so its sign-off ran without the bars;
from 1.3 on nothing is pending and all three run with them.

Release 1.4
-----------

The run of 1.4 built the three configurations from a fresh clone of commit
``9f9632f`` (tag ``v1.4``) with an empty build folder, in a folder beside
which sign-off finds the locked limits:

::

   git clone <repository> main && cd main && ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release

It started at 04:31:38 UTC and ended at 05:51:23 UTC: 1 h 19 min 45 s
(4,785 s) on 15 cores, with 8 threads for each layout step and one whole
sign-off at a time. ``make`` exited with status 0: all 39 steps passed,
the 37 of 1.3 and the two frozen-name checks
(``eco-check-frozen-names``, ``metal-check-frozen-names``).

::

   SIGNOFF PASS bokaro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.15902 ns, u_input_fabric.main_beat[3]$_DFFE_PP_/QN to u_input_fabric.room_q[2]$_DFF_P_/D
   hold/func/FF 0.007859 ns, spare_08_SDFHx1_core/QN to g_pipe[0].u_pipe.g_param[0].slot_dist_sym[33]$_DFF_P_/SI

   SIGNOFF PASS bokaro_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   setup/func/SS 0.10935 ns, u_copy.g_queue[5].u_queue.entry_q[0][3]$_DFFE_PP_/QN to u_copy.g_ctx[5].fault_q$_SDFFE_PP0P_/D
   frozen: cells_added 43, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 456

   SIGNOFF PASS bokaro_eco_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   setup/func/SS 0.082875 ns, u_copy.g_queue[7].u_queue.entry_q[0][11]$_DFFE_PP_/QN to u_copy.g_ctx[7].source_address_q[11]$_DFFE_PP_/D
   frozen: 10 of 10 items passed (base_layers, placement, clock_tree, pins, outline, V7, M8, V8, M9: 0 changes)

   PASS frozen names: the 8 taken spare flops and no other base instance are exempt   (each revision)
   PASS port traces compare: 8 of 8 runs, 4 left out
   FROZEN PASS: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY M1 V7 M8 V8 M9 same

Each ``record`` check held its configuration's figures to
``runs/signoff.csv``, 20 of 20 items each. The three reports hold the same
figures, key by key, as those of the working build's run at ``f4b01c4``
(``runs/base14.rst``), apart from run times, and the routed DEF of the
base is the same as the working build's. The hand-off
view checks gave setup at SS of +139.0, +95.8 and +65.7 ps on the base, the
ECO revision and the metal-only revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.4
     - ``bokaro_eco``
     - ``bokaro_eco_metal``
   * - Worst setup slack at SS, func
     - +159.0 ps
     - +109.4 ps
     - +82.9 ps
   * - Worst setup slack at SS, shift
     - +542.7 ps
     - +542.7 ps
     - +542.7 ps
   * - Worst hold slack, FF
     - +7.9 ps
     - +7.9 ps
     - +7.9 ps
   * - Placed instances without fill
     - 108,346
     - 108,381
     - 108,346
   * - Power on the workload, TT
     - 49.97 mW
     - 49.99 mW
     - 49.99 mW
   * - IR drop VDD
     - 1.55%
     - 1.55%
     - 1.55%
   * - Clock skew (sign-off)
     - 26.3 ps
     - 26.2 ps
     - 26.2 ps

Release 1.3
-----------

The run of 1.3 built the three configurations from a fresh clone of commit
``a235f3f`` (tag ``v1.3``) with an empty build folder:

::

   git clone <repository> main && cd main && ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release

It started at 17:57:24 UTC and ended at 19:36:12 UTC: 1 h 38 min 48 s
(5,928 s) on 15 cores, with 8 threads for each layout step and one whole
sign-off at a time. ``make`` exited with status 0: all 37 steps passed.

Summary 1.3
~~~~~~~~~~~

::

   PASS handoff-base
   PASS equiv-base
   PASS check-views-base
   PASS base-signoff
   PASS check-outline
   PASS check-pin-access
   PASS check-floorplan
   PASS check-scan
   PASS check-slvt
   PASS check-constraints
   PASS check-clock-tree
   PASS scan-sim
   PASS xcheck
   PASS handoff-eco
   PASS equiv-eco
   PASS check-views-eco
   PASS eco-signoff
   PASS eco-check-floorplan
   PASS eco-check-scan
   PASS eco-check-slvt
   PASS eco-check-constraints
   PASS eco-check-clock-tree
   PASS eco-scan-sim
   PASS eco-xcheck
   PASS eco-trace-compare
   PASS handoff-metal
   PASS equiv-metal
   PASS check-views-metal
   PASS metal-layers
   PASS metal-signoff
   PASS metal-check-floorplan
   PASS metal-check-scan
   PASS metal-check-slvt
   PASS metal-check-constraints
   PASS metal-check-clock-tree
   PASS metal-scan-sim
   PASS metal-xcheck
   37 steps passed, 0 failed

Sign-off's lines
~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS bokaro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.1181 ns, u_table_builder.bld_slot[1]$_SDFFE_PP0P_/QN to g_pipe[0].u_pipe.count[30]$_SDFFE_PP0P_/D
   hold/func/FF 0.005808 ns, s_axis_tdata[27] to u_input_fabric.skid_beat[47]$_DFFE_PP_/D
   figures: ... synth_cells=89153 die_area_um2=62339 core_area_um2=59680 cell_area_um2=15204 power_mw=49.831
     setup_slack_ns=0.1181 hold_slack_ns=0.005808 timed_endpoints=91998 exceptions=16 excepted_endpoints=344

   SIGNOFF PASS bokaro_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   frozen: cells_added 52, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 429

   SIGNOFF PASS bokaro_eco_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   frozen: 10 of 10 items passed (base_layers, placement, clock_tree, pins, outline, V7, M8, V8, M9: 0 changes)

The base's ``lock`` check held ``signoff/bokaro.limits.toml`` to the
locked limits (2 of 2 items passed). ``lock`` is not applicable in the
patched copy, which holds no locked limits of its own.

A first run of the same command at the same commit, from a clone in a
folder beside which sign-off finds no locked limits, started at 16:10:13
UTC and took 1 h 43 min 44 s (6,224 s). All 37 steps passed and its three
reports hold the same figures, key by key, but its base's ``lock`` check
was not applicable, since it found no locked limits to compare. The run
was therefore made again from a clone where the lock check applies; that
second run is the release run above.

In all three the worst setup path at SS is the base's, from the table
builder's slot register to a decode pipeline's counter; the distance flag
has more slack (``runs/base13.rst``, ``runs/eco.rst``). Each ``record``
check held its configuration's figures to ``runs/signoff.csv``, 20 of 20
items each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.3
     - ``bokaro_eco``
     - ``bokaro_eco_metal``
     - Base 1.2
   * - Worst setup slack at SS, func
     - +118.1 ps
     - +118.1 ps
     - +118.1 ps
     - +114.4 ps
   * - Worst setup slack at SS, shift
     - +567.5 ps
     - +567.5 ps
     - +567.5 ps
     - +532.7 ps
   * - Worst hold slack, FF
     - +5.8 ps
     - +5.8 ps
     - +5.8 ps
     - +5.0 ps
   * - Slew at SS
     - met (worst 281.3 ps)
     - met (worst 281.3 ps)
     - met (worst 281.3 ps)
     - met (worst 284.5 ps)
   * - IR drop, VDD and VSS
     - 1.54%, 1.25%
     - 1.54%, 1.25%
     - 1.54%, 1.25%
     - 1.56%, 1.26%
   * - Clock skew (sign-off), port skew
     - 35.6 ps, 12.0 ps
     - 35.5 ps, 12.0 ps
     - 35.5 ps, 12.0 ps
     - 32.8 ps, 8.9 ps
   * - Power at TT on the workload
     - 49.83 mW
     - 49.85 mW
     - 49.86 mW
     - 49.74 mW
   * - Placed cells, utilization after routing
     - 107,646, 56.8%
     - 107,690, 56.8%
     - 107,646, 56.8%
     - 107,144, 56.7%
   * - Changes against the base (frozen check)
     -
     - 52 added (8 renamed spare flops), 8 removed, 0 moved, 429 nets
     - 8 renamed spare flops, 0 moved or resized, 445 nets
     -
   * - DRC (beyond stock classes), router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 99.5%, 98.5%
     - 99.5%, 98.5%
     - 99.5%, 98.4%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench, throughput on the workload
     - 16 of 16 items, 4.57 bytes per cycle
     - 16 of 16 items, 4.57 bytes per cycle
     - 16 of 16 items, 4.57 bytes per cycle
     - 16 of 16 items, 4.57 bytes per cycle
   * - Excepted endpoints
     - 344 (16 exceptions)
     - 344 (16 exceptions)
     - 344 (16 exceptions)
     - 344 (16 exceptions)

The figures in each of the three reports equal, key by key, those of the
first run and of the working build's whole run at ``0a14df1``
(``runs/base13.rst``); only the simulator's run times differ. The routed
DEFs of the three configurations are the same, byte for byte, as the
working build's.

Own checks 1.3
~~~~~~~~~~~~~~

The own checks of the run, with the lines that carry figures:

::

   check-outline      frozen: core 489.024 x 122.040 um, die 493.344 x 126.360 um, starting utilization 0.5402
                      spares: 70 groups, 24 reserve parts and 8 fabric_clk flops, 248.2 um2;
                        starting utilization 0.5444 with them
   check-pin-access   2726 of 2726 macro pins have an access point
   equiv-base    PASS equivalence: 1764 proved, 0 failed, 0 undecided (EQUIVALENT, exit 0)
   equiv-eco     PASS equivalence: 1764 proved, 0 failed, 0 undecided (EQUIVALENT, exit 0)
   equiv-metal   PASS equivalence: 1764 proved, 0 failed, 0 undecided (EQUIVALENT, exit 0)
   check-views-base   worst setup slack at slow, func: 109.4 ps
   check-views-eco    worst setup slack at slow, func: 109.4 ps
   check-views-metal  worst setup slack at slow, func: 109.4 ps
   check-slvt         SLVT 6404 of 107646 cells, 5.9% (limit 28%)
   eco-check-slvt     SLVT 6404 of 107690 cells, 5.9% (limit 28%)
   metal-check-slvt   SLVT 6404 of 107646 cells, 5.9% (limit 28%)
   scan-sim, eco-scan-sim, metal-scan-sim   PASS scan shift through 8 chains, 22254 flops
   eco-trace-compare  PASS port traces compare: 8 of 8 runs, 4 left out
   metal-layers       changed layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
                      FROZEN PASS: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY
                        M1 V7 M8 V8 M9 same, no placed instance added, removed or moved

The scan checks passed on all three with the fix for clock inverters on a
chain (``890a866``), which the working build's run had been missing. The
clock-tree checks, over the sinks with the macro clock pins:

.. list-table::
   :header-rows: 1

   * - Configuration
     - core_clk at SS (21,152 sinks)
     - core_clk at FF
     - fabric_clk at SS (1,132 sinks)
     - fabric_clk at FF
   * - Base 1.3
     - 43.5 ps (insertion 235.0 to 278.5 ps)
     - 26.8 ps
     - 16.5 ps
     - 11.7 ps
   * - ``bokaro_eco``
     - 43.5 ps
     - 26.8 ps
     - 16.5 ps
     - 11.7 ps
   * - ``bokaro_eco_metal``
     - 43.5 ps
     - 26.8 ps
     - 16.5 ps
     - 11.7 ps

The four-state check passed on the RTL, the synthesized and the routed
netlists of the base and the ECO revision, and on the metal-only
revision's routed netlist. The router's own figures for the base were
+109.7 ps on core_clk and +153.9 ps on fabric_clk, with 0 violations; the
revision stages' timing reports gave +109.4 ps of setup and +6.8 ps of
hold on each revision.

What sign-off left out in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   drc: the deck ran on 130 of the die's 650 windows; --seed draws others
   equiv: compared only with scan_en = 0
   rtl: not a full proof: 10 of 68305 compare points rest on 20000 random cycles
        (u_table_builder.cl_acc[10], u_table_builder.cl_acc[11], u_table_builder.cl_acc[2] and 7 more)

The revisions' runs gave the same DRC and scan_en notes; 7 of
``bokaro_eco``'s and 10 of ``bokaro_eco_metal``'s 68,321 compare points in
``u_table_builder.cl_acc`` rest on random cycles. Four more DRC draws of
the metal-only revision, on the same database, are recorded in
``runs/eco.rst`` (DRC seeds), all PASS 3 of 3. What the notes leave open is
covered as in 1.2: the scan path by the own scan shift through every
chain, and cl_acc by the own equivalence step, which proves each routed
netlist equal to its RTL at every output and macro pin.

What was not run in 1.3
~~~~~~~~~~~~~~~~~~~~~~~

- The release run did not run CI. ``.ci/run`` (``make ci``) ran on a clean
  clone of the later commit ``276dd41``, which changes only a document,
  with an empty HOME: 8 passed, 0 failed, in 273 s.
- The DRC seeds were drawn on the working build's metal-only database,
  whose routed DEF is the same, byte for byte, as the release run's.
- The block was not timed flat inside a chip (``doc/integration.rst``).

Release 1.2
-----------

The run of 1.2 built the three configurations from a fresh clone of commit
``7cdb9ba`` (tag ``v1.2``) with an empty build folder:

::

   git clone <repository> main && cd main && ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release METAL_SIGNOFF_ARGS=

It started at 05:21:33 UTC and ended at 08:08:39 UTC: 2 h 47 min 6 s
(10,026 s) on 15 cores, with 8 threads for each layout step and one whole
sign-off at a time. ``make`` exited with status 2, because one step failed:
the metal-only revision's view check, which is pending.

Summary 1.2
~~~~~~~~~~~

::

   PASS handoff-base
   PASS equiv-base
   PASS check-views-base
   PASS base-signoff
   PASS check-outline
   PASS check-pin-access
   PASS check-floorplan
   PASS check-scan
   PASS check-slvt
   PASS check-constraints
   PASS check-clock-tree
   PASS scan-sim
   PASS xcheck
   PASS handoff-eco
   PASS equiv-eco
   PASS check-views-eco
   PASS eco-signoff
   PASS eco-check-floorplan
   PASS eco-check-scan
   PASS eco-check-slvt
   PASS eco-check-constraints
   PASS eco-check-clock-tree
   PASS eco-scan-sim
   PASS eco-xcheck
   PASS eco-trace-compare
   PASS handoff-metal
   PASS equiv-metal
   FAIL check-views-metal
   PASS metal-layers
   PASS metal-signoff
   PASS metal-check-floorplan
   PASS metal-check-scan
   PASS metal-check-slvt
   PASS metal-check-constraints
   PASS metal-check-clock-tree
   PASS metal-scan-sim
   PASS metal-xcheck
   36 steps passed, 1 failed

``metal-signoff`` passes as a step because sign-off ran to its end and
wrote its verdict; the verdict itself is SIGNOFF OPEN (below).

Sign-off's lines
~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS bokaro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.11441 ns, g_pipe[0].u_pipe.next_slot[0]$_SDFF_PP0_/QN to g_pipe[0].u_pipe.window[5]$_DFFE_PP_/D
   figures: ... synth_cells=89153 die_area_um2=62339 core_area_um2=59680 cell_area_um2=15149 power_mw=49.735
     setup_slack_ns=0.11441 hold_slack_ns=0.004994 timed_endpoints=91982 exceptions=16 excepted_endpoints=344

   SIGNOFF PASS bokaro_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   setup/func/SS 0.047619 ns, u_copy.g_queue[6].u_queue.entry_q[0][2]$_DFFE_PP_/QN to u_copy.g_ctx[6].fault_q$_SDFFE_PP0P_/D
   frozen: cells_added 170, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 455

   SIGNOFF OPEN bokaro_eco_metal (not signed off): 27 passed; open: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.21526 ns (at least 0), u_copy.g_queue[2].u_queue.entry_q[0][43]$_DFFE_PP_/QN to
     u_copy.write_1_q[2]$_DFF_P_/D; 962 of 45829 endpoints miss, by 26.93 ns in all
   fail slew/func/SS: 14 pins over; worst spare_62_OA21x2_0/B 0.3835 ns (at most 0.32), _121765_/Y 0.3833 ns (at most 0.32)
   frozen: 10 of 10 items passed (base_layers, placement, clock_tree, pins, outline, V7, M8, V8, M9: 0 changes)

The base and the ECO revision passed with ``--release``, whose ``record``
check held their figures to ``runs/signoff.csv`` (20 of 20 items each). The
metal-only revision's run had no ``--release``; its ``record`` check also
passed 20 of 20 items, and its two open checks carry the reasons of their
pending rows. ``lock`` is not applicable in the patched copy, which holds
no locked limits of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - ``bokaro_eco``
     - ``bokaro_eco_metal``
     - Base 1.1
   * - Worst setup slack at SS, func
     - +114.4 ps
     - +47.6 ps
     - −215.3 ps (962 endpoints)
     - +60.7 ps
   * - Worst setup slack at SS, shift
     - +532.7 ps
     - +532.7 ps
     - +532.7 ps
     - +534.0 ps
   * - Worst hold slack, FF
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
     - +9.3 ps
   * - Slew at SS
     - met (worst 284.5 ps)
     - met (worst 284.5 ps)
     - 14 pins over 320 ps (worst 383.5 ps)
     - met
   * - IR drop, VDD and VSS
     - 1.56%, 1.26%
     - 1.56%, 1.26%
     - 1.56%, 1.26%
     - 1.73%, 1.62%
   * - Clock skew (sign-off), port skew
     - 32.8 ps, 8.9 ps
     - 32.8 ps, 8.9 ps
     - 32.9 ps, 8.9 ps
     - 34.7 ps, 8.9 ps
   * - Power at TT on the workload
     - 49.74 mW
     - 49.76 mW
     - 49.78 mW
     - 49.64 mW
   * - Placed cells, utilization after routing
     - 107,144, 56.7%
     - 107,306, 56.7%
     - 107,144, 56.7%
     - 107,622, 56.6%
   * - Changes against the base (frozen check)
     -
     - 170 added (8 renamed spare flops), 8 removed, 0 moved, 455 nets
     - 8 renamed spare flops, 0 moved or resized, 462 nets
     -
   * - DRC (beyond stock classes), router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 99.5%, 98.5%
     - 99.5%, 98.5%
     - 99.5%, 98.3%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Bench, throughput on the workload
     - 16 of 16 items, 4.57 bytes per cycle
     - 16 of 16 items, 4.57 bytes per cycle
     - 16 of 16 items, 4.57 bytes per cycle
     - 16 of 16 items, 4.57 bytes per cycle
   * - Excepted endpoints
     - 344 (16 exceptions)
     - 344 (16 exceptions)
     - 344 (16 exceptions)
     - 972 (18 exceptions)

The figures in each run's report equal, key by key, those of the same
configuration's whole run in the working build (``runs/base_spares.rst``,
``runs/eco.rst``); only the run times differ. The frozen check counts 455
rerouted nets for the ECO revision, where its stage's log counts 413 nets
that the router routed again.

Own checks 1.2
~~~~~~~~~~~~~~

The own checks of the run, with the lines that carry figures:

::

   equiv-base    PASS equivalence: 1764 proved, 0 failed, 0 undecided (EQUIVALENT, exit 0)
   equiv-eco     PASS equivalence: 1764 proved, 0 failed, 0 undecided (EQUIVALENT, exit 0)
   equiv-metal   PASS equivalence: 1764 proved, 0 failed, 0 undecided (EQUIVALENT, exit 0)
   check-views-base   worst setup slack at slow, func: 91.2 ps
   check-views-eco    worst setup slack at slow, func: 31.3 ps
   check-views-metal  worst setup slack at slow, func: -241.5 ps / FAIL setup_slow: -241.5 ps
   check-slvt         SLVT 5119 of 107144 cells, 4.8% (limit 28%)
   eco-check-slvt     SLVT 5153 of 107306 cells, 4.8% (limit 28%)
   metal-check-slvt   SLVT 5119 of 107144 cells, 4.8% (limit 28%)
   scan-sim, eco-scan-sim, metal-scan-sim   PASS scan shift through 8 chains, 22246 flops
   eco-trace-compare  PASS port traces compare: 8 of 8 runs, 4 left out, 15 s
   metal-layers       changed layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
                      FROZEN PASS: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY
                        M1 V7 M8 V8 M9 same, no placed instance added, removed or moved

The clock-tree checks, core_clk over 21,144 sinks:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Skew at SS
     - Skew at FF
   * - Base 1.2
     - 37.5 ps (insertion 235.9 to 273.4 ps)
     - 24.7 ps
   * - ``bokaro_eco``
     - 37.5 ps
     - 25.0 ps
   * - ``bokaro_eco_metal``
     - 37.6 ps
     - 24.6 ps

fabric_clk had 14.4 ps at SS and 10.5 ps at FF over 1,132 sinks in all
three. The four-state check passed on the RTL, the synthesized and the
routed netlists of the base and the ECO revision, and on the metal-only
revision's routed netlist.

What sign-off left out in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   drc: the deck ran on 130 of the die's 650 windows; --seed draws others
   equiv: compared only with scan_en = 0
   rtl: not a full proof: 24 of 68280 compare points rest on 20000 random cycles
        (u_table_builder.cl_acc[10], u_table_builder.cl_acc[11], u_table_builder.cl_acc[2] and 21 more)

The revisions' runs gave the same DRC and scan_en notes; 8 of the
metal-only revision's 68,296 compare points in ``u_table_builder.cl_acc``
rest on random cycles. Four more DRC draws of the metal-only revision are
recorded in ``runs/eco.rst`` (DRC seeds), all PASS. What the notes leave
open is covered as in 1.1: the scan path by the own scan shift through
every chain, and cl_acc by the own equivalence step, which proves each
routed netlist equal to its RTL at every output and macro pin.

What was not run in 1.2
~~~~~~~~~~~~~~~~~~~~~~~

- The metal-only revision was not signed off with ``--release``, since it
  has pending rows: its setup, its slew and its view check
  (``signoff/pending``).
- The release run did not run CI. Four commits after ``7cdb9ba`` change
  sources of the flow without changing any result: ``028d593`` moves the
  revision stages' shared steps into ``eco/common.tcl``, ``2fff5b8`` makes
  the revision stages follow content signatures and writes their checks
  from one template, ``2f78110`` shares one verdict procedure among four
  check scripts, and ``dec234d`` shares the seed check of the two patch
  scripts, whose runs again wrote the same edit lists and logs. Both revision stages were run again in the working
  build after them and gave the same edit lists, DEFs and netlists, byte
  for byte; the floorplan, scan, clock-tree and base view checks printed
  the same lines; and ``make -n`` printed the same commands for the
  revision checks. The routed DEFs of all three configurations from the
  release run are the same as those of the working build, whose revision
  stages had run with the later scripts. CI ran on a clean clone of the
  final commit (``README.md``, Release 1.2).

Release 1.1
-----------

The run of 1.1 started at 21:21 UTC from commit ``c17a0db`` and took
2 h 17 min 21 s (8,241 s). ``make signoff`` ends with one line per step.

Summary 1.1
~~~~~~~~~~~

::

   PASS handoff-base
   PASS equiv-base
   PASS check-views-base
   PASS base-signoff
   PASS check-outline
   PASS check-pin-access
   PASS check-floorplan
   PASS check-scan
   PASS check-slvt
   PASS check-constraints
   PASS check-clock-tree
   PASS scan-sim
   PASS xcheck
   PASS handoff-eco
   PASS equiv-eco
   PASS check-views-eco
   PASS eco-signoff
   PASS eco-check-floorplan
   PASS eco-check-scan
   PASS eco-check-slvt
   PASS eco-check-constraints
   PASS eco-check-clock-tree
   PASS eco-scan-sim
   PASS eco-xcheck
   24 steps passed, 0 failed

Base 1.1
~~~~~~~~

The reset exceptions are split since 1.0 (``runs/exceptions.rst``), and
synthesis changed with them: 90,027 cells by its own count (90,015 by
sign-off's) and 22,184 registers, which need 54.11% of the frozen core.
The router ended with 0 violations, +46.2 ps of setup on core_clk (+108.8
ps on fabric_clk) and +5.0 ps of hold at FF. Sign-off's whole run:

::

   SIGNOFF PASS bokaro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.060663 ns, u_table_builder.cl_step[1]$_DFFE_PP_/QN to u_table_builder.count_q[2]$_DFFE_PP_/D
   figures: ... synth_cells=90015 cell_area_um2=15089.5 power_mw=49.644 setup_slack_ns=0.060663
     hold_slack_ns=0.009279 timed_endpoints=91842 exceptions=18 excepted_endpoints=972

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base 1.0
   * - Worst setup slack at SS, func
     - +60.7 ps (table builder, ``cl_step`` to ``count_q``)
     - +109.0 ps
   * - Worst setup slack at SS, shift
     - +534.0 ps
     - +573.9 ps
   * - Worst hold slack, FF
     - +9.3 ps
     - +7.7 ps
   * - IR drop, VDD and VSS
     - 1.73%, 1.62%
     - 1.64%, 1.27%
   * - Clock skew (sign-off), port skew
     - 34.7 ps, 8.9 ps
     - 28.8 ps, 7.3 ps
   * - Power at TT on the workload
     - 49.6 mW
     - 49.5 mW
   * - Placed cells, utilization after routing
     - 107,622, 56.6%
     - 106,162, 56.5%
   * - DRC (beyond stock classes), router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Coverage, lines and branches
     - 99.5%, 98.3%
     - 99.5%, 98.3%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Excepted endpoints
     - 972 (18 exceptions)
     - 1,854 (16 exceptions)

The excepted endpoints fell to 972 because this synthesis hangs fewer
registers on the branch of the ``core_flush`` bypass that the second reset
pair covers, which is the count that the split lets move alone.

The own equivalence step proved the routed netlist equal to the RTL:

::

   PASS equivalence: 1764 proved, 0 failed, 0 undecided (EQUIVALENT, exit 0)

Every other own check passed: the outline, pin access, floorplan, the scan
chains, SLVT (5,286 of 107,622 cells, 4.9%), the constraints of both modes,
the clock tree, the scan shift through 8 chains (22,176 flops) and the
four-state check on the RTL, the synthesized and the routed netlists. The
clock-tree check gave:

::

   core_clk at slow: 21082 sinks, insertion 238.3 to 270.4 ps (mean 253.3), skew 32.1 ps
   fabric_clk at slow: 1124 sinks, insertion 164.7 to 177.8 ps (mean 174.6), skew 13.1 ps
   core_clk at fast: 21082 sinks, insertion 137.3 to 164.0 ps (mean 149.6), skew 26.8 ps
   fabric_clk at fast: 1124 sinks, insertion 107.3 to 117.1 ps (mean 113.9), skew 9.8 ps

The view check timed the netlist with the hand-off SDC and slow SPEF at
+45.3 ps.

ECO revision 1.1
~~~~~~~~~~~~~~~~

The copy's synthesis with the patch of ``eco/`` (the borrow form of the
compare) gave 89,638 cells by sign-off's count. The gate script wrote the
change on the routed base and proved it:

::

   proof of the 4777 sinks that the gates or the new registers reach: 0 differ
   check with seed 101: 0 sinks differ
   added 119 gates and 8 registers, moved 69 pins of base cells

The ECO stage placed it with 9 spares taken (the 8 flops and one gate),
added 159 instances and moved none, and the router ended with 0
violations and +36.5 ps of setup on core_clk. The own equivalence step
proved the routed ECO netlist equal to the revised RTL (1,764 points
proved, 0 failed, 0 undecided). Sign-off's whole run of the revision:

::

   SIGNOFF PASS bokaro_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.053771 ns, u_copy.g_queue[7].u_queue.entry_q[0][7]$_DFFE_PP_/QN to u_copy.g_ctx[7].fault_q$_DFFE_PP_/D
   frozen: cells_added 167, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 442

The frozen check counts the stage's 159 instances and the 8 spare flops
renamed in place to ``fault_q``, within the 400 that the requirements
allow. Its worst setup path is the reach, from a record bit of context 7's
queue head through the compare to its fault flag.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1.1
     - ECO 1.0
   * - Gates and flops of the patch
     - 119, 8
     - 249, 8
   * - Instances added (frozen check), moved
     - 167, 0
     - 325, 0
   * - Worst setup slack at SS, func
     - +53.8 ps
     - +40.3 ps
   * - Worst hold slack, FF
     - +9.3 ps
     - +7.7 ps
   * - IR drop, VDD and VSS
     - 1.73%, 1.62%
     - 1.64%, 1.27%
   * - Clock skew (sign-off)
     - 34.7 ps
     - 28.2 ps
   * - Power at TT on the workload
     - 49.7 mW
     - 49.5 mW
   * - Placed cells, SLVT share
     - 107,781, 4.9%
     - 106,479, 10.1%
   * - Bench, throughput on the workload
     - 16 of 16 items, 4.57 bytes per cycle
     - 16 of 16 items, 4.57 bytes per cycle
   * - Coverage, lines and branches
     - 99.5%, 98.3%
     - 99.5%, 98.3%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The revision's own checks passed on the ECO layout: floorplan, scan
chains, SLVT (5,335 of 107,781 cells), constraints, the clock tree (core_clk
skew 32.2 ps at SS and 26.8 ps at FF), the scan shift through 8 chains
(22,176 flops) and the four-state check on the revised RTL, its synthesis
and ``6_eco.v``. The view check timed the ECO netlist with its hand-off SDC
and slow SPEF at +36.5 ps.

What sign-off left out in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's notes in this run:

::

   drc: the deck ran on 130 of the die's 650 windows; --seed draws others
   equiv: compared only with scan_en = 0
   rtl: not a full proof: 10 of 68228 compare points rest on 20000 random cycles
        (u_table_builder.cl_acc[10], u_table_builder.cl_acc[11], u_table_builder.cl_acc[2] and 7 more)

The ECO revision's run gave the same DRC and scan_en notes, and 9 of its
68,244 compare points in ``u_table_builder.cl_acc`` rest on random cycles.

The DRC figures cover a fifth of the die in both revisions, and sign-off
compared the netlists with the scan enable low only. The scan path is
covered by the own scan shift simulation through every chain. The own
equivalence step proved each routed netlist equal to its RTL at all 158
outputs and 1,510 macro pins from reset, so what the random cycles left
open in sign-off's RTL check is proved through everything that cl_acc
feeds. That step pairs no registers, so cl_acc is not a compare point of
its own in it.

What was not run in 1.1
~~~~~~~~~~~~~~~~~~~~~~~

- The port traces of the revised RTL were not compared. Its cases end the
  far-reaching blocks with code 8, so several runs differ from the freeze
  traces by design.
- The release run did not run CI. ``.ci/run`` (``make ci``) ran on a clean
  clone of the later commit ``6f5ba2a``, which changes no source of either
  revision, with an empty HOME: 8 passed, 0 failed, in 499 s.

Release 1.0
-----------

The release run built both revisions from a fresh clone of commit
``d199a58`` with an empty build folder and signed them off, with one
command:

::

   git clone <repository> main && cd main && ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--record

``--record`` renewed the figures that sign-off's ``record`` check holds the
next runs to (``runs/signoff.csv``). The run started at 15:13 UTC and took
2 h 6 min 34 s (7,594 s) on 15 cores, with 8 threads for each layout
step and one whole sign-off at a time.

Summary
~~~~~~~

``make signoff`` ends with one line per step:

::

   PASS handoff-base
   PASS check-views-base
   PASS base-signoff
   PASS check-outline
   PASS check-pin-access
   PASS check-floorplan
   PASS check-scan
   PASS check-slvt
   PASS check-constraints
   PASS check-clock-tree
   PASS scan-sim
   PASS xcheck
   PASS handoff-eco
   PASS check-views-eco
   PASS eco-signoff
   PASS eco-check-floorplan
   PASS eco-check-scan
   PASS eco-check-slvt
   PASS eco-check-constraints
   PASS eco-check-clock-tree
   PASS eco-scan-sim
   PASS eco-xcheck
   22 steps passed, 0 failed

Base
~~~~

Synthesis gave 89,379 cells and 22,184 registers, which need a starting
utilization of 54.04% in the frozen core. The router ended with 0
violations and +99.5 ps of setup on core_clk (+184.5 ps on fabric_clk),
and 7.9 ps of hold at FF. Sign-off's whole run:

::

   SIGNOFF PASS bokaro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=89379 die_area_um2=62339 core_area_um2=59680 cell_area_um2=15019
     power_mw=49.454 setup_slack_ns=0.10899 hold_slack_ns=0.007653 timed_endpoints=91847
     exceptions=16 excepted_endpoints=1854

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
   * - Worst setup slack at SS, func
     - +109.0 ps (symbol queue head of context 4 to its ``source_address_q[11]``)
   * - Worst setup slack at SS, shift
     - +573.9 ps
   * - Worst hold slack, FF
     - +7.7 ps
   * - IR drop, VDD and VSS
     - 1.64%, 1.27%
   * - Clock skew (sign-off), port skew
     - 28.8 ps, 7.3 ps
   * - Power at TT on the workload
     - 49.5 mW
   * - Placed cells, utilization after routing
     - 106,162, 56.5%
   * - DRC (beyond stock classes), router violations, LVS
     - 0, 0, pass
   * - Coverage, lines and branches
     - 99.5%, 98.3%
   * - Mutants, all and control
     - 27 of 30, 18 of 20

Every own check passed: the outline, pin access, floorplan at the floorplan
and on the routed layout, the scan chains, SLVT (10,747 of 106,162 cells,
10.1%), the constraints of both modes, the clock tree, the scan shift
through 8 chains (22,176 flops) and the four-state check on the RTL, the
synthesized and the routed netlists. The clock-tree check gave:

::

   core_clk at slow: 21082 sinks, insertion 244.8 to 278.5 ps (mean 261.4), skew 33.7 ps
   fabric_clk at slow: 1124 sinks, insertion 157.4 to 163.1 ps (mean 160.4), skew 5.7 ps
   core_clk at fast: 21082 sinks, insertion 143.3 to 166.8 ps (mean 154.0), skew 23.5 ps
   fabric_clk at fast: 1124 sinks, insertion 88.8 to 99.5 ps (mean 93.7), skew 10.6 ps

The view check held the netlist, abstract and Liberty models to each other
and timed the netlist with the hand-off SDC and slow SPEF (+99.4 ps).

The same base had been laid out and signed off once before in the working
build folder, from the same sources, before the release commit. Its layout
was identical (the same routed DEF) and its whole run passed every check
but ``record``, which held ``excepted_endpoints`` to the 1,310 recorded on
the base before the copy width became a parameter:

::

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 1854, recorded as 1310 (within 0.02)

The number of timed endpoints is unchanged (91,847), the constraints did
not change, and the crossings, exceptions and constrained checks pass. We
did not trace which 544 endpoints came under an exception with the new
netlist, so the cause is not known. The release run recorded the new
count.

ECO revision
~~~~~~~~~~~~

The copy's synthesis with the patch of ``eco/`` (the ripple compare in
each context, ``runs/eco.rst``) gave the patch script 249 gates and 8
registers, every reached sink proved. The ECO stage placed them on the
routed base:

::

   instances added: 317, moved: 0, resized: 0, spares taken: 10

The router ended with 0 violations, +28.5 ps of setup on core_clk and
7.9 ps of hold at FF. Sign-off's whole run in the copy:

::

   PASS  frozen       5 of 5 items passed, 969 s
   SIGNOFF PASS bokaro_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=88995 cell_area_um2=15046 power_mw=49.506 setup_slack_ns=0.040281
     hold_slack_ns=0.007653 timed_endpoints=91871 exceptions=16 excepted_endpoints=1884

The frozen check counted 325 cells added, 8 removed, 0 resized and 0
moved: the stage's 317 and the 8 spare flops renamed in place to
``fault_q``, within the 400 that the requirements allow. ``lock`` has
nothing to compare in the copy, which holds no locked limits of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Worst setup slack at SS, func
     - +109.0 ps
     - +40.3 ps (symbol queue head of context 5 to an output entry's data)
   * - Worst hold slack, FF
     - +7.7 ps
     - +7.7 ps
   * - IR drop, VDD and VSS
     - 1.64%, 1.27%
     - 1.64%, 1.27%
   * - Clock skew (sign-off)
     - 28.8 ps
     - 28.2 ps
   * - Power at TT on the workload
     - 49.5 mW
     - 49.5 mW
   * - Placed cells
     - 106,162
     - 106,479
   * - Coverage, lines and branches
     - 99.5%, 98.3%
     - 99.5%, 98.3%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The ECO's own checks passed on the ECO layout: floorplan, scan chains,
SLVT (10,799 of 106,479 cells, 10.1%), constraints, the clock tree (core_clk
skew 33.9 ps at SS and 23.6 ps at FF), the scan shift through 8 chains
(22,176 flops) and the four-state check on the copy's RTL, its synthesized
netlist and ``6_eco.v``. The view check timed the ECO netlist with its
hand-off SDC and slow SPEF at +18.8 ps. That timing uses the hand-off SPEF,
which the layout tool extracts, not sign-off's parasitics, with which the
slack is +40.3 ps.

What sign-off left out
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's notes in the release run say where a check did less than the
whole design. These three bear on what the figures above mean:

::

   drc: the deck ran on 130 of the die's 650 windows; --seed draws others
   equiv: compared only with scan_en = 0
   rtl: not a full proof: 6 of 68228 compare points rest on 20000 random cycles
        (u_table_builder.cl_acc[10], u_table_builder.cl_acc[2], u_table_builder.cl_acc[3] and 3 more)

The ECO revision's run gave the same DRC and scan_en notes, and 5 of its
68,244 compare points in ``u_table_builder.cl_acc`` rest on random cycles.
So the DRC figures of 1.0 cover a fifth of the die, the netlists were
compared with the scan enable low only (the scan path is covered by the
project's scan shift simulation through every chain), and the synthesized
netlists were not proved equal to the RTL at those points. In 1.0 no step
of ``make signoff`` proved a routed netlist equal to its RTL.

What was not run
~~~~~~~~~~~~~~~~

- The port traces of the revised RTL were not compared in this run. Its
  cases end the far-reaching blocks with code 8, so ``copy_hazards`` and
  ``ring`` differ from the freeze traces by design.
- The release run did not run CI. ``.ci/run`` (``make ci``) ran on a clean
  clone of the later commit ``9d50687``, which changes no source of either
  revision, with an empty HOME: 8 passed, 0 failed, in 550 s, with the
  bench and mutants beside the flow.
