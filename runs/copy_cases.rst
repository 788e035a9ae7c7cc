Copy-engine cases
=================

A further review of the plan raised three faults in the copy engine, each
shown with a case worked through the plan. Our RTL departs from the plan in
the parts concerned, so we ran each case on the RTL as it stands. The cases
are now stimulus in the ``copy_hazards`` and ``ring`` runs, and three new
assertions in ``bk_copy_engine`` cover the first two. The RTL passes all of
them, and nothing but the assertions was changed in it. To show that the
bench would see each fault, we applied a mutation that reproduces it to a
copy of the RTL and ran the bench on that copy.

The cases
---------

Kept row across blocks. In the plan each context keeps the last row it read
under a row tag, and nothing clears the tag when that row is written again.
Suppose a block on context 0 ends with a match that reads row 3, so the tag
is 3. The next block writes 128 literals, which fill rows 0 to 7. Its first
match, at position 128 with distance 80, reads position 48 in row 3. The tag
hits, and the plan copies the first block's bytes. Our RTL loads the kept
register and its tag on every row write of the context, whether the row
comes from a copy commit, a literal that completes the row or a block-end
flush. After the 128 literals the tag is 7.

Literal rows. In the plan a bank is accessed only in cycles booked by the
copy pick, and rows completed by literals book none. Such a row can meet a
copy row on the side's write bus, or a read of its own bank, and a stored
block never books a write at all. Our RTL has one write pipe for every row,
with one push a cycle (``one_push``). A literal or block end takes the row
slot only when no chunk commits a full row in that cycle and the output
queue has room. A literal is taken only while its context is idle with no
chunk in flight. Its row is selected for the bank one cycle after the
push. A match behind it must be loaded, prepared and picked first, so its
read is selected three cycles after that write at the earliest.

Far distances. The case takes the distance in the symbol record as
saturated to 13 bits, so distance 8193 at position 100 would read address
101 instead of 99. Our record carries the distance modulo 4096 with a flag
for 4096 and above, as the unit notes give it, and the copy engine uses the
low 12 bits. The model reads address (position - distance) mod 4096 for
every distance up to 32768.

Stimulus
--------

``copy_hazards`` gains two groups of blocks:

- Kept rows. Each of three first blocks reads row 3 in its last match: 80
  literals and a match of 10 at distance 32, the same with a match of 16
  that ends the block on a row boundary, and 66 literals with a match of 6
  at distance 4 (a repeating chunk that reads row 3). Each is followed by
  one of four second blocks that rewrite row 3 and read it back with matches
  at position 128 (distance 80) and 144 (distance 77). The second block
  writes row 3 with literals (128 literals), with copy chunks (48 literals
  and a copy of 80 at distance 48), with a stored block of 128 bytes, or
  with its end flush (56 literals). In the last case a third block reads row
  3 across the ring at distance 4048. Each of the 12 pairs runs on one
  context of each side (0 and 5, or 2 and 7), with fixed and dynamic codes.
- Literal rows. A stored 4096-byte block (256 literal rows) runs on contexts
  0 and 4, beside six blocks of length-258 matches on contexts 1 and 5. A
  block of matches right behind a row-completing literal, at distances from
  1 up to the whole output so far, runs on contexts 2 (fixed) and 6
  (dynamic). Stored segments that end on a row, each followed by a match in
  a fixed block, run on contexts 3 and 7.

``ring`` gains one block for each of the distances 4095, 4096, 4097, 4100,
4196, 4197, 8191, 8192, 8193, 8293, 12288, 12289, 16384, 16385, 24577, 32767
and 32768. Each block has 100 literals and a match of 20 at that distance,
so the match starts at position 100. Every distance runs on one context of
each side, once with fixed and once with dynamic codes, after a 4 KB block
on the same context. zlib gives the expected output from the same tokens
with every distance folded into 1 to 4096, with the ring as its preset
dictionary, and the model agrees.

.. list-table::
   :header-rows: 1

   * - Run
     - Blocks before / after
     - Simulated time before / after
     - Verilator wall time after
   * - ``copy_hazards``
     - 17 / 89
     - 17 / 45 us
     - 1.7 s
   * - ``ring``
     - 28 / 62
     - 31 / 38 us
     - 1.4 s

