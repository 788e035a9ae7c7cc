Macro clock chains priced as routed
===================================

The routed base passed sign-off, but our own clock tree check failed on it
at the slow corner:

::

   core_clk at slow: 21082 sinks, insertion 213.0 to 268.9 ps (mean 257.0), skew 55.8 ps
     earliest u_copy.u_hist_7.u_ram/clk, latest u_copy.fetched_q[78]$_DFF_P_/CLK
   FAIL core_clk_skew_slow: 55.8 ps, over the bar of 50 ps

The clock tree stage had placed the same macro close to the register mean:

::

   u_copy.u_hist_7.u_ram/clk from clknet_0_core_clk through 3 buffers over 171.4 um, -11.6 ps late at slow, +18.0 ps early at fast

Cause
-----

We timed every macro clock pin against the mean of the register clock pins
at three points: the clock tree stage's estimate, the global routes and the
extracted routed layout. The tables and the far banks lost 16 to 37 ps
between the estimate and the global routes, and the extracted layout agreed
with the global routes within 7 ps. The figures are at the slow corner, in
ps against the register mean.

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Chain
     - Clock tree stage
     - Global routes
     - Extracted
   * - ``g_pipe[0]`` table
     - 4 buffers, 233 um
     - +10.7
     - -18.0
     - -18.9
   * - ``g_pipe[1]`` table
     - 3 buffers, 179 um
     - -11.9
     - -43.8
     - -42.0
   * - ``u_hist_0``
     - 4 buffers, 212 um
     - +3.0
     - -13.0
     - -16.4
   * - ``u_hist_2``
     - 4 buffers, 198 um
     - -1.5
     - -26.7
     - -27.0
   * - ``u_hist_5``
     - 4 buffers, 185 um
     - -2.1
     - -20.2
     - -23.6
   * - ``u_hist_7``
     - 3 buffers, 171 um
     - -11.6
     - -48.4
     - -43.9
   * - ``u_stage_1`` wclk
     - 3 buffers, 136 um
     - -2.4
     - -10.0
     - -3.7

Along the chain of ``u_hist_7`` the loss sits in the last wire, the one into
the macro clock pin. Its delay was 56.0 ps in the estimate, 25.0 ps on the
global routes and 23.7 ps extracted, while the two inner wires agreed within
2 ps. The router laid the long chain wires on M6 and M7 (46 um of M6 and
19 um of M7 for that last wire). The estimate prices the tree's own nets,
the inner chain wires among them, by the layers they will be routed on, but
prices a wire into a clock pin as a signal wire, at the platform's average
of 32 ohm/um against 12 ohm/um on M6 and M7. With the 25 fF of the macro
pin the error came to 21 to 32 ps on each table and far bank. Setting the clock wire values
to M5, M6 or M7 left every arrival unchanged, and setting the signal wire
values to M6 and M7 brought that wire to 25.2 ps.

Fix
---

``flow/cts.tcl`` prices signal wires at the platform's M6 (horizontal) and
M7 (vertical) values while the taps are tried, and sources the platform's
values again before repair. The layers are ``macro_clock_layers`` in
``flow/settings.tcl``. Values set by layer name (``set_wire_rc -layers``)
could not be undone: on the clock tree database, after the platform script
was sourced again, the estimate gave 65.6 ps of worst setup slack instead
of 71.7 ps. Values given
per direction are undone exactly, so the script reads them from the
platform script.

The far macros then took taps one or two levels below the root:

::

   g_pipe\[0\].u_pipe.u_table.u_ram/clk from clknet_1_0__f_core_clk through 3 buffers over 158.3 um, -1.5 ps late at slow, +11.1 ps early at fast
   g_pipe\[1\].u_pipe.u_table.u_ram/clk from clknet_leaf_2_core_clk through 3 buffers over 151.0 um, -9.6 ps late at slow, +4.6 ps early at fast
   u_copy.u_hist_5.u_ram/clk from clknet_leaf_2_core_clk through 4 buffers over 190.1 um, +15.6 ps late at slow, +18.4 ps early at fast
   u_copy.u_hist_7.u_ram/clk from clknet_leaf_2_core_clk through 3 buffers over 176.1 um, -0.4 ps late at slow, +10.9 ps early at fast

Every chain wire longer than 30 um was routed 92% or more on M6 and M7, as
priced. The routed chains still come out 5 to 9 ps earlier than these
figures at both corners, because their inner wires and cells are a little
faster once routed.

Results
-------

Stages up to detailed placement are those of the base. The clock tree stage,
both routing stages and the finish were run again, at four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Chains priced as routed
   * - Far macros against the register mean, slow, extracted (ps)
     - -43.9 to -3.7
     - -16.2 to +7.4
   * - Far macros against the register mean, fast, extracted (ps)
     - -15.2 to +0.7
     - -1.6 to +12.9
   * - core_clk skew, slow / fast (ps)
     - 55.8 (FAIL) / 26.2
     - 29.1 / 25.7
   * - core_clk insertion, slow (ps)
     - 213.0 to 268.9
     - 236.9 to 265.9
   * - fabric_clk skew, slow / fast (ps)
     - 15.6 / 8.8
     - 15.3 / 8.9
   * - Setup slack core_clk / fabric_clk, clock tree stage (ps)
     - +71.7 / +198.1
     - +87.9 / +160.8
   * - Setup slack core_clk / fabric_clk, global routes (ps)
     - +50.0 / +204.5
     - +69.8 / +193.0
   * - Setup slack core_clk / fabric_clk, routed (ps)
     - +85.3 / +204.7
     - +104.8 / +206.7
   * - Hold slack core_clk at SS / FF, routed (ps)
     - +23.2 / +7.5
     - +21.6 / +7.4
   * - Hold slack fabric_clk at SS / FF, routed (ps)
     - +29.8 / +9.1
     - +30.9 / +9.4
   * - Global route overflow
     - 0
     - 1 track on M2
   * - Detailed router violations
     - 0
     - 0
   * - Std-cell and macro area (um2)
     - 33,634
     - 33,634

The routed slacks are the router's, on extracted wires. The worst hold paths
at FF are scan inputs of registers in both layouts, and none ends at a
macro. Into the macros, the worst hold slack at FF went from +9.3 to
+16.7 ps and the worst setup slack at SS from +163.5 to +147.0 ps.

Not run on this layout: the sign-off command, the GDS and hand-off views,
the ECO, and the other checks of ``make check``.
