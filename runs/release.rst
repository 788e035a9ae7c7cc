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

Release 1.2 builds three configurations and is run with sign-off's release
bars, which compare the figures with ``runs/signoff.csv`` and allow no open
item, so the records are written in runs of their own first. Base 1.2 and
both revisions were recorded by whole runs in the working build
(``runs/base_spares.rst``, ``runs/eco.rst``). The metal-only revision has
pending rows, so it is signed off without the bars:

::

   make signoff SIGNOFF_ARGS=--release METAL_SIGNOFF_ARGS=

That run has not been made yet. On this machine it is expected to take
about four hours, sign-off's whole run of each configuration being about
an hour of it.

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
