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

Survivors left
--------------

None of the six remaining survivors changes a data beat, a record beat or
their order within a context. Each hand-made copy passes all twelve runs,
and the port traces of ``make trace-compare`` show what changes instead.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no beat differs
   * - 6
     - The round-robin pointer of pipeline 1's picker is not reset
     - The pointer only orders parked contexts. The check starts from all
       ones, which is the reset value, so it differs only after a reset in
       mid-traffic and then changes the order in which contexts issue. A
       four-state run starts it unknown, and every run then hangs.
   * - 23
     - Context 3 never takes the steady path for an aligned source
     - The general path copies the same bytes and takes one more cycle per
       chunk. Traces differ in 9 of the 12 runs.
   * - 25
     - Bit 4 of ``lit_row + 1`` is cleared in the compare for symbol 22
     - The compare is gated by ``lit_mask[14]``. A write covers at most
       seven lengths starting at lane ``wr_pos[2:0]``, so mask bits 14 and
       15 are never set, and no input reaches the mutant.
   * - 91
     - The fabric flush synchronizer releases after one edge
     - ``s_axis_tready`` and ``s_axis_room`` rise one ``fabric_clk`` edge
       earlier after each reset, still later than the three edges that the
       interface requires. Traces differ in every run.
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
     - Each context of a side gives at most one record in four cycles, and
       the side merges one a cycle, so no context starves. Only the order of
       merges across contexts changes. Traces differ in every run.

Not checked: whether survivors 6, 23, 91 and 102 could be caught by a
cycle-exact comparison inside the bench, which would need the bench to read
the port traces.
