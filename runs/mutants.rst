Mutants
=======

Sign-off's mutant check was run alone on the RTL and the twelve bench runs.
The first run caught 25 of the 30 mutants of the draw over all modules,
one short of the 26 needed, and 16 of the 20 in control logic:

::

   FAIL  mutants      1 of 2 items passed, 405 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Each survivor was applied by hand to a copy of the RTL, and its effect
traced back to an input sequence. Three of them change output data, and
new cases in the generator now catch them:

- Survivor 4 clears bit 2 of the 12-bit distance code's index offset on
  pipeline 0. No case used a 12-bit distance code whose offset has that
  bit set, since the existing 15-bit ladder has an offset of 27 there. A
  distance code with one code of every length from 1 to 15 has an offset
  of 13, and ``block_types`` now decodes such a block on contexts 1 and 5.
- Survivor 7 never takes a dropped beat of context 0 off its room count.
  The framing run dropped at most three beats in a packet, which only
  lowers the room for a while. Twelve dropped beats in one packet leave
  the count above the room threshold for good, so ``framing`` now hangs on
  the mutant. The case runs on contexts 0 and 5.
- Survivor 107 never loads ``dist_single``, so a distance code whose weight
  is one half passes as the allowed single one-bit code. ``errors`` now
  holds distance codes of lengths (2, 2) and (2, 3, 3) and a literal/length
  code of lengths (2, 2), each of which must end with code 3.

The second run:

::

   PASS  mutants      2 of 2 items passed, 346 s

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time
   * - Before the new cases
     - 25 of 30
     - 16 of 20
     - 405 s
   * - After
     - 27 of 30
     - 17 of 20
     - 346 s

The bench check passed with the new cases (16 of 16 items, 43 s).

Timing and order survivors
--------------------------

Four survivors of the second run left every data beat, record beat and
per-context order as it was, and changed only when or in which order beats
appeared: 6, 23, 91 and 102. We held each one against the interface
specification (Bokaro-INFL interface) and either checked the behaviour that
it specifies or stated there that the behaviour is free. The RTL and the
draw were left alone. Each mutant was applied by hand to a copy of the RTL
and all twelve runs were built and run on it in Verilator as sign-off runs
them.

- Survivor 91 lets the fabric flush synchronizer release one edge early.
  Since the reset synchronizers gained their settling flops, the interface
  (Resets) gives the sixth ``fabric_clk`` edge after the later reset rises
  as the earliest at which ``s_axis_tready`` and ``s_axis_room`` may rise.
  The bench already checks that edge, and every run fails on the mutant at
  the first reset.
- Survivor 23 keeps context 3 off the steady path, so each 16-byte chunk of
  an aligned match takes three cycles instead of two. The interface said
  nothing about the copy rate. A lone long match is what a host can time of
  the copy engine, so the interface (Copy rate) now specifies it for both
  copy widths. Each whole data beat of a match whose source starts on a
  history row, in a block packet that runs alone, must follow the one
  before within 32 / W ``core_clk`` cycles, which is 2 at W = 16 and 4 at
  W = 8.
- Survivors 6 and 102 change the order in which contexts are served: the
  round-robin pointer of pipeline 1's picker keeps its value through a
  reset, and the literal picker of side 1 keeps a fixed priority. Both
  orders serve every context, and the only effect at the ports is the order
  of beats of different contexts, which was already free. We do not expect
  a host to rely on it, so the interface (Ordering) now says that the order
  at each decode pipeline, the copy engine and each side's row path is
  free, also just after a reset. Both stay survivors.

The rate check needs packets that run alone, which the source could not
send. A descriptor word in the case files now carries a mark bit, and the
source starts a marked packet only when every packet sent before it has
completed, and starts no other packet until it completes. The generator
marks the expected data beats that the aligned match writes whole, and the
bench takes the copy width from ``+copy_width`` (16 by default). The
``copy_hazards`` run ends with one such block per context: a 258-byte match
at distances 16, 100, 37, 32, 250, 17, 63 and 48, so its destination starts
at offsets 0, 4, 5, 0, 10, 1, 15 and 0 of a row. On the RTL every marked
beat follows the one before in exactly 2 cycles, for example:

::

   BENCH INFO context 3 sent 16 rows of an aligned match in 30 cycles

With survivor 23 applied by hand the run fails at the second row:

::

   BENCH FAIL copy_hazards: row 1 of an aligned match on context 3 came 3 cycles after the row before, more than 2 at a copy width of 16 (core cycle 60332, 68946.644 ns)

