Sign-off after the second review
================================

The RTL changes of the second review (``reset_cases.rst``) and the new scan
chain ends (``scan_and_xcheck.rst``) took the base through the whole flow
again, on this machine from an empty build folder: ``make gds views`` with
8 threads, then ``signoff run signoff/bokaro.toml --record``. The first run
gave SIGNOFF PASS, the first for the base, but the project's clock-tree
check failed on the same layout. The macro clock fix that followed
(``macro_clock_estimate.rst``) took the layout through the tree step,
routing and a second whole run, which is the base's current sign-off
(``Second run`` below).

First run
---------

::

   PASS  slack        39 of 39 items passed, 1032 s
   PASS  ir           ... drop/VDD | 1.5441 % (at most 3), 10.8 mV at clock_macro_10_0
   PASS  drc          3 of 3 items passed, 2866 s
   PASS  lvs          7 of 7 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 2447 s
   SIGNOFF PASS bokaro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is also the first whole run with the macro Liberty copies, which leave
each macro at the power that the specification assumes for it
(``ir_macro_power.rst``).

Synthesis gave 88,862 cells, 131 more than before, for the fourth reset
synchronizer, the two plain flops in each synchronizer and the packet-open
flags. Global routing ended its first pass with no overflow. Hold repair then
added 3,554 buffers, and the incremental route after it rerouted 57
overflowing tracks. The detailed router finished with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole run and IR run
     - This run
   * - Router setup slack, core_clk / fabric_clk
     - +99.0 / +169.2 ps
     - +85.3 / +204.7 ps
   * - Setup slack at SS, func (sign-off)
     - +119.8 ps
     - +98.7 ps, ``u_table_builder.bld_slot[1]`` to ``bp_consume_valid[1]``
   * - Hold slack, worst (sign-off)
     - +7.9 ps at FF
     - +5.3 ps at FF, ``scan_in[0]`` to a scan input
   * - IR drop, VDD / VSS
     - 1.59% / 1.28% (IR run)
     - 1.54% / 1.26%
   * - Power, workload at TT
     - 84.7 mW, with 35.3 mW of placeholder macro power
     - 49.4 mW, 17.3 mW of it in the macros
   * - Clock skew, port skew
     - 32.4 ps, 6.6 ps
     - 25.1 ps, 6.1 ps
   * - Cell and macro area, utilization
     - 33,612 um2, 56%
     - 33,524 um2, 56.4%
   * - DRC deck markers in rules that stock blocks also break
     - 85,599
     - 86,719, no other marker
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Line and branch coverage
     - 99.5%, 98.4%
     - 99.5%, 98.4%
   * - Workload throughput
     - 4.57 bytes per cycle
     - 4.57 bytes per cycle

The worst setup path moved from the copy engine to the table builder's slot
register, and the slack fell by 21 ps. The two layouts differ in every
placement after the new synchronizer flops, so we read it as placement
noise and made no change for it. The margin at SS is 98.7 ps of the
1,142.8 ps period.

The project's own checks ran after it with ``make check PLACED=6_final``,
on the routed database and netlist. Their lines are below.

Own checks on the first layout
------------------------------

::

   PASS chains_complete, chains_balanced, chain_0 to chain_7
   SLVT 5438 of 105373 cells, 5.2% (limit 28%)
   PASS constraint_matches, timing_setup (func.sdc and shift.sdc)
   core_clk at slow: 21082 sinks, insertion 213.0 to 268.9 ps (mean 257.0), skew 55.8 ps
   FAIL core_clk_skew_slow: 55.8 ps, over the bar of 50 ps
     earliest u_copy.u_hist_7.u_ram/clk, latest u_copy.fetched_q[78]$_DFF_P_/CLK
   fabric_clk at slow: 1124 sinks, insertion 178.6 to 194.2 ps (mean 182.3), skew 15.6 ps
   PASS scan shift through 8 chains, 22176 flops, 17 s
   PASS 6_final core_reset: 14136 core and 16155 fabric edges, 10.8 s
   PASS 6_final fabric_reset: 19021 core and 21738 fabric edges, 12.0 s

