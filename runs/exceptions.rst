Timing exceptions after the copy width change
=============================================

Sign-off counts, for every path exception of the SDC, the endpoints that
the exception reaches in the mode that it belongs to, and reports their sum
as ``excepted_endpoints``. With the parameterized copy engine that figure rose
from 1,310 to 1,854 while the constraints stayed the same and the number of
timed endpoints stayed 91,847. The release record (Release run, Base) left
the cause open. We traced it on the routed netlists of both revisions.

Cause
-----

All 544 added endpoints fall under the reset pair of ``constraints/func.sdc``
(lines 60 and 61), which bounds both reset pins at 1,000 ps and cuts their
hold. Each line now reaches 272 more endpoints, and sign-off counts each line
alone, so 272 endpoints give 544. Every other exception reaches exactly the
same pins as before.

The pair reaches far more than its comment says. In the test-mode bypass of
``u_core_flush_sync`` the output is ``test_mode ? ~rst_n_in : ~settle_n[1]``.
Synthesis builds one of the two gates that drive ``core_flush`` as an OA222
with the product (~t + R)(t + S)(R + S), where R is the combined reset and S
the synchronizer's output (``_109397_`` in the release netlist, ``_101929_``
in the earlier one). The third pair is redundant and has no test_mode input,
so the case analysis on test_mode does not block R there. The timer then
finds a path from both reset pins into every register whose data input lies
in the fanout of that gate. The same cell already explained the reset
entry of the crossing search (Resets and input framing, Reset assertion).

How synthesis shares the loads of ``core_flush`` between that OA222 and the
OAI21 that test_mode does block is its own choice. In the earlier netlist the
OA222 reached 478 data pins. After the copy engine was synthesized again with
the parameter it reaches 750. 293 pins were added and 21 dropped, and 280
of the added ones hold the per-context state of the copy engine. On both
netlists the data pins under the pair are exactly the registers in the fanout
of the OA222. The crossing search shows the same shift, since its reset entry
went from 968 to 1,512 crossings (again twice 272).

.. list-table:: Endpoints of the reset pair, by register group (per line)
   :header-rows: 1

   * - Register group
     - Earlier netlist
     - Release netlist
   * - ``u_copy.g_ctx[*].position_q``
     - 17
     - 104
   * - ``u_copy.g_ctx[*].kept_tag_q``
     - 0
     - 64
   * - ``u_copy.g_ctx[*].source_address_q``
     - 48
     - 96
   * - ``u_copy.g_ctx[*].remain_q``
     - 36
     - 72
   * - ``u_copy.g_ctx[*].distance_q``, ``rotation_q``
     - 32
     - 48
   * - ``u_copy.g_ctx[*].state_q``, ``kept_valid_q``, ``replicate_q``
     - 11
     - 32
   * - other ``u_copy`` registers (``chunk_3_q``, ``chunk_4_q``, ``count_q``, ``source_row_q`` and the per-context flags)
     - 224
     - 225
   * - ``u_input_core`` read pointers, arbiters and flags
     - 94
     - 101
   * - ``g_pipe[*].u_pipe`` (``end_code``, ``state``, ``distance_slot``)
     - 16
     - 8
   * - Data pins in all
     - 478
     - 750
   * - Clear pins of the reset synchronizers (``RESETN``)
     - 8
     - 8
   * - Inputs of the bypass gates at which test_mode stops the reset
     - 5
     - 5
   * - Endpoints in all
     - 491
     - 763

Do the reasons cover them
-------------------------

The reason above the pair says that both resets reach only the clear pins of
the reset synchronizers. That holds for 8 of the 763 endpoints. None of the
293 added data pins is a clear pin, nor were the 478 data pins and the 5
bypass gate inputs that the pair already reached before the change. The
comment was wrong on both netlists, and the change only made it show.

The extra paths are false in functional mode. With t low the OA222 gives S
whatever R does: when S is 1 every pair is true through its t or S input,
and when S is 0 the second pair holds the output low. In either case the
cell's output is held through transistors whose gates are t and S alone, so
a change of R gives no glitch at the registers either. The pair relaxes no
register to register check, because it only names paths that start at the
reset pins. Nothing in the design is timed wrongly, but the reason is wrong,
and the excepted count will move with every synthesis as long as the OA222
form exists.

The clock crossing exceptions reach what their reason states, in both modes
and on both netlists: 42 endpoints from fabric_clk to core_clk (the 40 first
flops of the write pointer synchronizers and ``capture_last`` and
``capture_err``, read under the synchronized pointers) and 40 from core_clk
to fabric_clk (the read pointer synchronizers). The case analyses name no
endpoints, and sign-off does not count them in the figure. Their reasons hold
logically. For the reset pins the OA222 is the only place where the timer
does not follow the test_mode constant.

