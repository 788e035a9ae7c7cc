Distance-check ECO
==================

The ECO revision reports a match whose distance reaches before the start of
its block with code 8 (DISTANCE). It is built by ``make eco`` on the routed
base database: the patch ``eco/distance_check.patch`` is applied to a copy of
the repository in ``build/eco/src``, the copy is synthesized with the base's
script, and the ECO stage copies the difference into
``build/pnr/6_final.odb``.

Attempts and the shipped patch
------------------------------

Three forms were built on the base with the parameterized copy engine.
Gates and flops are those of the patch scripts, instances those of the ECO
stage and of sign-off's frozen check, which also counts the 8 spare flops
that are renamed in place to ``fault_q``. Slacks are the router's, at SS,
after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gates, flops
     - Instances added (stage, frozen check), moved
     - ``state_q`` slack, base +383.9 ps
     - Worst setup slack, base +99.4 ps
   * - 1, ripple compare in each context
     - 249, 8
     - 321, 329, 0
     - +88.2 ps
     - +36.8 ps
   * - 2, borrow of each context's source address subtraction
     - 230, 8
     - 399, 407, 0
     - +200.4 ps
     - +34.8 ps
   * - 3, attempt 2's function written as gates on base nets
     - 119, 8
     - 233, 241, 0
     - +257.6 ps
     - +42.3 ps

Attempt 3 ships. It is the only one under the estimate of 150 gates, it
adds the fewest instances, and it leaves the most slack. Its RTL is attempt
2's, so the revised RTL, interface and cases in ``eco/distance_check.patch``
are those of attempt 2, and the netlist patch is written by
``eco/distance_gates.py`` (below) instead of being taken from the copy's
synthesis. ``eco_gates`` is no longer pending.

Attempt 1's figures in the table come from ``make eco`` with 8 threads in
the working build (250 gates with the patch script before its fix below,
249 after it), and attempt 2's from the same stage run by hand with 4
threads. In the release run of 1.0 (``runs/release.rst``) attempt 1 gave
249 gates and 8 registers, 317 instances added and none moved (325 and 8
removed by the frozen check), +28.5 ps of setup by the router and +40.3 ps
by sign-off, whose whole run gave SIGNOFF PASS for the revision. Attempt 3's
figures are from its gate script and the ECO stage run by hand with 8
threads on the routed base of the working build, which is the same layout.

The reset exceptions were then split (``runs/exceptions.rst``), which
changed the base's synthesis (90,027 cells against 89,391) and its layout.
``make eco`` at commit ``637d237`` rebuilt the revision on that base. The
gate script found every term again and proved the patch with the same 119
gates, after one fix: on this base the write pipe's register of each code
bit has its own copy of ``push_data``, which the script first left out, so
that 6 sinks failed the proof:

::

   proof of the 4777 sinks that the gates or the new registers reach: 6 differ
        reg:u_copy.write_1_q[0] reg:u_copy.write_1_q[2] reg:u_copy.write_1_q[3] ...

