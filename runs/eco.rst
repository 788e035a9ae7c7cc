Distance-check ECO
==================

The ECO revision reports a match whose distance reaches before the start of
its block with code 8 (DISTANCE). It is built by ``make eco`` on the routed
base database: the patch ``eco/distance_check.patch`` is applied to a copy of
the repository in ``build/eco/src``, the copy is synthesized with the base's
script, and the ECO stage copies the difference into
``build/pnr/6_final.odb``.

RTL change
----------

Each context of the copy engine compares the head match's 13-bit distance
with its output position when the match loads. A match that reaches back
does not start, and sets the context's ``fault_q``. While it is set,
literals are taken for matches, so that the idle context pops every record
through the load term until the block end, and the block end pushes code 8
with the position of the failing match as the length. We compare per context
because the four contexts of a side can load in the same cycle, and a shared
compare would need a selector of 25 bits per side, which costs more gates
than the compare itself.

The copy's synthesis has 89,229 cells and 22,174 registers, against 88,743
and 22,166 for the base. Synthesis rebuilds the whole netlist, so the
difference is not the size of the change.

Netlist patch
-------------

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

Layout
------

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

Sign-off
--------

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