.. list-table:: Exceptions and the endpoints that each reaches (SS, own count)
   :header-rows: 1

   * - Line
     - Exception
     - Earlier netlist
     - Release netlist
   * - func 11, 12
     - ``set_case_analysis 0`` on scan_en and test_mode
     - not counted
     - not counted
   * - func 60
     - ``set_max_delay 1000`` from the reset pins
     - 491
     - 763
   * - func 61
     - ``set_false_path -hold`` from the reset pins
     - 491
     - 763
   * - func 68, shift 51
     - ``set_max_delay 1000`` fabric_clk to core_clk
     - 42, 42
     - 42, 42
   * - func 69, shift 52
     - ``set_max_delay 1000`` core_clk to fabric_clk
     - 40, 40
     - 40, 40
   * - func 70, shift 53
     - ``set_false_path -hold`` fabric_clk to core_clk
     - 42, 42
     - 42, 42
   * - func 71, shift 54
     - ``set_false_path -hold`` core_clk to fabric_clk
     - 40, 40
     - 40, 40
   * - shift 12 to 15
     - ``set_case_analysis 1`` on scan_en, test_mode and both resets
     - not counted
     - not counted
   * - all
     - Sum (``excepted_endpoints``)
     - 1,310
     - 1,854

Both sums equal sign-off's own figures, and its timing audit of each run
(``covers`` rows of the SS audit in func and shift) gives the same count for
every line.

Fix
---

The reset pair is split so that each part has a reason that is true of
what it reaches. This is a change to the functional constraints, so it
rebuilds the base from synthesis. The text first proposed, in place of
lines 56 to 61, was:

::

   # RESETS
   # Both resets are asserted asynchronously and clear the first two flops of each
   # reset synchronizer, the only flops with an asynchronous clear. The bound keeps
   # their release within one fabric period, and hold has no meaning for an
   # asynchronous edge.
   set resets [get_ports {core_rst_n fabric_rst_n}]
   set_max_delay 1000.0 -ignore_clock_latency -from $resets -to [all_registers -async_pins]
   set_false_path -hold -from $resets -to [all_registers -async_pins]

   # With test_mode low no reset pin can change a register's data input, but
   # synthesis builds part of the core_flush bypass as an OA222 whose third pair
   # (reset or synchronizer output) test_mode does not gate. The timer follows it
   # into every register behind that gate. These paths carry no transition in
   # functional mode and keep the same bound, so that no input is left unbounded.
   # The list also holds the clear pins, with the same values as above.
   set_max_delay 1000.0 -ignore_clock_latency -from $resets -to [all_registers -data_pins]
   set_false_path -hold -from $resets -to [all_registers -data_pins]

We timed this text with our own count on both netlists. The first pair
reaches the 8 clear pins and nothing else. The second reaches 758 endpoints
on the release netlist (750 data pins and the 8 clear pins, which the timer
lists among the data pins) and 486 on the earlier one. The 5 bypass gate
inputs fall under neither pair, and no path from a reset pin is left
unconstrained with either SDC. On the release netlist sign-off would then
report 18 exceptions and 1,860 excepted endpoints, so ``runs/signoff.csv``
needs ``--record`` once more. Later changes in the count then show in the
second pair alone.

The paths themselves would go only if the bypass were kept as one cell, for
example a multiplexer behind a wrapper, as the clock gates are. That is an
RTL change after freeze, and we do not propose it for this revision.

What we ran
-----------

The release run's sign-off folder and the routed base of the release were
read, not changed. A sign-off run of the earlier netlist (the RTL before
``2056bc2``, 88,862 cells, SIGNOFF PASS, ``excepted_endpoints`` 1,310)
survives in a scratch build folder, and we used its exported layout and
parasitics as they were. No synthesis or layout was run.

- ``grep -P '^covers\t' timing/{func,shift}/SS/audit.tsv`` in both sign-off
  folders, for sign-off's own count per line.
