First routed layouts and sign-off
=================================

These runs took the placed design through the clock tree, global and
detailed routing, fill and the GDS merge for the first time, and ended with
two whole sign-off runs. The netlist is the same in all of them (88,731
cells after synthesis). The router's own log lines of the last run are in
``tools/logs/``.

One wire per macro clock
------------------------

The first tree hung each macro clock pin on one strong buffer beside the
nearest ungated leaf, tapped where the macro's latency matched the register
mean at the slow corner. Sign-off's timing run failed hold at the fast
corner:

::

   fail hold/func/FF: -0.005728 ns (at least 0), u_copy.g_bank_side[0].wdata_q[56]$_DFF_P_/QN to u_copy.u_hist_0.u_ram/wd_in[56]; 4 of 45646 endpoints miss, by 0.01551 ns in all
   fail hold/shift/FF: -0.005728 ns (at least 0), ...

The clock of bank 0 ran 95 um as one wire from its buffer to the pin. Wire
delay is the same at every corner, while the register tree is twice as fast
at the fast corner, so the bank was clocked 42 ps after its data registers
there (176.5 ps against 134.8 ps in sign-off's path). The router's timer
read the bank's clock 12 ps earlier than sign-off and the path's slack 9 ps
better, an error of its wire model on one long RC net, so its hold repair
stopped short.

Fix. Each macro clock pin is reached through a chain of buffers, one per
60 um of wire, tapped from the tree level that brings the macro nearest the
register mean at both corners.

First whole sign-off
--------------------

With the chains, slack and electrical passed (setup +146.2 ps, hold +7.3
ps). The whole run then failed nine checks:

::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 1131 of 107357 loaded nets have no or partial parasitics (unrouted or open?): clock_macro_0_0, clock_macro_0_1, ...
   ERROR rtl          error run: yosys exited with 1: ... ERROR: Cannot add cell `\clock_macro_0_0' because a signal with the same name was already created
   SIGNOFF FAIL bokaro (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record

The 1,131 nets were the 1,092 nets of the ``scan_en`` tree and the 39 nets
of the macro clock chains. Each was named exactly like the buffer that
drives it. The netlist reader refuses a cell and a wire of one name, and
the timer leaves the load pins of such a net without parasitics. Every
failure but ``record`` came from this.

Fixes before the next run:

- Nets of the ``scan_en`` tree and the clock chains are named apart from
  their buffers.
- The project's scan check stopped chain 7 at ``m_axis_tdata[10]``, because
  after routing the flop that drives that port feeds the next SI and the
  port through two buffers. The check now prefers an SI to a port.
- Our clock tree check read 51.0 ps of skew on ``core_clk`` against its
  50 ps bar. The BUFx12f at the head of each chain loaded the tree levels
  that it was tapped from and delayed their registers by up to 18 ps. The
  chains now start and end on a BUFx8, which has half its input load.
- Detailed routing left four minimum-area markers on M4 at the pins of
  ``u_stage_1.u_ram``. The stage now routes the nets of any marker again, and
  one round cleared them.

Second whole sign-off
---------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout, ran sign-off in
38 minutes and recorded its figures in ``runs/signoff.csv``:

::

   FAIL  ir           0 of 2 items passed, 1860 s
         fail drop/VDD: 4.2251 % (at most 3), 29.6 mV at u_stage_0.u_ram (226.992, 9.546)
         fail drop/VSS: 3.3037 % (at most 3), 23.1 mV at u_stage_0.u_ram (226.608, 9.546)
   SIGNOFF FAIL bokaro (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is 10 to 15 mV over most of the die and rises to 26 to 30 mV in
the south centre, around and under the two staging RAMs, up to 22 um below
the lowest row of feed points. Sign-off counts 52.5 mW of the 84.7 mW total in
the macros: the specification's 17.2 mW comes on top of the 35.3 mW that
the kit's macro Liberty gives, and each staging RAM carries 5.2 mW from
its Liberty against the 0.6 mW that the specification assumes. Both
misses stand in ``signoff/pending``.

The project's own checks ran after it. The floorplan, scan, SLVT (6.8%),
constraint, clock tree and scan shift checks passed. The four-state check
failed on the routed netlist, as listed in ``signoff/pending``, because
``scan_out[7:1]`` follows chain-end flops that have no reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Checks failed
   * - One wire per macro clock (slack and electrical only)
     - +94.1
     - -5.7
     - slack
   * - Chains, first whole run
     - +146.2
     - +7.3
     - gatesim, equiv, rtl, structure, crossings, power, ir, parasitics,
       record
   * - Nets named apart, second whole run
     - +119.8
     - +7.9
     - ir (4.23% VDD, 3.30% VSS)

In the second run sign-off measured 32.4 ps of clock skew, 6.6 ps of port
skew and 40.5 ps of clock slew at the typical corner. Our clock tree check
measured 43.8 ps of skew and up to 275.8 ps of insertion on ``core_clk`` at
the slow corner, and 10.8 ps and 180.0 ps on ``fabric_clk``. Run with its
skew bar set below the measured figure, on the first chained layout, the
check failed as it should:

::

   FAIL core_clk_skew_slow: 36.9 ps over the bar of 30 ps

The flow from synthesis to GDS takes about 7 minutes on 8 threads, of which
detailed routing takes under a minute and the GDS merge 3. The hand-off
views take 4 minutes.

Not checked
-----------

- Static IR drop stays open. The macros' Liberty power is counted in full
  on top of the specification's figures, and no grid change has been tried.
- The fakeram macros have no layout in the kit and stand as empty cells in
  the GDS, so DRC and LVS see only their LEF pins.
- Timing through the macros rests on their typical-only views and is an
  estimate.
