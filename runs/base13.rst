Base 1.3: spares for the pending distance check
===============================================

Base 1.3 is the RTL of release 1.2 laid out with the spare plan of
``doc/plan.rst`` (Base 1.3): 70 general groups placed by register density,
a reserve in three parts at each of the eight copy-engine contexts, and a
20 ps layout-only margin on the copy-issue endpoints. Everything else in
the flow is as in 1.2. It was built with ``make gds`` at 8 threads in a
working build and signed off by ``make signoff SIGNOFF_ARGS=--record`` at
commit ``0a14df1`` in the same build, which ran every step of the three
configurations one sign-off at a time.

::

   SIGNOFF PASS bokaro: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The base's own checks passed, 13 of 13 (hand-off views, routed netlist
against the RTL with 1,764 of 1,764 points proved, view check, outline, pin
access, floorplan, scan, SLVT share, constraints, clock tree, scan shift
and four-state output).

Base 1.2 against base 1.3
-------------------------

The 1.2 figures are from its release run (``runs/release.rst``), the 1.3
figures from sign-off's report of the run above, except where a row names
the router or an own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Base 1.3
   * - Setup at SS, func
     - +114.4 ps
     - +118.1 ps
   * - Hold, worst corner
     - +5.0 ps (FF)
     - +5.8 ps (FF)
   * - Copy-issue groups by the router at SS: issue state, copy pick,
       queue heads
     - +184.7, +169.3, +187.7 ps
     - +200.6, +186.2, +189.8 ps
   * - Cells after synthesis (sign-off's count)
     - 89,153
     - 89,153
   * - Spare cells
     - 1,968 in 70 groups (216.2 um2)
     - 2,256 in 70 groups and 24 reserve parts (248.2 um2)
   * - Placed instances without fill
     - 107,144
     - 107,646
   * - Starting utilization at the floorplan
     - 54.39%
     - 54.44%
   * - Utilization, routed (sign-off)
     - 56.69%
     - 56.78%
   * - Power on the workload, TT
     - 49.74 mW
     - 49.83 mW
   * - IR drop VDD, VSS
     - 1.56%, 1.26%
     - 1.54%, 1.25%
   * - Clock skew (sign-off)
     - 32.8 ps
     - 35.6 ps
   * - Clock skew with the macro pins (own check), SS, FF
     - 37.5 ps, 24.7 ps
     - 43.5 ps, 26.8 ps
   * - SLVT share of the routed cells (own check)
     - 4.8% (5,119 of 107,144)
     - 5.9% (6,404 of 107,646)
   * - Wire length
     - 824,552 um
     - 815,561 um

Setup and hold moved by under 4 ps. The spares add 288 cells and 32.0 um2
against base 1.2, and the starting utilization stays under the 54.5% that
the rule of 54% to the whole percent allows. The SLVT share rose by 1.1
points: 200 of the cells are the reserve's, and the rest come from repair.
Skew at the macro pins rose by 6.0 ps at SS and stays under the 50 ps bar.

Reach
-----

The placement stage's figures (worst register, global placement, Manhattan
distance between centres); base 1.2's are the same measure taken on its
global placement with the same script.

.. list-table::
   :header-rows: 1

   * - Clock
     - Base 1.2: nearest, eighth spare flop
     - Base 1.3: nearest, eighth spare flop
   * - core_clk (21,062 registers)
     - 29.8 um, 88.0 um
     - 21.7 um, 79.9 um
   * - fabric_clk (1,122 registers)
     - 34.6 um, 219.5 um
     - 30.8 um, 228.3 um

By unit, the worst register's distance to the nearest and eighth nearest
spare flop of its clock, and to the nearest and third nearest group:

.. list-table::
   :header-rows: 1

   * - Unit (registers)
     - Base 1.2
     - Base 1.3
   * - ``g_pipe`` (8,508)
     - 29.6, 87.6, 29.2, 53.1 um
     - 21.6, 78.0, 19.8, 40.5 um
   * - ``u_table_builder`` (3,193)
     - 29.6, 78.1, 29.4, 50.7 um
     - 19.9, 72.7, 19.8, 55.8 um
   * - ``u_copy`` (6,205)
     - 29.7, 83.8, 29.6, 53.5 um
     - 21.9, 80.1, 22.1, 48.5 um
   * - ``u_input_core`` (1,970)
     - 29.3, 70.8, 29.1, 43.6 um
     - 19.5, 71.8, 20.0, 34.8 um
   * - ``u_input_fabric`` (1,114, fabric_clk)
     - 32.8, 218.9, 34.6, 53.4 um
     - 31.9, 226.4, 23.5, 50.2 um
   * - ``u_packer`` (766)
     - 29.4, 85.2, 28.2, 52.5 um
     - 22.6, 67.9, 21.9, 42.6 um
   * - ``u_config`` (412)
     - 25.5, 64.7, 23.9, 45.6 um
     - 21.1, 67.4, 20.9, 39.7 um
   * - reset and flush synchronizers (16)
     - 11.8 to 26.2, 53.6 to 165.6, 8.6 to 24.9, 24.0 to 36.2 um
     - 11.6 to 18.5, 47.0 to 176.7, 9.6 to 18.0, 20.4 to 24.1 um

In every unit of more than 16 registers the nearest spare flop and the
nearest group came nearer, by 1 to 10 um. The synchronizers' figures moved
by up to 3 um either way. A change of eight registers reaches a little
farther in ``u_config`` (+2.7 um), ``u_input_core`` (+1.0 um) and
``u_input_fabric`` (+7.5 um), whose eight fabric flops are the same count
as before, and the third group of ``u_table_builder`` is 5.1 um farther. A
change of a few gates in any unit still finds a group within 24 um.

The revisions on base 1.3
-------------------------

Both revisions were rebuilt on base 1.3 with the second attempt's kept form
of the check (code 8 alone, ``runs/eco.rst``) and signed off in the same
run:

::

   SIGNOFF PASS bokaro_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bokaro_eco_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bokaro_eco``
     - ``bokaro_eco_metal``
   * - Gates and flops of the check
     - 144 gates, 8 flops
     - 144 gates, 8 flops, all spares
   * - Frozen check: added, removed, moved, resized
     - 52 (44 cells and 8 spare flops renamed), 8, 0, 0
     - 8 (the spare flops renamed), 8, 0, 0
   * - Nets routed again (sign-off's count)
     - 429
     - 445
   * - Setup at SS (sign-off)
     - +118.1 ps, the base's worst path
     - +118.1 ps, the base's worst path
   * - Distance flag by the router
     - +110.7 ps
     - +192.9 ps
   * - Hold
     - +5.8 ps (FF)
     - +5.8 ps (FF)
   * - Slew, capacitance, fanout
     - met
     - met
   * - Power on the workload, TT
     - 49.85 mW
     - 49.86 mW
   * - IR drop VDD, VSS
     - 1.54%, 1.25%
     - 1.54%, 1.25%
   * - Changed mask layers
     - base layers too (new cells)
     - M2 to M7 and V1 to V6
   * - DRC (beyond the stock rules)
     - 0
     - 0

The metal-only revision's layer-by-layer GDS comparison (``make
metal-layers``) found every layer below M1, M1, V7, M8, V8 and M9 the same
as the base's, no placed instance added, removed or moved and the 8 spare
flops renamed in place ("FROZEN PASS"). Sign-off's frozen check held the
base layers, placement, tree, pins, outline and V7 to M9: 10 of 10 items
passed.

The run's summary had 34 steps passed and 3 failed: the own scan check of
each configuration stopped at a CKINVDCx16 that timing repair had put on
the path from the fabric chain's last flop to ``scan_out[0]``. The check
followed buffers and inverters but not clock inverters. With that fixed
(``890a866``), the three scan checks were run again on the same databases
and passed, 10 of 10 items each. Every other own check passed on the three
configurations, including the routed netlists proved equal to their RTL
(1,764 of 1,764 points each), scan shift, the hand-off view checks (setup
+109.4 ps at SS on the metal-only revision's hand-off netlist and SPEF) and
the port-trace compare (8 of 8 runs, 4 left out). The run took 6,760 s.

Records: the run wrote the base's figures to ``runs/signoff.csv``. The
patched copy in which the revisions are signed off was extracted again
before their rows were copied back, so their rows were written from the
two ``report.json`` files of the run, with the figures that sign-off marks
as recorded at six significant digits. Written the same way from the base's
report, the base's rows equal the ones that sign-off wrote.
