First placement
===============

The first complete run went from synthesis of the RTL to detailed
placement with scan stitched. Synthesis gave 94,405 cells (23,665
registers), twice the planned 50,000 and close to the 100,000 ceiling.
Standard cells, with the flops counted as their scan twins, take
14,510 um2 against the plan's 7,000 to 7,500, so the outline grew from
the planned 440 x 110 um to a core of 495.5 x 123.7 um at the same 54%
starting utilization. The macros and pins went in as planned, and the
floorplan, scan, SLVT (5.9%) and pin-access checks passed.

::

   core_clk: worst setup slack 76.1 ps
   fabric_clk: worst setup slack 186.9 ps
   Design area 33791 um^2 55% utilization.

The RTL changed during the run. The later run of the same flow gave
89,031 cells (22,158 registers), a core of 489.0 x 122.0 um, and:

::

   core_clk: worst setup slack 82.0 ps, total negative slack 0.0 ps
   fabric_clk: worst setup slack 189.1 ps, total negative slack 0.0 ps
   worst slack min 19.1

CI then ran the whole flow on a clean clone in 6 min 47 s (7 steps passed,
none failed). Synthesis gave 89,521 cells (22,166 registers), the core was
488.6 x 122.3 um, and SLVT cells were 7.0% of the placed cells:

::

   core_clk: worst setup slack 129.7 ps, total negative slack 0.0 ps
   fabric_clk: worst setup slack 202.1 ps, total negative slack 0.0 ps
   worst slack min 19.4

The next run let synthesis use the x1p5 sizes again, on an RTL that had
changed in the meantime (88,743 cells, SLVT 8.1%). The worst core_clk path
is still a pipeline's pick, now from ``g_pipe[0].u_pipe.state[10]`` to
``g_pipe[0].u_pipe.u_pick.grant_slot[0]`` through 11 cells:

::

   core_clk: worst setup slack 54.6 ps, total negative slack 0.0 ps
   fabric_clk: worst setup slack 197.2 ps, total negative slack 0.0 ps
   worst slack min 17.6

In these runs the placer's own repair had already buffered ``scan_en``
during global placement, so the tree of ``flow/scan_stitch.tcl`` never
started, and the net ran through up to 16 buffers on uneven branches. The
placer now leaves ``scan_en`` alone until the chains are stitched, and the
tree is built by location: 4, 64 and 1,024 buffers above 22,200 scan
enables, three buffers from the port to every flop. On the same netlist:

::

   core_clk: worst setup slack 87.6 ps, total negative slack 0.0 ps
   fabric_clk: worst setup slack 188.1 ps, total negative slack 0.0 ps
   worst slack min 19.6

A clean clone in CI gave the same figures to the picosecond. Its worst
core_clk path is now the decode loop's stage 4, from
``g_pipe[0].u_pipe.next_look[4]`` to the address pins of
``g_pipe[0].u_pipe.u_table.u_ram`` through 10 cells, and the worst
fabric_clk path runs from ``u_input_fabric.main_beat[1]`` to
``u_input_fabric.w_err`` through 9 cells.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Start
     - End
     - Cell stages
     - Slack (ps)
   * - core_clk
     - ``u_table_builder.bp_consume[0]``
     - ``g_pipe[0].u_pipe.count[22]``
     - 8
     - +82.0
   * - core_clk
     - ``u_input_core.rf_valid[0]``
     - ``g_pipe[0].u_pipe.u_pick.grant_slot[1]``
     - 13
     - +90.0
   * - fabric_clk
     - ``u_input_fabric.main_beat[2]``
     - ``u_input_fabric.room_q[2]``
     - 9
     - +189.1
   * - core_clk (CI run)
     - ``g_pipe[1].u_pipe.sq_valid``
     - ``g_pipe[1].u_pipe.u_pick.last_park[1]``
     - 10
     - +129.7
   * - core_clk (CI run)
     - ``u_table_builder.bld_slot[0]``
     - ``u_table_builder.remaining[8]``
     - 11
     - +144.8
   * - fabric_clk (CI run)
     - ``u_input_fabric.mode[0]``
     - ``u_input_fabric.room_q[2]``
     - 7
     - +202.1

The worst core_clk paths of the CI run are the pipeline's pick, from the
symbol-queue push to the grant registers. Both clocks meet the placement bar (no worse than -57 ps on core_clk and
-50 ps on fabric_clk) with margin, so no RTL change is asked for on timing.
Synthesis alone, on its own wire estimate, had put core_clk 79 ps short
(FLOW-040 in ``build/synth/synth.log``); placement and repair recovered it.

Not yet measured
----------------

- Slack behind a real clock tree. The clocks are ideal at placement.
- Global-route overflow and routing DRC.
- Nothing past placement: sign-off's full run needs the routed layout.

Sign-off's early run on the first placed DEF failed its ``sdc`` check,
because the specification's functional budgets have no entry for the scan
ports, the clocks and the resets:

::

   fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns
   fail driver/func: core_clk, core_rst_n, fabric_clk and 9 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

``signoff/bokaro.toml`` now gives them entries, and the early run of CI
passed ``sdc`` (23 of 23), ``constrained`` (19 of 19), ``exceptions`` and
``placement``.
