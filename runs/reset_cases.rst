Resets and input framing
========================

Three cases from the review of the reset and input plan were worked
through on the RTL. For each we first wrote the test that shows it and ran
it on the design as it stood, then fixed the design where it failed. Every
run below is the bench on the RTL in Verilator, built as sign-off builds
it, unless it says otherwise.

Core reset in mid-packet
------------------------

A core reset alone also resets the fabric side of the input unit, and its
framing state came out of reset expecting a descriptor. The source is not
reset by ``core_rst_n``. It holds its offered beat and then sends the rest
of every packet that it had open, and the design parsed those beats as new
packets.

The bench's source used to drop its open packets during any reset, which
is what a source does only when it is reset itself. It now shares
``fabric_rst_n`` alone and carries its open packets through a core reset.
The ``core_reset`` run also resets the core twice with a packet held
open after 50 beats:

- in a long block of the cases (106 beats, context 3, since context 2's
  long block had started by then)
- in a stored block that the bench builds on context 2, whose 51st to
  53rd beats read as a configuration packet that writes 16 to OUT_LIMIT
  and reads it back. A small stored block and a read of OUT_LIMIT,
  BLOCKS, ERRORS and ID follow, which must return 4096, 1, 0 and the ID.

On the old design the run fails at its first reset, with a completion
whose tag is compressed data:

::

   BENCH FAIL core_reset: output of packet 1 before it was sent: ctx 6 tlast 1 tkeep ffff tdata 00000000000000003a94f74c00000101 (core cycle 7474, 8540.521 ns)

With the earlier resets left out in a local copy of the bench, the two new
resets fail on their own. In the first, held in context 2's first block,
the false beat is a configuration response on context 6, whose open packet
also went on after the reset. The second is the response of the read,
marked with status 3, after the write to OUT_LIMIT had run:

::

   BENCH FAIL core_reset: output of packet 1 before it was sent: ctx 6 tlast 1 tkeep ffff tdata 00000000000000000000000000730102 (core cycle 3271, 3737.333 ns)
   BENCH FAIL core_reset: beat 631 of context 2: expected ctx 2 tlast 0 tkeep ffff tdata e6c19c77522d08e3be99744f2a05e0bb, got ctx 2 tlast 1 tkeep ffff tdata 00000000000000000000000000010302 (core cycle 19114, 21842.713 ns)

The fix keeps one flag per context in ``bk_input_fabric``, set by a beat
taken at the port with TLAST low and cleared by one with TLAST high. A new
synchronizer, ``u_fabric_rst_sync``, clears the flags on ``fabric_rst_n``
alone. The framing state leaves reset in a new mode for every context
whose flag is set, which drops beats up to TLAST, publishes no pointer and
still takes the dropped beats off the room count. The interface states
what the source does in each reset, and the model's framer drops the same
beats after a core reset.

The simulator then showed one more way to lose framing. The bench's
source had kept TVALID high while ``fabric_rst_n`` was low, offering its
next descriptor. In ``pointer_sweep``, whose random draws differ in the
simulator, a fabric reset held for two edges ended before it acted, and
the descriptor was taken at the edge at which it did. The source went on
with that packet while the design had discarded the descriptor and
cleared the flag:

::

   BENCH FAIL pointer_sweep: beat 61 of context 1: expected ctx 1 tlast 0 tkeep ffff tdata 36383430382e38333a33333a39300a33, got ctx 1 tlast 1 tkeep ffff tdata 000000000000000000000000002e0302 (core cycle 12417, 14189.382 ns)

A source in reset must keep TVALID low, as AXI4-Stream requires, and the
bench's source now does. Its first beat after the reset is then taken at
the second edge after ``fabric_rst_n`` rises at the earliest. The input
unit's reset acts at the third edge after the fall, or the fourth when the
synchronizer takes the fall late, so ``fabric_rst_n`` must now be held for
three ``fabric_clk`` cycles. ``core_rst_n`` keeps its minimum of two
cycles of each clock, since the source runs through it.

Interleaving source that ignores the room flags
-----------------------------------------------

The design was left alone here. The interface now says that a source that
sends a beat of one context while a packet of another is open must follow
``s_axis_room``, and that only a source sending whole packets may ignore
it. The bench checks that every beat taken while another context's packet
is open is at most the fourth after its room flag fell. The ``+interleave``
plusarg makes the ``whole_packets`` source open each packet with two beats
before it sends the one before it whole, still ignoring the flags:

::

   BENCH FAIL whole_packets: source sent a fifth beat of context 1 after s_axis_room fell, with a packet of context 2 open (core cycle 5631, 6434.811 ns)

With the check taken out of a local copy, the same source hangs the block,
as the case said:

::

   BENCH FAIL whole_packets: no output for 20000 core cycles, open: ctx 0 (257 of 514 beats out, 1 of 2 packets in) ctx 1 (0 of 514 beats out, 0 of 2 packets in) ...

