Crossing search
===============

Sign-off's crossing check was run alone on the detailed placement, with
the placed DEF standing in for the routed one, to try the
``[[crossing]]`` entries before routing. The first run failed three
items:

::

   fail qualified/u_input_fabric.entry_last*: u_stage_0.u_ram, u_stage_1.u_ram: matches no crossing that an earlier entry has not taken
   fail other/core_rst_n: core_rst_n, fabric_rst_n: matches no crossing that an earlier entry has not taken
   fail reset/core_rst_n: fabric_rst_n to g_pipe[0].u_pipe.busy[0]: stage 1 of 2 (g_pipe[0].u_pipe.busy[0]) must feed one flip-flop of its own clock and nothing else ... and 521 more
   note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
   note: mode shift only shifts scan chains, and was not searched

Cause and fix
-------------

- The staging RAM words cross inside the two-clock macros, which the
  search does not see, so naming the RAMs matched nothing. They were taken
  out of the qualified entry, and the entry flags stay in it.
- Shift mode is not searched, so the entry for the resets in shift mode
  matched nothing. It was removed.
- The reset item is a fault of the reset scheme, not of the entries.
  ``bk_reset_sync`` asserts its output through the clear of its flops, and
  every other flop takes ``core_flush`` or ``fabric_flush`` on its D input.
  The raw ports therefore reach the D pins of 1,148 core flops (575 from
  ``core_rst_n``, 573 from ``fabric_rst_n``) and 4 fabric flops without a
  synchronizer, for example:

  ::

     fabric_rst_n (in) -> load_slew9946 -> ... -> _104682_ (NAND2) -> _104683_ (INV)
       -> _118145_ (OA222) -> ... -> g_pipe[0].u_pipe.busy[0]/D

  It stays open. Either the assertion becomes synchronous in both domains,
  which moves the reset sequence of the interface by a cycle, or the resets
  are listed with a written reason that the reset holds for more than two
  edges after an asynchronous assertion.

.. list-table::
   :header-rows: 1

   * - Run
     - Items passed
     - Failed
   * - First entries
     - 3 of 6
     - qualified, other, reset
   * - Entries fixed
     - 4 of 5
     - reset

Not run: the crossing check on the routed netlist, which is the one
sign-off judges.