The twelve runs take about 15 s of wall time together.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Assertion
     - Holds when
   * - ``kept_write_data``
     - A row of context c in the first write stage whose row is the kept
       tag of c is also in the kept register of c
   * - ``kept_write_tag``
     - A row of context c in the first write stage, with no chunk of c in
       flight, is the kept tag of c
   * - ``row_to_bank``
     - A row of context c in the first write stage is on the write enable
       and address of bank c, and on the write data of its side, one cycle
       later

The existing ``one_access`` (no read and write of one bank in a cycle),
``one_push`` and the scheduler's ``slot_credit`` also bear on these cases.

Mutations
---------

Each mutation was applied to a copy of the RTL, once with the new
assertions and once without them. The bench ran in Verilator on three sets
of case files: the new ones, the added blocks alone, and the previous ones.
Verilator stops at the first failed assertion, and the bench stops at the
first wrong beat.

.. list-table::
   :header-rows: 1

   * - Mutation
     - With the new assertions
     - Without them
   * - M1: row-completing literals and the end flush leave the kept tag and
       register as they were
     - ``kept_write_tag`` fails at 415 ns. With only ``kept_write_data``,
       it fails at 8,840 ns on context 5, when the second block writes row
       3 under the first block's tag
     - ``copy_hazards`` fails at byte 128 of the first pair's second block
       on context 5, with the first block's bytes 48 to 63. The previous
       ``copy_hazards`` passes, and the previous ``ring`` fails in its
       block that reaches before the block start
   * - M5a: the literal side takes the row slot while a chunk commits a full
       row
     - ``one_push`` fails
     - ``one_push`` fails. With no assertions in the copy engine and
       scheduler, every set fails on a data beat
   * - M5b: literal and block-end rows reach the bank three cycles after the
       first write stage
     - ``row_to_bank`` fails at 416 ns
     - ``one_access`` fails. With no assertions, every set fails on a data
       beat
   * - M5c: the literal side does not wait for room in the output queue
     - ``slot_credit`` fails
     - ``slot_credit`` fails. With no assertions, ``copy_hazards`` and
       ``ring`` pass, since their output is never stalled, and
       ``backpressure`` fails on a data beat
   * - M6: the decode pipeline saturates the distance to 13 bits
     - ``ring`` fails
     - The same. The previous ``ring`` fails in its block that reaches
       before the block start, and the added blocks alone fail at distance
       8192 on context 2

Lines from the M1 runs, the first with the new assertions:

::

   %Error: bk_copy_engine.sv:368: Assertion failed in bokaro_tb.dut.u_copy.g_ctx[0].kept_write_tag: 'assert' failed.
   BENCH FAIL copy_hazards: beat 267 of context 5: expected ctx 5 tlast 0 tkeep ffff
     tdata 45cc3575cf6c9f0da1b92ff63d51f99f, got ctx 5 tlast 0 tkeep ffff
     tdata b09407dfa6867d2e69f4a84935508f82 (core cycle 8106, 9262.771 ns)

and from M6 on the added blocks alone:

::

   BENCH FAIL ring: beat 290 of context 2: expected ctx 2 tlast 0 tkeep ffff
     tdata 32343632372e30323a37347330363d64, got ctx 2 tlast 0 tkeep ffff
     tdata 3932343632372e30323a373430363d64 (core cycle 10755, 12290.048 ns)

The beat that M6 gives is the expected one shifted by a byte, read one
address ahead. In the four-state simulator the new assertions fail under M1
and M5b as they do in Verilator.

Result
------

Sign-off's lock, design and bench checks pass with the new cases and
assertions:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  bench        16 of 16 items passed, 122 s

Not run, and open:

- The port traces of ``copy_hazards`` and ``ring`` change with the new
  stimulus and were not recorded again, so ``make trace-compare`` fails on
  these two runs until they are.
- In the four-state simulator both runs print BENCH PASS but exit 1. Every
  one of the design's 33 concurrent assertions fails once at 377 ps, before
  the first reset has acted. The new assertions are not among them. The
  same failures occur without these changes, from commit ``07fc30b`` on.
- Mutants and coverage were not run.