Without the plusarg ``whole_packets`` passes with the same figure as
before, 0.715 bytes per cycle.

Reset assertion
---------------

Each ``bk_reset_sync`` drove its output from the two flops with an
asynchronous clear, and every other flop takes that output on D, so a
reset could fall inside a flop's setup window beside live logic. RTL
simulation has no metastability, so the test is an assertion in
``bk_reset_sync`` that its output changes only in a time step in which its
clock rises. On the old design it fires at the first reset in
mid-traffic:

::

   [8486000] %Error: bk_reset_sync.sv:30: Assertion failed in bokaro_tb.dut.u_fabric_flush_sync.high_phase: reset output changed while its clock was high

``fabric_reset`` fails at 8,344 ns and ``pointer_sweep`` at 163 ns in the
same way. The other runs reset only before the first clock edge.

Two plain flops now take the synchronizer's output again and drive the
reset. The ports follow a reset two edges later than before:

.. list-table::
   :header-rows: 1

   * - Event, counted from the first edge after the pin changes
     - Before
     - After
   * - ``s_axis_tready`` and ``s_axis_room`` fall after either reset falls
     - 1st ``fabric_clk`` edge
     - 3rd
   * - ``m_axis_tvalid`` falls after ``core_rst_n`` falls
     - 1st ``core_clk`` edge
     - 3rd
   * - ``s_axis_tready`` and ``s_axis_room`` rise after both resets rise
     - 4th ``fabric_clk`` edge
     - 6th

With the old figures the bench fails on the fixed design, and with each new
figure moved by one edge it fails too:

::

   BENCH FAIL core_reset: s_axis_tready 1 s_axis_room 00 during reset (core cycle 7428, 8488.811 ns)
   BENCH FAIL fabric_reset: s_axis_tready 1 s_axis_room ff at fabric edge 7 after the reset ended (core cycle 30, 33.811 ns)
   BENCH FAIL core_reset: m_axis_tvalid high during core reset (core cycle 7430, 8490.238 ns)

The bench now counts the edges of a short reset on past its release,
because such a reset can end before it acts. In a four-state run the plain
flops start unknown and pass the first reset on at the second edge, which
failed assertions in seven units at the first edge of each clock. The bench
keeps the design's assertions off until the fourth edge of each clock,
where it starts to judge the ports.

The reset scheme of sign-off's crossing search fits the new structure, and
we tried it on a netlist of the new RTL from synthesis, written to DEF
without placement in a scratch copy. It failed:

::

   fail reset/core_rst_n: fabric_rst_n to g_pipe[0].u_pipe.distance_slot[0]: stage 1 of 2 (g_pipe[0].u_pipe.distance_slot[0]) must feed one flip-flop of its own clock and nothing else, ...

Synthesis maps ``core_flush``'s test-mode bypass to an OA222 that takes the
synchronizer's output on two pins, (~t + R)(t + S)(R + S) with R the reset
and S the output. With test_mode held low the cell gives S, but the search
reduces each pin on its own and keeps R. The path in the earlier crossing
search (``crossings.rst``) runs through the same cell, not through the
asynchronous assertion, which the search does not follow from a clear pin.
The entry stays under the scheme other, with the new structure as its
reason, and the search then passed 7 of 7 items on the same netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Old design, new tests
     - Fixed design
   * - ``core_reset``
     - fails, a false completion, and the reset assertion once added
     - passes, 4 resets after the first, 20 of 59 packets lost
   * - ``fabric_reset``
     - fails, the reset assertion
     - passes
   * - ``pointer_sweep``
     - fails, the reset assertion, and a false response with only the
       synchronizers fixed
     - passes, 20 resets after the first, 68 of 208 packets lost
   * - ``whole_packets +interleave``
     - fails, interleaving source ignores room
     - fails the same way, as it must
   * - other nine runs
     - pass
     - pass, ``workload`` at 4.570 bytes per cycle as before

Sign-off's bench on the final RTL, with
``signoff run signoff/bokaro.toml --only lock,design,bench``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        16 of 16 items passed, 92 s

All twelve runs also pass in the simulator with exit 0, and the four-state
check of ``scripts/xcheck.py`` passes on the RTL for ``core_reset`` and
``fabric_reset``.

Not run or still open:

- The port traces in ``tests/freeze`` differ in every run from the first
  window, since input opens two edges later after the first reset. They
  are to be recorded again.
- Layout, equivalence, gate-level runs, coverage and mutants were not run
  on the new RTL. The crossing search ran only on the unplaced netlist
  above.
- ``flow/settings.tcl`` does not list ``u_fabric_rst_sync`` among the
  unscanned flops, so its two plain flops would be scanned.
- The ECO patch still applies to the new sources, with an offset of nine
  lines in the interface note. Its bench was not run.
