Base 1.2: spare cells and the reset bypass
==========================================

Base 1.2 is the RTL of release 1.1 with the reset synchronizers' test-mode
bypass kept as one cell (``runs/exceptions.rst``), laid out with 70 spare
groups over the core (``doc/plan.rst``, Spare cells). Everything else in
the flow is as in 1.1. The whole base was built with ``make gds`` at 8
threads in the working build and signed off with sign-off's whole run
(``signoff run signoff/bokaro.toml --record``), which gave:

::

   SIGNOFF PASS bokaro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make handoff-base equiv-base check-views-base
check-outline check-pin-access check-floorplan check-scan check-slvt
check-constraints check-clock-tree scan-sim xcheck``) passed, 12 of 12.

Release 1.1 against base 1.2
----------------------------

The 1.1 figures are from its release run (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base 1.2
   * - Setup at SS, func
     - +60.7 ps
     - +114.4 ps
   * - Hold, worst corner
     - +9.3 ps (FF)
     - +5.0 ps (FF, ``scan_in[0]`` to an SI pin)
   * - Cells after synthesis (sign-off's count)
     - 90,015
     - 89,153
   * - Spare cells
     - 52 in one block (44 gates, 8 flops)
     - 1,968 in 70 groups (1,750 gates, 140 ties, 78 flops)
   * - Placed instances without fill
     - 107,622
     - 107,144
   * - Starting utilization at the floorplan
     - 54.11%
     - 54.39% with the spares
   * - Utilization, routed (sign-off)
     - 56.59%
     - 56.69%
   * - Power on the workload, TT
     - 49.64 mW
     - 49.74 mW
   * - IR drop VDD, VSS
     - 1.73%, 1.62%
     - 1.56%, 1.26%
   * - Clock skew (sign-off)
     - 34.7 ps
     - 32.8 ps
   * - Clock skew with the macro pins (own check), SS, FF
     - 32.1 ps, 26.8 ps
     - 37.5 ps, 24.7 ps
   * - Clock slew at the registers, TT
     - 40.6 ps
     - 42.0 ps
   * - SLVT share of the routed cells
     - 4.9%
     - 4.8%
   * - Exceptions, excepted endpoints
     - 18, 972
     - 16, 344
   * - Wire length
     - 829,572 um
     - 824,552 um

Setup gained 53.7 ps. The synthesis of the new RTL has no bypass gate to
restructure and 862 fewer cells, and its worst path moved to
``g_pipe[0].u_pipe.window``, where 1.1 had ``u_table_builder.count_q``.
Hold lost 4.3 ps at FF, on a scan input path, and met. The spares add
1,968 cells and 216.2 um2, which the smaller synthesis partly pays for,
so the placed count fell by 478. Power rose by 0.09 mW, which is the spare
flops' clock pins (78 more sinks) within the spread of two layouts. The IR
drop fell, with the worst VDD point at a clock buffer in the south centre
in both. The own skew check reads 5.4 ps more at SS than in 1.1 and stays
under the 50 ps bar.

Not checked: sign-off's DRC drew 130 of the die's 650 windows, as in every
run ("the deck ran on 130 of the die's 650 windows; --seed draws others"),
and its equivalence ran with ``scan_en`` low.