Such a register now reads the shared, overridden net once its copy is seen
to carry the same signature, and the proof passed. Before repair the patch
missed by 280.1 ps at ``u_copy.write_1_q[3]``, on the code path. Repair added
12 buffers for slew and 29 for setup and sized 172 of the new cells, and the
router rerouted 386 nets with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure (base of 1.1, SS, router's extraction)
     - Base
     - Attempt 3
   * - Worst setup slack, core_clk
     - +45.3 ps
     - +36.5 ps
   * - Worst hold slack
     - +5.0 ps
     - +5.0 ps
   * - Issue state registers (``state_q``)
     - +368.1 ps
     - +307.1 ps
   * - Copy pick registers
     - +226.0 ps
     - +190.3 ps
   * - Symbol queue heads
     - +175.5 ps
     - +118.7 ps
   * - ``fault_q``
     -
     - +36.5 ps
   * - Instances added, moved (ECO stage)
     -
     - 159, 0
   * - Spares taken
     -
     - 9 (8 flops, 1 gate)

The release run of 1.1 rebuilt the same layout from a fresh clone, and its
frozen check counted 167 instances added (the stage's 159 and the 8
renamed spare flops), 8 removed and 0 moved. Sign-off's whole run of the
revision gave SIGNOFF PASS with +53.8 ps of setup at SS
(``runs/release.rst``).

A fourth form, one compare after the copy pick, was argued and not built
(``Smaller compare, attempts 2 and 3`` below, where it is called attempt
3). It needs a kill of the granted chunk on the copy-issue path itself.

Attempt 3: gates on the base netlist
------------------------------------

``eco/distance_gates.py`` writes the change as gates. It simulates the
routed base netlist and the revised synthesis on 16,384 random patterns,
writes each RTL term that the gates need bit by bit from the registers
(the carry into bit 11 of each context's subtraction, ``load``, the queue's
``pop``, the ``PREPARE`` decode, the side grants and pushes, the reset), and
takes the base net with that signature, or its complement. Where several
nets carry a term, as the buffered copies of the reset do, it takes the one
whose driver lies nearest the context's state register in the placed DEF.
The readers of each context's record bit 43 that take the kind view are
chosen by simulation, as the patch script chooses its mends. The script
then proves every sink that the gates or the new registers reach equal to
the revised synthesis with Z3, and checks four more random seeds. It exits
with status 1 if any sink differs.

::

   proof of the 4777 sinks that the gates or the new registers reach: 0 differ
   check with seed 101: 0 sinks differ
   added 119 gates and 8 registers, moved 69 pins of base cells

The gates by part:

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
   * - Borrow (majority on the carry into bit 11), short-distance compare
       (four majority cells), not-short term and reach, 7 a context
     - 56
   * - Fault flag set, held to the pop of an end record, cleared by reset,
       with its inverter, 3 a context
     - 24
   * - ``PREPARE`` back to ``IDLE`` (``state_q[1]``)
     - 8
   * - Kind view, one or two a context, and one inverter where no base net
       carries record bit 43 itself
     - 16
   * - Completion code on ``push_data[7:0]``: fault of each side's granted
       context, the faulted end push in the sides' priority, one gate a bit
     - 15
   * - Total, with 8 new registers
     - 119

Two rewrites make this smaller than the synthesized patch. A short distance
(1 to 15) loads its repeat step, so bit 4 of ``load_distance`` is set where
``data[4]`` is not, which is how the gates tell it apart without decoding
``data[11:4]``. The block end is the pop of an end record, so the flag's
clear needs no copy of the side grant logic. The code override sits on the
one ``push_data`` net a bit that the four output entries and the write pipe
share, where the synthesized patch rebuilt all 40 register inputs.

The floor of this form is the compare in each of the eight contexts (56
gates), and in it the short-distance compare, which no base net carries.

Layout
~~~~~~

The ECO stage took the 8 spare flops and made 119 cells. Before repair the
patch missed by 211.2 ps at ``u_copy.g_ctx[5].fault_q``, with 3,500
endpoints failing: the reach runs from the queue head and the position
through the carry, the four-cell compare and the flag logic to a spare flop
in the spare block. Repair added 18 buffers for slew, 113 for setup and
removed 16, and sized 235 of the new cells. The router rerouted 472 nets
and ended with 0 violations.

::

   instances added: 233, moved: 0, resized: 0, spares taken: 8

.. list-table::
   :header-rows: 1

   * - Figure (SS, router's extraction)
     - Base
     - Attempt 3
   * - Worst setup slack, core_clk
     - +99.4 ps
     - +42.3 ps
   * - Worst hold slack (FF)
     - +7.9 ps
     - +7.9 ps
   * - Issue state registers (``state_q``)
     - +383.9 ps
     - +257.6 ps
   * - Copy pick registers
     - +234.9 ps
     - +214.1 ps
   * - Symbol queue heads
     - +182.8 ps
     - +130.8 ps
   * - ``fault_q``
     -
     - +42.3 ps

The revision's frozen and equivalence checks, ``signoff run
signoff/bokaro_eco.toml --only frozen,equiv`` in a patched copy with this
layout, passed. The frozen check counts the stage's 233 cells and the 8
renamed spare flops:

::

   PASS  equiv        6 of 6 items passed, 182 s
   PASS  frozen       5 of 5 items passed, 268 s
   frozen: cells_added 241, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 507

The revision's bench passed on attempt 2's RTL with the reach cases of the
second review (E8 to E11 in the design review). The rest of the revision's
sign-off and its own checks ran in the release run of 1.1
(``runs/release.rst``).

Attempt 3: gate budget
----------------------

The budget was written before attempt 3 was built. The function splits into
five parts: the compare, the flag for 4096 and above, holding the fault,
ending the block with code 8, and dropping the records after the failing
match up to the block end. The base nets named below were found in the
routed base netlist (``build/pnr/6_final.v``) by simulating it on 16,384
random patterns and looking up the signature of each RTL term, written out
bit by bit from the registers.

Candidate A, one compare per decode pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distance stage of each pipeline already checks the slot's ``room``
against the match length and ends a block through its own end record with
a code, so a fault there needs no record drop and no code override in the
copy engine. The distance itself is only summed one stage later
(``distance_value``, base plus extra bits), where the record is formed.

- Position. ``room`` counts down from the block's OUT_LIMIT, which the slot
  does not keep, and the configuration register can be written for the next
  block while the decoder is still in the current one. The position needs a
  register of its own for each slot: 12 or 13 bits for each of the 4 slots
  of 2 pipelines, 96 to 104 flops. Our flops have no enable, so each needs a
  load multiplexer too (96 to 104 gates), or a clock gate of its own, which
  would add clock nets to a frozen tree.
- Compare and flag. The 16-bit ``distance_value`` against the position, or
  ``distance_value + room`` against the kept limit: a 13-bit adder and
  compare, about 30 to 40 gates a pipeline. The flag for 4096 and above
  falls out of the same compare.
- Ending the block. Turning the match into an end record with code 8 in the
  record stage, and ending the slot there instead of in the distance
  stage: about 11 gates for the record's kind and code, and more to stop
  the slot's next symbol, which the interleaved loop may already have
  issued.

Candidate A needs about 100 flops before the compare, against the "few
flops" of the requirements. Its floor is the per-slot position.

Candidate B, attempt 2 written as gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function is attempt 2's RTL, and the gates read base nets:

.. list-table::
   :header-rows: 1

   * - Part
     - Base nets reused (context 0 as the example)
     - Gates a context
   * - Borrow of ``position_q[11:0] - load_distance``
     - carry into bit 11 of the context's full-adder chain (``FAx1`` carry
       output), ``position_q[11]``, the record's inverted bit 11
     - 1 (majority)
   * - Short distance, ``position_q[4:0] < data[3:0]``
     - both polarities of ``position_q[4:0]`` and ``data[3:0]``
     - 4 (majority chain) and 1 (with ``position_q[4]``)
   * - Not a short distance
     - bit 4 of ``load_distance`` (the multiplexer output that feeds the
       chain), since a short distance is the case where that bit is set and
       ``data[4]`` is not
     - merged with the above
   * - Reach, flag for 4096 and above
     - record bit 12
     - 1
   * - Holding the fault, clear at the block end and at reset
     - ``load``, the queue's ``pop`` (the block end is the pop of an end
       record), record bit 44, the copy engine's reset
     - 2, and 1 inverter for the flag
   * - ``PREPARE`` back to ``IDLE``
     - the next-state net of ``state_q[1]``, the ``PREPARE`` decode
     - 1
   * - Record drop (kind view)
     - record bits 43 and 44, and the readers of bit 43 in the context's
       load and literal terms
     - 1 or 2
   * - Total a context
     -
     - 12 to 13