- An own OpenROAD script per mode and netlist, one thread each:

  ::

     openroad -no_splash -no_init -threads 1 -exit count.tcl

  It reads the SS Liberty (with sign-off's sequential copies), the exported
  ``final.odb`` and the SS SPEF of the run, sources the SDC with every path
  exception held back, applies the delay limits, and for each exception lists
  the end pins of ``find_timing_paths -path_delay min_max`` with the
  exception's own ``-from``, ``-through`` and ``-to``. It then applies the
  false paths and lists the unconstrained ends of paths from the reset pins.
- ``find_timing_paths`` from the reset pins to three endpoints on each
  netlist (``position_q``, ``kept_tag_q`` and ``chunk_3_q`` on the release
  one, ``end_code``, ``chunk_3_q`` and ``source_row_q`` on the earlier one),
  printed pin by pin. Every path runs through pin ``C1`` of the OA222.
- A forward walk of the gate netlist (``final.v``) from each gate driven by
  the synchronizer's output, which gave 750 and 478 data pins behind the
  OA222 and 2,270 behind the OAI21 of the release netlist.
- The same count with the proposed SDC on both netlists. The query for
  unconstrained paths from the reset pins gives 0 ends with the current and
  with the proposed SDC. With the reset pair taken out, as a bad input, it
  gives 1,526 (the 763 endpoints, at max and min). The timer's own
  ``check_timing`` list of unconstrained endpoints is empty in all three
  cases, so it can't tell them apart.

The committed ``constraints/func.sdc`` has this split with shorter
comments. Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks on it,
run on the routed base of the working build before the base was rebuilt
(``signoff run signoff/bokaro.toml --only sdc,constrained,exceptions`` in a
scratch copy with the new SDC), passed with the count predicted above:

::

   PASS  exceptions   3 of 3 items passed, 1757 s
   PASS  constrained  19 of 19 items passed, 1757 s
   PASS  sdc          23 of 23 items passed, 1758 s
   figures: timed_endpoints=91842 exceptions=18 excepted_endpoints=1860 max_delays_ns=1

Synthesis reads the new lines, and its netlist changed with them: 90,027
cells against 89,391, with the same 22,184 registers. The whole base was
laid out again from it, and its router slack on core_clk went from +99.5 ps
to +46.2 ps, at ``u_table_builder.count_q`` where synthesis now puts its
latest path. The release run of 1.1 signed off that base
(``runs/release.rst``). There sign-off counted 18 exceptions and 972
excepted endpoints (982 in the ECO revision), because this synthesis hangs
fewer registers on the branch of the bypass that the second pair covers.
Sign-off's audit of that run (``covers`` rows, func at SS) gives 8
endpoints to each line of the first pair, the clear pins alone, and 314 to
each line of the second (306 data pins and the 8 clear pins again).

Reset bypass as one cell (release 1.2)
--------------------------------------

The second reset pair existed only because synthesis merged the test-mode
bypass of ``core_flush`` into an OA222 with a consensus term that
``test_mode`` does not block. Release 1.2 keeps the bypass of every reset
synchronizer as one instantiated AO22 in a wrapper (``rtl/bk_test_mux.sv``),
as the clock gates keep their ICG: one term is ``test_mode`` and the reset
input, the other the inverted ``test_mode`` and the synchronizer's output.
Case analysis with ``test_mode`` low then stops the reset input at the cell,
and synthesis has no gate to merge it into.

On the placed base of 1.2, with the SDC less the second pair, the timer
found 16 paths from the reset pins to ``all_registers -data_pins``, all of
them ending on the ``RESETN`` pins of the eight first-stage flops (the
query's pin list holds them), and none on a ``D`` or ``SI`` pin. The pair
was removed. The reset crossing is now declared with the ``reset`` scheme,
which sign-off checks on the netlist (12 crossings), where before it was
taken as ``other`` on its reason.

Sign-off's whole run of base 1.2 (``runs/base_spares.rst``) counted:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, func and shift at SS)
     - Release 1.1
     - Base 1.2
   * - Exceptions
     - 18
     - 16
   * - Excepted endpoints
     - 972
     - 344
   * - First reset pair (clear pins), each line
     - 8
     - 8
   * - Second reset pair (data pins), each line
     - 314
     - removed
   * - Clock crossings, four lines in each mode
     - 42, 40, 42, 40
     - 42, 40, 42, 40
   * - Timed endpoints
     - 91,842
     - 91,982

The benches, the port traces (12 of 12 the same as the freeze traces), the
four-state and scan shift checks, the equivalence proofs and sign-off's
crossings ran again on the new RTL with the base of 1.2, and the runs are
listed in ``runs/base_spares.rst``. The simulations of the RTL needed the
kit's AO cell models beside the ICG model, which ``scripts/bench_sources.py``
now adds.

Not checked
-----------

- Sign-off was run on the new SDC only with the layout of the earlier
  synthesis and in the release run, not on a third netlist.
- Only the SS corner was counted, as sign-off's audit does. Exceptions do not
  depend on the corner.
- Why synthesis put the copy engine's context registers on the OA222 branch
  was not traced further than the netlists.