The four-state check now passes on the RTL, the synthesized netlist and the
routed netlist, so its pending row is closed.

The clock-tree check fails. The clock pin of history bank 7 is reached
through a chain of three buffers over 171 um from the root net. The tree
step chose that tap at 11.6 ps before the register mean on placement
estimates, but on the extracted routed layout the pin is 44 ps before the
mean, and the core_clk skew over all sinks is 55.8 ps against the plan's bar
of 50 ps. Sign-off's own clock check, which judges register sinks, passed
with 25.1 ps of skew, and every path to and from the bank met setup and
hold. The miss stood in ``signoff/pending`` until the second run. The fix
chooses each macro's tap with the wire model that routing gives the chain.

The first ``make check`` stopped at this failure before the scan and
four-state runs, which were then run with ``make -k scan-sim xcheck``. The
sign-off target now runs the checks with ``-k``, so that every check runs
and reports.

Second run
----------

The tree step now prices the chain wires into the macro clock pins at the
layers that the router gives them (``macro_clock_estimate.rst``). Only the
tree step and the stages after it ran again, with 8 threads, and the router
gave the same figures as the 4-thread trial of the fix: +104.8 / +206.7 ps
of setup and +7.4 ps of hold at FF, one overflowing track on M2 after global
routing and 0 violations after detailed routing. The whole run again gave
SIGNOFF PASS, in 2,900 s:

::

   PASS  slack        39 of 39 items passed, 1064 s
   setup/func/SS 0.11643 ns, u_table_builder.bld_slot[1] to u_table_builder.bp_consume_valid[0]
   hold/func/FF 0.006293 ns, scan_in[0] to u_input_fabric.entry_last[66]/SI
   drop/VDD 1.5454 % (at most 3), drop/VSS 1.2531 %
   SIGNOFF PASS bokaro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack at SS (sign-off)
     - +98.7 ps
     - +116.4 ps
   * - Hold slack at FF (sign-off)
     - +5.3 ps
     - +6.3 ps
   * - IR drop, VDD / VSS
     - 1.54% / 1.26%
     - 1.55% / 1.25%
   * - Power, workload at TT
     - 49.4 mW
     - 49.4 mW
   * - Clock skew and port skew (sign-off, registers)
     - 25.1 ps, 6.1 ps
     - 26.3 ps, 7.1 ps
   * - core_clk skew over all sinks at slow (own check)
     - 55.8 ps, FAIL
     - 29.1 ps
   * - DRC deck markers in rules that stock blocks also break
     - 86,719
     - 86,845, no other marker
   * - Mutants, coverage
     - 26 of 30, 18 of 20; 99.5%, 98.4%
     - the same

``runs/signoff.csv`` holds the second run's figures.

Own checks on the second layout
-------------------------------

``make -k check PLACED=6_final`` passed every check:

::

   PASS chains_complete, chains_balanced, chain_0 to chain_7
   SLVT 5652 of 105425 cells, 5.4% (limit 28%)
   core_clk at slow: 21082 sinks, insertion 236.9 to 265.9 ps (mean 253.0), skew 29.1 ps
   core_clk at fast: 21082 sinks, insertion 135.4 to 161.2 ps (mean 148.3), skew 25.7 ps
   fabric_clk at slow: 1124 sinks, insertion 180.3 to 195.6 ps (mean 183.3), skew 15.3 ps
   PASS scan shift through 8 chains, 22176 flops, 16 s
   PASS 6_final core_reset: 14136 core and 16155 fabric edges, 8.8 s
   PASS 6_final fabric_reset: 19021 core and 21738 fabric edges, 18.0 s

With the sign-off command's PASS, the base is signed off on this layout,
and no row of the base stays in ``signoff/pending``.