The code override is shared. ``push_data[7:0]`` is one net a bit that
feeds the four output entries and the write pipe, so the override goes
there instead of into each side's code: the fault of the granted context of
each side (2 gates a side, from the one-hot grants), the term that the side
pushing the end record is a faulted one, in the RTL's priority of the two
sides (2 gates and an inverter), and one gate a bit (8). That is 15 gates.

Candidate B comes to about 8 x 12.5 + 15 = 115 gates and the 8 flops of
attempts 1 and 2, under the estimate of 150, so attempt 3 builds candidate
B. Its floor is the per-context compare, and in it the short-distance
compare (4 gates a context), which no base net carries.

Attempt 2: compare from the subtraction
---------------------------------------

Each context of the copy engine already forms its source address at match
load (``position_q[11:0] - load_distance``). Attempt 2 takes the fault
from the borrow of that subtraction. Records carry the distance modulo 4096
in ``data[11:0]`` and a flag for 4096 and above in bit 12, so a match
reaches back when:

- the flag is set
- the subtraction borrows, for a distance that is not a short one
- the subtraction borrows and the low five bits of the position are below
  the distance, for a short distance (1 to 15), whose ``load_distance`` is
  its repeat step of 16 to 30

A match is never loaded at position 4096, because the decoder ends such a
block with code 6 first, so the low 12 bits hold the whole position. The
fault is taken into the context's ``fault_q`` at load, and ``PREPARE`` then
goes back to ``IDLE`` instead of ``READY``, so no chunk of the failing match
is granted and the compare stays off ``state_q``. While ``fault_q`` is set,
literals are taken for matches, so the idle context pops every record
through the load term, one every two cycles, until the block end. The block
end pushes code 8 with the position of the failing match as the length.

``fault_q`` is cleared by the copy engine's reset and by the end record that
completes the block, which are the two events that set ``position_q`` to 0.
The decoder pushes an end record only for the final DEFLATE block of a
packet, so a fault in an earlier DEFLATE block holds to the packet's end.
The interface states both rules, and that the completion carries code 8
whatever error the decoder finds after the failing match. The ``ring`` run
has a case for each: a reach in the first of two DEFLATE blocks (contexts 1
and 6), and a later overflow in a block that has already reached back.

The head kind view (``kind[0] = rec[43] || (fault_q && !rec[44])``) adds one
gate between the symbol queue head and the load and literal decision, so the
queue heads lose slack (below).

Attempt 2 on the copy-width base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base was synthesized and routed again after the copy width became a
parameter of the copy engine (16 bytes, 89,391 cells and 22,184 registers
in synthesis). The patched copy synthesizes to 89,539 cells and 22,192
registers. We ran the patch script and the ECO stage by hand on the new
routed base, with the same commands as ``make eco`` and 4 threads, in a
scratch folder of our own.

Patch script
~~~~~~~~~~~~

On this base the script as it stood failed on attempt 2 with a loop, as it
had on the earlier base:

::

   4687 sinks differ
     gave 4 readers of _028935_ its revised view
   ...
   copying the cones of 84 sinks: reg:u_copy.g_ctx[0].count_q[0] ...
   RuntimeError: 49 gates sit on a combinational loop

There were two faults:

- A mend gave the revised view to every reader of the base net, also to
  readers whose sinks already agree with the revised netlist. On the earlier
  base that was the reset net of 145 readers, whose revised counterpart
  carries the fault term and equals it only while the new registers are 0.
- A mend builds its new view from base nets found by signature, and the
  script took such a net even where it lies downstream of the readers that
  the mend then moves, or of pins moved earlier in the same round, whose
  signature is stale. Moving the readers then closed a loop.

Fix. Before a mend moves its readers, the script simulates the effect of the
move on every sink that the readers reach. Where all readers together set no
sink further from the revised netlist, they all move, as before. Otherwise
each reader is judged alone and keeps the base net if it loses more patterns
than it gains. A sink that still differs afterwards gets its cone copied.
Nets downstream of moved pins, or of the readers about to move, are marked
stale until the next simulation, and neither a signature match nor an
earlier copy may use them. The proof of every reached sink, the check on
four seeds and the exit status on a failed proof are unchanged.

.. list-table::
   :header-rows: 1

   * - Patch script run (current base)
     - Before the fix
     - After the fix
   * - Attempt 1, gates and registers
     - 250, 8
     - 249, 8
   * - Attempt 1, base pins moved
     - 88
     - 82
   * - Attempt 2, mends, readers left on the base net
     - 18, 0
     - 17, 10
   * - Attempt 2, sinks copied
     - 84, then a loop of 49 gates
     - 48
   * - Attempt 2, gates and registers
     - none
     - 230, 8
   * - Attempt 2, base pins moved, base gates left without readers
     -
     - 80, 56