and with survivor 91 every run fails at its first reset, as here:

::

   BENCH FAIL config: s_axis_tready 1 s_axis_room ff at fabric edge 6 after the reset ended (core cycle 29, 32.811 ns)

Survivors 6 and 102, applied the same way, pass all twelve runs. The new
checks were also seen to fail on bad input: ``+copy_width=12`` is refused,
the ``copy_hazards`` run fails on its earlier case files, which hold no
marked beats, and marked cases fail in a run with random
``m_axis_tready``.

Chunk straddle cases
--------------------

The same run now also holds matches that cross 8-byte chunk and 16-byte row
edges. Every distance of 1, 7, 8, 9, 15, 16, 17 and 100 meets every length
from 3 to 18 and 258 at each of the 16 destination offsets in a row, which
gives every source offset as well (2,176 matches in 18 blocks on all eight
contexts). Runs of twelve 258-byte matches at distances 1, 8, 9, 16 and
100 follow on both sides. The expected output comes from the reference
model, and the generator checks each block against zlib. The RTL passes
them.

Sign-off allows twelve bench runs, and the design already has twelve, so
the new cases could not go into a run of their own. They are appended to
``copy_hazards``, and the other eleven runs' case files are unchanged. The
port traces of those eleven runs are the same as before in the four-state
simulator. The trace of ``copy_hazards`` is the same up to core edge
14,000, where the appended packets start, and differs after it (39,025 core
edges before, 64,434 now), so its frozen trace has to be recorded again.

Third run
---------

Sign-off's bench, coverage and mutant checks were run on the RTL with these
cases (``--only design,bench,coverage,mutants``). The mutant numbers are
those of sign-off's own draw. Survivors 6, 23, 25, 91, 98 and 102 name the
same changes as in the second run. Number 15 is a survivor that the second
run did not have, in the test-mode bypass of the reset synchronizer, whose
statement was rewritten when the synchronizers gained their settling flops.

::

   PASS  bench        16 of 16 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 575 s
           all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - Lines covered
     - not recorded
     - 99.51 % (1,616 of 1,624)
   * - Branches covered
     - not recorded
     - 98.44 % (756 of 768)
   * - Processor time of the twelve runs
     - not recorded
     - 16.0 s
   * - ``copy_hazards`` run, processor time
     - 1.3 s
     - 2.6 s

Survivor 23 is now caught by ``copy_hazards`` and survivor 91 by every run,
which ``config`` shows first. Survivor 15 takes the place of 23 among all
modules, so that count stays at 27. The whole run took 9 min 41 s. We did
not run the lock check or the gate-level runs, and the frozen trace of
``copy_hazards`` was not recorded again.

Survivors left
--------------

The release run (``runs/release.rst``), on the RTL with the parameterized
copy engine, caught 27 of 30 and 18 of 20, and its survivors are the five
below. Its draw numbers the lit_row mutant 24, one lower than before, and
the other four as before.

None of the five remaining survivors changes a data beat, a record beat or
their order within a context.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no check catches it
   * - 6
     - The round-robin pointer of pipeline 1's picker is not reset
     - The order in which contexts are served is free (interface,
       Ordering). The pointer only orders parked contexts, and it starts
       from all ones, the reset value, so it differs only after a reset in
       mid-traffic. A four-state run starts it unknown, and every run then
       hangs.
   * - 15
     - The test-mode bypass of the core flush synchronizer gives a constant
       instead of the inverted reset pin
     - ``test_mode`` is held low in functional use, and the bench ties it
       low, so the bypass is never selected.
   * - 24 (25 before the copy width became a parameter)
     - Bit 4 of ``lit_row + 1`` is cleared in the compare for symbol 22
     - The compare is gated by ``lit_mask[14]``. A write covers at most
       seven lengths starting at lane ``wr_pos[2:0]``, so mask bits 14 and
       15 are never set, and no input reaches the mutant.
   * - 98
     - Slot 0 of pipeline 1 takes the undefined flag of whichever slot
       parks
     - A park writes an undefined flag only when stage 4 finds no code, and
       only an end-of-block-only code has undefined codes. Its prime parks
       only when a framing error lands in the two cycles before stage 3, and
       context 4 would then have to be parked and be picked before any other
       park. No case can hold that timing.
   * - 102
     - The literal picker of side 1 keeps a fixed priority
     - The order in which contexts are served is free (interface,
       Ordering). Each context of a side gives at most one record in four
       cycles, and the side merges one a cycle, so no context starves.
