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

The copy's synthesis has 89,613 cells and 22,174 registers, against 88,743
and 22,166 for the base. Synthesis rebuilds the whole netlist, so the
difference is not the size of the change.

Netlist patch
-------------

``eco/patch_netlist.py`` simulates both netlists, cut at registers, macros,
clock gates and ports, on 16,384 random patterns. At first 4,650 register
and clock-gate inputs differed. Giving the readers of each context's head
kind bit (``entry_q[0][43]``) the revised view, except the bit's own hold
path, left 56: eight ``fault_q``, eight ``state_q[0]``, and the eight code
bits of the four output entries and of the write pipe. Their cones were
copied from the revised netlist up to nets that the base already computes.

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
   * - Head kind views, eight contexts
     - 17
   * - Distance compare and ``fault_q`` set and clear, eight contexts
     - 199
   * - ``state_q[0]``, eight contexts
     - 33
   * - Code override of the completion beat
     - 56
   * - Total, with 8 new registers
     - 305

The patch moves 80 pins of base cells and leaves 66 base gates without
readers in place, since removing them would move start cells. Four further
seeds of 16,384 patterns found no differing input, and sign-off's
equivalence check proves the ECO netlist equal to the copy's synthesis.

The total is about twice the 150 gates that the requirements estimate. The
compare and the flag take 199 gates, some 25 per context, because a compare
per context replaces the compare per pipeline of the estimate.

The layout tool's own netlist update would bring 269 gates, but stops at the
spare tie net because it removes the spare cells (``tools/logs/eco.log``).

Layout
------

The first ECO layout, on an earlier base database, placed the new cells
unsized and let gates take spares up to 20 um away. The worst path ran
from a ``position_q`` bit through the compare and two spare inverters to a
spare flop:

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
     - +16.7 ps
   * - Worst hold slack
     - +8.4 ps
     - +8.4 ps
   * - Issue state registers (``state_q``)
     - +395.0 ps
     - +121.8 ps
   * - Copy pick registers
     - +195.2 ps
     - +165.0 ps
   * - Symbol queue heads
     - +137.4 ps
     - +44.4 ps
   * - ``fault_q``
     -
     - +43.3 ps
   * - Instances added, moved
     -
     - 331 (295 cells, 36 buffers), 0
   * - Spares taken
     -
     - 18 (8 flops, 10 gates)
   * - Nets routed again, detailed-route violations
     -
     - 844, 0

The worst ECO path now starts at a ``fault_q`` spare flop and runs through
the new head kind view into the literal path, ending at an output entry's
``keep_count_q`` with +16.7 ps.

Checks
------

In the copy, ``signoff run signoff/bokaro_eco.toml --only ...`` passed
design, bench, size, structure, frozen, placement, routing, crossings and
equiv, and antenna had nothing to judge. The first frozen and structure runs
failed on two faults of the ECO stage, both fixed:

::

   fail undriven: 8 undriven nets and pins ... eco_cell_10.A2, eco_cell_138.A1 ...
   fail listed: 2 frozen.except names that match no change: eco_*, FILLER*

The new logic had been wired to a net named after the register instead of
the spare flop's output, and the exceptions named cells that the frozen
check does not count as changes.

The bench runs twelve tests in 10.6 s of simulation, with 4.57 output bytes
per cycle on the workload as before. The base RTL with the ECO's cases fails
the ``ring`` and ``copy_hazards`` runs at the first code-8 completion.

Not run: the whole ECO sign-off, the rtl check, DRC, LVS, IR and the slack
of sign-off's own extraction, because another sign-off run was using the
machine.