Every one of the 4,777 sinks that the attempt 2 edits or the new registers
reach was proved, one signature match failed its proof and was copied, and
no sink differed on the four check seeds. Of the 230 gates, 70 are
inverters and 8 full adders, and the rest are AOI, OAI, AND and NAND cells.
To see
the exit status work, we ran the script once on the same netlists with the
proof of every ``fault_q`` sink forced to fail. It copied their cones four
times, still reported them, and exited with status 1:

::

   proof of the 4777 sinks that the edits or the new registers reach: 8 differ reg:u_copy.g_ctx[0].fault_q ...

Layout
~~~~~~

The ECO stage placed the patch with 16 spares taken (8 flops for
``fault_q`` and 8 gates) and no base cell moved or resized. Before repair
the patch missed by 332.7 ps at an output entry's data register, with 2,619
endpoints failing, against 156.5 ps and 1,282 endpoints for attempt 1.
Repair added 21 buffers for slew and 182 for setup, removed 17, and sized
508 of the new cells. The router rerouted 819 nets and ended with 0
violations.

::

   instances added: 399, moved: 0, resized: 0, spares taken: 16
   nets rerouted: 819

.. list-table::
   :header-rows: 1

   * - Figure (SS, router's extraction)
     - Base
     - Attempt 1
     - Attempt 2
   * - Worst setup slack, core_clk
     - +99.4 ps
     - +36.8 ps
     - +34.8 ps
   * - Worst hold slack (FF)
     - +7.9 ps
     - +7.9 ps
     - +7.9 ps
   * - Issue state registers (``state_q``)
     - +383.9 ps
     - +88.2 ps
     - +200.4 ps
   * - Copy pick registers
     - +234.9 ps
     - +181.0 ps
     - +210.4 ps
   * - Symbol queue heads
     - +182.8 ps
     - +108.8 ps
     - +73.5 ps
   * - ``fault_q``
     -
     - +71.1 ps
     - +43.3 ps
   * - Instances added, moved (ECO stage)
     -
     - 321, 0
     - 399, 0

The issue state keeps 112 ps more slack than with attempt 1, because
the compare no longer feeds ``state_q``. The head kind view costs the queue
heads 109 ps. The patch has 19 fewer gates than attempt 1, but repair needs
more buffers for it, so it adds 78 more instances.

The frozen check, ``signoff run signoff/bokaro_eco.toml --only frozen`` in
the patched copy with this layout, passed:

::

   PASS  frozen       5 of 5 items passed, 353 s
   frozen: cells_added 407, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 901

Its 407 added cells are the stage's 399 and the 8 spare flops renamed in
place to ``fault_q``. Counted as the stage counts them, attempt 2 leaves one
instance of the 400 that the requirements allow, against 79 for attempt 1.
Counted with the renamed flops, as this record did for attempt 1 on the
earlier base, it is 7 over.

Bench and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch applies to the current main without fuzz, and
``gen_cases.py --check`` passes in the patched copy. There,
``signoff run signoff/bokaro_eco.toml --only design,bench`` passed (14 of 14
design and 16 of 16 bench items, 4.57 output bytes per cycle on the
workload).

Not run on attempt 2: the rest of the revision's sign-off (equivalence,
gate-level simulation, slack and electrical with sign-off's extraction,
DRC, LVS and the others), the scan shift and four-state checks on the ECO
netlist, and the port trace comparison. The copy was synthesized with 4
threads and ``make eco`` synthesizes it with 8, which was not tried, so the
patch that ``make eco`` builds may differ from the one above.

Build on the signed-off base
----------------------------

This part and those below are of attempt 1 on the bases before the copy
width became a parameter.


The base was routed once more after the macro clock fix, which changed only
the tree step and the stages after it, and signed off
(``review_signoff.rst``). ``make eco`` then rebuilt the revision on that
database with 8 threads, from the same patch.

The patch script gave the same patch as on the base before the fix: 310
gates and 8 registers, every one of the 4,777 reached sinks proved, 3
signature matches copied after their proof failed, 125 base pins moved and
88 base gates left without readers.

The ECO stage first stopped after repair:

::

   instances added: 353, moved: 0, resized: 0, spares taken: 12
   Error: eco.tcl, 308 dbNet_getWire: the object was destroyed.

Repair had removed one buffer, and with it a net that the stage had already
collected for rerouting. The stage now finds each collected net again by
name and skips one that is gone. It then placed the patch, with 12 spares
taken (8 flops for ``fault_q`` and 4 gates) and no base cell moved or
resized. Before repair the patch missed by 265.7 ps at an output entry's
data register. Repair added 20 buffers for slew and capacitance and 31 for
setup, removed one, and sized 300 of the new cells. The router rerouted
848 nets and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure (signed-off base, SS, router's extraction)
     - Base
     - ECO
   * - Worst setup slack, core_clk
     - +104.4 ps
     - +29.8 ps
   * - Worst hold slack (FF)
     - +7.5 ps
     - +7.5 ps
   * - Issue state registers (``state_q``)
     - +455.0 ps
     - +101.1 ps
   * - Copy pick registers
     - +179.4 ps
     - +138.2 ps
   * - Symbol queue heads
     - +170.2 ps
     - +78.5 ps
   * - ``fault_q``
     -
     - +75.8 ps
   * - Instances added, moved (ECO stage)
     -
     - 353, 0

The whole sign-off of the revision, ``signoff run signoff/bokaro_eco.toml
--record`` in the copy, passed:

::

   PASS  frozen       5 of 5 items passed, 1145 s
   frozen: cells_added 361, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 949
   setup/func/SS 0.057139 ns, u_copy.g_queue[3].u_queue.entry_q[0][43] to u_copy.g_out_entry[1].data_q[3]
   hold/func/FF 0.006293 ns, scan_in[0] to u_input_fabric.entry_last[66]/SI
   SIGNOFF PASS bokaro_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check counts the 8 spare flops that take the new registers as
removed and added again, so its 361 added cells are the stage's 353 and
those 8, within the 400 that the requirements allow. ``lock`` had nothing
to compare in the copy, which holds no locked limits of its own. The
revision's figures stand beside the base's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (whole sign-off runs)
     - Base
     - ECO
   * - Setup slack at SS
     - +116.4 ps
     - +57.1 ps
   * - Hold slack at FF
     - +6.3 ps
     - +6.3 ps
   * - IR drop, VDD
     - 1.55%
     - 1.55%
   * - Power, workload at TT
     - 49.4 mW
     - 49.4 mW
   * - Cell area
     - 14,953 um2
     - 14,982 um2
   * - Synthesized cells, registers
     - 88,862, 22,184
     - 88,946, 22,192
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 99.5%, 98.5%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The project's own checks ran in the copy on the routed ECO netlist: the
scan shift passed through all 8 chains (22,176 flops), and the four-state
check passed on the RTL and on ``6_eco.v`` in ``core_reset`` and
``fabric_reset``. The revised RTL's port traces match the freeze traces in
10 of 12 runs. ``copy_hazards`` and ``ring`` differ from the window of core
edges 7,000 to 7,999 on, because the revision ends their far-reaching
blocks with code 8, as it must:

::

   FAIL copy_hazards: core_clk edges 7000 to 7999 differ first (recorded 39025 edges, now 39017)
   FAIL ring: core_clk edges 7000 to 7999 differ first (recorded 33485 edges, now 49397)
   FAIL port traces compare: 10 of 12 runs, 38 s

The patch stays over the 150 gates that the requirements estimate, at 310,
for the compare per context described under ``Rebuild after the second
review``. The clock-tree check was not run on the ECO layout, whose tree
the frozen check found unchanged.

Smaller compare, attempts 2 and 3
---------------------------------

Attempt 1 compared each context's 13-bit distance with its position in a
ripple of its own, which took 206 of its 310 gates on the earlier base, and
held the fault in ``state_q`` at load. Attempt 2, described under ``RTL
change``, takes the compare from the source address subtraction that the
base already has. Its head kind view, record drop up to the block end and
code override are those of attempt 1, and records after a fault are dropped
at one every two cycles instead of one a cycle.

Attempt 3 would make one compare after the copy pick, on the granted chunk.
A granted chunk has already booked its bank read and write slot and entered
the issue pipeline, so a fault there needs a kill of that chunk up to the
commit, on the copy-issue path itself. The flag case still needs a fault
flop per context, and the record drop and code override stay as they are.
In attempt 1 each context's compare and flag take 23 to 30 gates, about
what one shared 12-bit compare costs before its kill, so attempt 3 cannot
come out smaller than the borrow term of attempt 2. We did not build it.

First trials of attempt 2, on the earlier base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench, ``signoff run signoff/bokaro_eco.toml --only design,bench`` in
  the patched copy, passed on the first three forms of attempt 2 below
  (14 of 14 design and 16 of 16 bench items each, 4.57 output bytes per
  cycle on the workload). It was not run on the fourth.
- The copy was synthesized for each form (88,925 cells and 22,192 registers
  for the last two, against 88,958 for attempt 1).
- ``eco/patch_netlist.py`` gave no patch for any form. Two runs ended on a
  combinational loop and two were stopped after a wrong mend, so attempt 2
  has no gate count, was not laid out, and has no slack figures.

The forms and what the patch script did with them:

- Short distances checked in ``PREPARE``, from the existing
  ``fill < distance_q`` term and ``destination_row == 0``: 142 sinks left to
  copy, among them ``count_q``, ``full_q`` and ``read_q`` of context 1, and a
  combinational loop of 27 gates after the copies.
- Everything at load, with the fault in ``state_q`` as in attempt 1: 2,052
  sinks left to copy, then a loop of 276 gates.
- Everything at load, with ``PREPARE`` sent back to ``IDLE`` by ``fault_q``
  (the form described above): one mend gave a reset net of 145 readers the
  revised view, which changed the decode pipelines' registers, and 2,262
  sinks were left to copy. We stopped that run. The same form with the
  borrow written as ``load_distance > position_q[11:0]`` beside the base's
  own subtraction synthesized to the same 88,925 cells and gave the same
  mends, and was stopped too.

The last form's log:

::

   4668 sinks differ
     gave 145 readers of _034548_ its revised view
   ...
   copying the cones of 2262 sinks: enable:u_copy.g_ctx[0].u_combiner_gate.u_icg ...
     reg:g_pipe[0].u_pipe.distance_slot[0] reg:g_pipe[0].u_pipe.distance_slot[1] ...

The cause is in the patch script. The revised synthesis merges the fault
term into nets that the base computes without it. Where the new registers
are zero such a net matches a base net, and a mend then gives every reader
of that base net the revised view, even readers that have nothing to do
with the change. Where the mends miss a context's head kind view, thousands
of cones are left to copy, and a copy can take a base net that the edits
already reach, which closes a loop. A trial that kept only mends whose
readers all lead to a differing sink refused the reset net, but also the
head kind views, and left 3,216 sinks and a loop of 1 gate. That change is
not kept. The fix that was kept is described under ``Attempt 2 on the
copy-width base``.

.. list-table::
   :header-rows: 1

   * - Attempt (current base)
     - Gates
     - Flops
     - Instances added, moved
     - Issue state slack, base to ECO
     - Worst setup slack, base to ECO
   * - 1, compare per context (ripple)
     - 249
     - 8
     - 321, 0
     - +383.9 to +88.2 ps
     - +99.4 to +36.8 ps
   * - 2, borrow of the source address subtraction
     - 230
     - 8
     - 399, 0
     - +383.9 to +200.4 ps
     - +99.4 to +34.8 ps
   * - 3, one compare after the copy pick
     - not built
     -
     -
     -
     -

Attempt 1's layout figures are from its ECO stage with the patch of the
script before the fix (250 gates).

Attempt 2 ships in ``eco/distance_check.patch``, since it has 19 fewer gates
than attempt 1 and keeps 112 ps more slack at the issue state. It stays 80
gates over the 150 that the requirements estimate, because the flag, the
short-distance compare, the fault flag, the ``PREPARE`` exit and the head
kind view are made in each of the eight contexts. Its instance count has no
margin left, as described under ``Layout``.

Rebuild after the second review
-------------------------------

This part is of the base before the macro clock fix
(``macro_clock_estimate.rst``). Its layout figures do not hold for the
signed-off base, whose build is in ``Build on the signed-off base`` above.


The base changed after the first build of the ECO, in the second review's
cases R13 to R18:

- Every reset synchronizer drives two plain flops, and the input fabric's
  reset has a synchronizer of its own (``u_fabric_rst_sync``).
- The input unit keeps a packet-open flag per context and drops the rest of
  a packet that a core reset left open.
- The copy engine has three new assertions (``kept_write_data``,
  ``kept_write_tag`` and ``row_to_bank``).
- The testbench keeps the source live through a core reset, and the
  ``copy_hazards`` and ``ring`` runs have new cases.

The reset crossing entry of ``signoff/bokaro_eco.toml`` now has the base's
scheme, reason and comment. Nothing else in ``signoff/bokaro.toml`` had
changed that applies to the revision.

Patch and cases
~~~~~~~~~~~~~~~

The RTL, model and interface parts of the patch applied to the new base with
offsets only. The case generator needed two more changes by hand, because
two new base cases read the ring that the revision's generator no longer
keeps:

- the kept-row case whose third block reads the flushed row across the ring
  (distance 4048 at position 0)
- the far-distance blocks, one match at position 100 for each distance from
  4095 to 32768, with fixed and dynamic codes

Both reach before the block start, so in the revision they end with code 8
after the bytes before the match. The revision's own position cases now come
after the far-distance blocks, so that the base's input beats are the same
in both revisions. The regenerated cases change ``copy_hazards.exp.hex``,
``ring.in.hex``, ``ring.exp.hex`` and the summary, as before, and
``gen_cases.py --check`` passes.

We ran ``signoff run signoff/bokaro_eco.toml --only design,bench`` in a
scratch copy. All twelve runs pass on the revised RTL, with 4.57 output
bytes per cycle on the workload. The base RTL with the revision's cases
fails the two runs that hold code-8 cases:

::

   fail run/test=copy_hazards: BENCH FAIL copy_hazards: beat 257 of context 0: expected
        ctx 0 tlast 1 tkeep ffff tdata 00000000000000000800000100000801, got ctx 0 tlast 0 ...
   fail run/test=ring: BENCH FAIL ring: beat 257 of context 0: expected
        ctx 0 tlast 1 tkeep ffff tdata 00000000000000000900000100000801, got ctx 0 tlast 0 ...

Netlist patch
~~~~~~~~~~~~~

The base was built with eight threads and the stage signatures hold the
thread count, so ``make eco THREADS=4`` would have started the base again
from synthesis. We ran
``make -o build/pnr/6_final.odb -o build/pnr/6_final.v -o build/pnr/6_final.def eco THREADS=4``
instead, which takes the routed base as it stands.

The first patch mended 7 nets, copied the cones of 2,440 sinks and failed
its own check, with 5,797 gates:

::

   4660 sinks differ
     gave 3 readers of _001688_ its revised view
   copying the cones of 2440 sinks: enable:u_copy.g_ctx[0].u_combiner_gate.u_icg ...
   check with seed 101: 40 sinks differ
   check with seed 102: 397 sinks differ
   added 5797 gates and 8 registers, moved 2460 pins of base cells

Cause. There were two faults in the patch script:

- A mend gives the readers of a base net the revised view only where a
  register drives that net. The new synthesis folded the head kind view of
  four contexts into larger gates (an ``AND3`` of the view with other
  terms), whose base counterparts are gates, so those contexts were not
  mended and their readers' cones were copied instead.
- The sinks to copy were those that differed on seed 1. Some differ only on
  a few of the 16,384 patterns (``u_copy.g_ctx[0].count_q[0]`` differs on 4
  patterns at seed 102 and on none at seed 1), so copies were missing and
  the later seeds found them.

Fix. A mend now also replaces a net that a gate drives, giving all its
readers the revised view, and candidates are sought again after each round
of mends. The script then proves every sink whose cone holds a new register
in the revised netlist or an edit in the patched base, and copies the cones
of those that fail. The mends found the views of all eight contexts in two
rounds (15 nets), and 56 sinks were left to copy, the same set as on the
earlier base:

::

   copying the cones of 56 sinks: reg:u_copy.g_ctx[0].fault_q reg:u_copy.g_ctx[0].state_q[0] ...
   proof of the 4777 sinks that the edits or the new registers reach: 0 differ
   3 signature matches failed the proof and were copied instead
   check with seed 101: 0 sinks differ
   added 310 gates and 8 registers, moved 125 pins of base cells, left 88 base gates without readers

To see the proof fail, we ran the new script with mends of register-driven
nets only. After the seed-1 copies the proof found 1,999 of the 4,777 sinks
different, where the four check seeds had shown 40 to 397. Copying those
too made the patch pass, at 10,577 gates.

.. list-table::
   :header-rows: 1

   * - Part (base before the macro clock fix, the same on the signed-off base)
     - Gates
   * - Head kind views, eight contexts
     - 40
   * - Distance compare and ``fault_q`` set and clear, eight contexts
     - 206
   * - ``state_q[0]``, eight contexts
     - 24
   * - Code override of the completion beat
     - 40
   * - Total, with 8 new registers
     - 310

The patch is 310 gates, against 248 on the earlier base and the 150 that
the requirements estimate. The cause is the compare per context. Each
context's compare and flag take 23 to 30 gates, so the eight contexts come
to 206 gates, two thirds of the patch. A compare per pipeline would need a
25-bit selector per side in front of it, as the RTL section says. We have
not traced which part grew against the earlier base, whose netlists are no
longer built.

Layout
~~~~~~

The ECO stage took 8 spare flops for ``fault_q`` and 4 spare gates, and made
306 cells. Every new register sits on a spare flop's clock leaf and scan
chain (``u_copy.g_ctx[0].fault_q`` on ``clknet_leaf_347_core_clk``, for
example). Before repair the placed patch missed by 276 ps, by the repair's
own estimate:

::

   Iter | ... |    WNS   |    TNS     | Viol Endpts | Worst Endpt
      0 | ... | -276.368 |   -88361.2 |        1954 | u_copy.g_out_entry\[0\].data_q\[3\]$_DFF_P_/D
  final | ... |   16.629 |        0.0 |           0 | u_copy.g_ctx\[5\].u_kept_gate.u_icg/ENA

Repair sized the new cells and added 51 buffers (18 for slew and
capacitance, 33 for setup), and removed one of them. The router started
from 141 violations on the 849 nets that were routed again and left none.
The 356 added instances and no moved ones are within the 400 that the
requirements allow.

.. list-table::
   :header-rows: 1

   * - Figure (base before the macro clock fix, SS, router's extraction)
     - Base
     - ECO
   * - Worst setup slack, core_clk
     - +84.7 ps
     - +18.8 ps
   * - Worst hold slack (FF)
     - +7.5 ps
     - +7.5 ps
   * - Issue state registers (``state_q``)
     - +451.4 ps
     - +127.2 ps
   * - Copy pick registers
     - +185.6 ps
     - +145.4 ps
   * - Symbol queue heads
     - +141.9 ps
     - +89.9 ps
   * - ``fault_q``
     -
     - +112.0 ps
   * - Instances added, moved
     -
     - 356 (306 cells, 50 buffers), 0
   * - Base cells resized
     -
     - 0
   * - Spares taken
     -
     - 12 (8 flops, 4 gates)
   * - Nets routed again, detailed-route violations
     -
     - 849, 0

Sign-off, partial
~~~~~~~~~~~~~~~~~

We ran two partial sign-off runs in the copy, each with its own output
folder. Both passed:

::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  frozen       5 of 5 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF PARTIAL bokaro_eco (not signed off): 9 passed

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=1.1428 setup_slack_ns=0.042655 hold_slack_ns=0.005349

Equivalence proves all 22,192 registers' next states and all 158 outputs
of the routed ECO netlist equal to the copy's synthesis. The frozen check
finds no change to pins, outline, clock tree or placement beyond the eight
renamed spare flops. The worst setup path runs from a head kind bit
(``u_copy.g_queue[3].u_queue.entry_q[0][43]``) through its new view and
inverter (``eco_cell_46`` and ``eco_cell_48``) and 24 base cells to a
kept-row clock gate (``u_copy.g_ctx[5].u_kept_gate.u_icg/ENA``). The base column below is from
the base's own whole sign-off run on the same database.

.. list-table::
   :header-rows: 1

   * - Figure (base before the macro clock fix)
     - Base
     - ECO
   * - Setup slack at SS (sign-off)
     - +98.7 ps
     - +42.7 ps
   * - Hold slack at FF (sign-off)
     - +5.3 ps
     - +5.3 ps
   * - Cell area
     - 14,953 um2
     - 14,983 um2

Not run on that base: the other checks of the revision's sign-off
(coverage, mutants, gate-level simulation, the RTL check, macros, grid,
antennas, power and IR drop, DRC and LVS, corners, parasitics, clocks, the
SDC checks, levels, goals, faults and the record), and the comparison of the
revised RTL's port traces with the freeze traces.

First build, on the earlier base
--------------------------------

The ECO was first built on the base before the second review's changes.
Every figure in this part is of that base database and its synthesis, and
none holds for the current base.

Netlist patch on the earlier base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/patch_netlist.py`` simulates both netlists, cut at registers, macros,
clock gates and ports, on 16,384 random patterns. At first 4,650 register
and clock-gate inputs differ. Giving the readers of each context's head kind
bit (``entry_q[0][43]``) the revised view, except the bit's own hold path,
leaves 56: eight ``fault_q``, eight ``state_q[0]``, and the eight code bits
of the four output entries and of the write pipe. Their cones are copied
from the revised netlist up to nets that the base already computes.

The first patch, with the compare written as ``>``, came to 305 gates, 199
of them in the compares and flags, which synthesis had built of AOI and OAI
cells. Written as a ripple from the low bit, the compare is built mostly of
majority cells, and the patch fell to 201 gates:

.. list-table::
   :header-rows: 1

   * - Part
     - Gates with ``>``
     - Gates with the ripple
   * - Head kind views, eight contexts
     - 17
     - 19
   * - Distance compare and ``fault_q`` set and clear, eight contexts
     - 199
     - 115
   * - ``state_q[0]``, eight contexts
     - 33
     - 20
   * - Code override of the completion beat
     - 56
     - 47
   * - Total, with 8 new registers
     - 305
     - 201

The 201-gate patch failed the first whole sign-off run of the revision, in
equivalence, the RTL check and gate-level simulation:

::

   fail registers: 8 of 22174 registers' next states differ from the synthesised netlist:
        u_copy.g_ctx[0].fault_q, u_copy.g_ctx[0].state_q[0], u_copy.g_ctx[1].fault_q, ...
   fail final/test=block_types: ... BENCH FAIL block_types: beat 0 of context 7: expected
        ctx 7 tlast 0 tkeep ffff ..., got ctx 7 tlast 0 tkeep 01ff ...

Cause. Six of the nets that the copied compares took from the base had
agreed with the revised nets on all 16,384 patterns, and on four more seeds,
but differed where both distance and position are small. A gate-level run
with the flags printed showed context 7 raising ``fault_q`` for a distance of
7 at position 9. Random patterns rarely set a dozen high bits to zero at
once.

Fix. The patch script now proves every match with an SMT solver (Z3) before
it uses it, and proves the copied cones once the patch is complete. The six
matches failed the proof and their gates were copied instead. The proved
patch has 248 gates and 8 registers: 65 majority cells in the compares, 43
inverters, and the rest in the flags, the state bits and the code override.
It moves 80 pins of base cells and leaves 60 base gates without readers in
place, since removing them would move start cells. That is two thirds over
the 150 gates that the requirements estimate for a compare per pipeline.

The layout tool's own netlist update would bring 269 gates, but stops at the
spare tie net because it removes the spare cells (``tools/logs/eco.log``).

Layout on the earlier base
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO layout, on an earlier base database, placed the new cells
unsized and let gates take spares up to 20 um away. The worst path ran from
a ``position_q`` bit through the compare and two spare inverters to a spare
flop:

::

   u_copy.g_ctx[7].fault_q$_DFFE_PP_/D   -222.5 ps
   u_copy.g_out_entry[0].data_q[0]$_DFF_P_/D   slew 363.4 ps, limit 320.0 ps

Fix. The spare flops are taken first, nearest to the mean place of their
logic, and the new gates then aim at those fixed flops. A gate takes a spare
only within 8 um. Every base cell is locked and kept from repair while the
new cells are legalized, sized and buffered, so no base cell moves.

.. list-table::
   :header-rows: 1

   * - Figure (SS, router's extraction)
     - Base
     - ECO
   * - Worst setup slack
     - +98.3 ps
     - +9.4 ps
   * - Worst hold slack
     - +8.4 ps
     - +8.4 ps
   * - Issue state registers (``state_q``)
     - +395.0 ps
     - +64.3 ps
   * - Copy pick registers
     - +195.2 ps
     - +154.0 ps
   * - Symbol queue heads
     - +137.4 ps
     - +59.0 ps
   * - ``fault_q``
     -
     - +61.4 ps
   * - Instances added, moved
     -
     - 289 (246 cells, 43 buffers), 0
   * - Spares taken
     -
     - 10 (8 flops, 2 gates)
   * - Nets routed again, detailed-route violations
     -
     - 741, 0

Before repair the placed patch missed by 145 ps at ``fault_q``. Repair sized
the new cells and added 43 buffers, and the last endpoint that it worked on
was an output entry's ``keep_count_q``, which the new head kind view reaches
through the literal path.

Sign-off on the earlier base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the revision, run in the copy on the proved patch,
passed every check but ``record``, which had no figures of ``bokaro_eco``
yet. Its figures against the base's last whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack at SS (sign-off)
     - +119.8 ps
     - +37.4 ps
   * - Hold slack (sign-off)
     - +7.9 ps
     - +7.9 ps
   * - Cell area
     - 14,930 um2
     - 14,955 um2
   * - Synthesized cells
     - 88,731
     - 89,217

The bench runs twelve tests in 10.6 s of simulation, with 4.57 output bytes
per cycle on the workload as before. The base RTL with the ECO's cases fails
the ``ring`` and ``copy_hazards`` runs at the first code-8 completion.

The port traces of the revised RTL, run in the copy against the base's freeze
traces, are the same cycle for cycle in the ten runs that hold no match
before a block's start:

::

   SAME workload: 31170 core and 35621 fabric edges, 4.6 s
   FAIL copy_hazards: core_clk edges 7000 to 7999 differ first (recorded 14759 edges, now 14639)
   FAIL ring: core_clk edges 7000 to 7999 differ first (recorded 26794 edges, now 48169)
   FAIL port traces compare: 10 of 12 runs, 24 s

The two that differ end blocks with code 8 where the base copied stale bytes,
and ``ring`` also holds the new cases.

Earlier partial runs failed frozen and structure on two faults of the ECO
stage, both fixed:

::

   fail undriven: 8 undriven nets and pins ... eco_cell_10.A2, eco_cell_138.A1 ...
   fail listed: 2 frozen.except names that match no change: eco_*, FILLER*

The new logic had been wired to a net named after the register instead of
the spare flop's output, and the exceptions named cells that the frozen
check does not count as changes.
