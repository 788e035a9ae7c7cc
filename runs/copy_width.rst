Copy width
==========

The copy engine takes its chunk width from the parameter ``COPY_WIDTH`` of
``bk_copy_engine``, 8 or 16 bytes, which ``bokaro`` passes on (default 16).
Rows, banks, the write combiners and the kept registers stay 16 bytes wide
at both widths, because a bank row is written and read whole. Only the
chunk and what selects its bytes follow the width. At 16 the RTL is the one
before the parameter, cycle for cycle at every port.

Design at 8 bytes
-----------------

- A plain chunk (distance 16 or more) copies at most 8 bytes from one
  aligned half-row of an earlier row, so its count is
  min(remain, 8 - source_address[2:0]).
- A short chunk (distance 1 to 15) copies at most 8 bytes from the 16 bytes
  just before it. Lanes below the fill come from the combiner and the others
  from the previous row, which is looked up only when the fill is below the
  distance. Bytes repeat inside the chunk only below distance 8.
- The fetched row is cut to an 8-slot frame, one 2:1 half choice per slot,
  and each of the 8 residues of the destination lanes takes one slot
  (3-bit select). At 16 the frame is the row itself, and the half choice and
  its 8 registers do not exist.
- At 16 a short match turns into a plain copy after its first chunk, from
  the smallest multiple of the distance that is at least 16. At 8 the first
  chunk covers that step less the distance only at distance 8, so every
  other short match stays on the 16-byte window to its end.
- A steady chunk is 8 bytes, so it completes its row exactly when its fill
  is 8 or more. The next chunk's read follows from the kept tag that this
  leaves.

A first version let plain chunks at distances 8 to 15 read the combiner.
Its comparators never fire at 16, yet they added 853 cells there (89,727
against 88,874), so we moved those distances to the short path. Its bench
figure at 8 was the same, 4.179 bytes per cycle.

What we ran
-----------

Both widths were synthesized with the flow's settings (``make synth
THREADS=4``), the 8-byte netlist in a copy of the tree with the default set
to 8. The bench is sign-off's ``design`` and ``bench`` groups, one run each
at 16 and at 8. At 16, ``make trace-compare`` passes all twelve runs against
the freeze traces. At 8 the twelve four-state runs also end in BENCH PASS,
and their port traces differ from the freeze, as expected. Sign-off's
``coverage`` and ``mutants`` groups pass at 16 (91 s and 476 s). Of the five
mutants that survive, the one in the copy engine inverts the grant test of
the literal side's round-robin mask (line 839), outside the changed code.

We ran the bench a second time with the later testbench that times whole
rows of an aligned match and with the straddle cases of ``copy_hazards``
(every distance of 1, 7, 8, 9, 15, 16, 17 and 100 at all 16 destination
offsets), with ``+copy_width=8`` at 8 bytes. All twelve runs pass at both
widths. With those cases the ``copy_hazards`` port trace at 16 equals that of
the RTL before the parameter, line for line.

Size
----

Cells, registers and standard-cell area by unit come from
``scripts/unit_size.py`` on each synthesized netlist with the slow-corner
Liberty files of the flow. The flat netlist names only registers, clock
gates and macros, so the script gives each unnamed cell the one unit that
both feeds it and is fed by it, failing that the only unit that feeds it,
then the only unit that it feeds. The copy engine includes its scheduler.
The base column is a netlist synthesized with the same settings from the
RTL before the parameter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base: cells / registers / um2
     - 16 bytes
     - 8 bytes
   * - input fabric
     - 3,795 / 1,114 / 528.4
     - 3,790 / 1,114 / 528.1
     - 3,765 / 1,114 / 526.8
   * - input core
     - 6,998 / 1,970 / 979.5
     - 6,914 / 1,970 / 971.2
     - 7,014 / 1,970 / 978.4
   * - table builder
     - 13,393 / 3,193 / 1,743.4
     - 13,312 / 3,193 / 1,742.8
     - 13,324 / 3,193 / 1,740.0
   * - decode pipe 0
     - 16,324 / 4,254 / 2,309.9
     - 16,637 / 4,254 / 2,323.6
     - 16,479 / 4,254 / 2,309.3
   * - decode pipe 1
     - 16,449 / 4,254 / 2,314.3
     - 16,657 / 4,254 / 2,325.7
     - 16,691 / 4,254 / 2,322.5
   * - copy engine
     - 26,806 / 6,205 / 3,509.2
     - 26,989 / 6,205 / 3,509.8
     - 25,546 / 6,154 / 3,369.7
   * - output packer
     - 2,876 / 766 / 392.9
     - 2,885 / 766 / 393.3
     - 2,887 / 766 / 393.4
   * - config
     - 1,794 / 412 / 228.8
     - 1,793 / 412 / 228.7
     - 1,776 / 412 / 228.6
   * - reset synchronizers
     - 53 / 16 / 9.2
     - 56 / 16 / 9.2
     - 56 / 16 / 8.9
   * - several units
     - 366 / 0 / 32.1
     - 338 / 0 / 30.4
     - 342 / 0 / 30.8
   * - top-level rest
     - 8 / 0 / 0.5
     - 8 / 0 / 0.5
     - 8 / 0 / 0.5
   * - standard cells
     - 88,862 / 22,184 / 12,048.3
     - 89,379 / 22,184 / 12,063.3
     - 87,888 / 22,133 / 11,908.7
   * - total with the 12 macros
     - 88,874
     - 89,391
     - 87,900

At 8 bytes the copy engine has 1,443 cells, 51 registers and 140 um2 less
than at 16, and the design 1,491 cells less. The registers that go are the
slot selects (64 to 24 bits), the combiner choices (16 to 8) and a count bit
per context and pipe stage, and the 8 half choices come in. The rows held in
the combiners, kept registers, write pipe and output queue do not shrink.

Note that units whose RTL did not change moved by up to 313 cells between
the base and the 16-byte netlist (decode pipe 0). Differences of that size
are within what a change elsewhere does to one synthesis run.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 bytes
     - 8 bytes
   * - Workload, bytes per cycle (FIGURE bytes_per_cycle)
     - 4.570
     - 4.179
   * - Workload, core cycles
     - 31,171
     - 33,883
   * - Whole packets, bytes per cycle
     - 0.715
     - 0.690
   * - Aligned match alone, cycles for 16 rows (later testbench)
     - 30
     - 60

The aligned match meets the specification's rate at both widths (2 and 4
cycles per row).

Placement at 8 bytes
--------------------

We placed the 8-byte netlist through detailed placement (``make place
THREADS=4``) in its copy of the tree. The 16-byte column is the placement
of the base netlist, from the RTL before the parameter.
Both used the flow in which the floorplan sizes the core from the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 bytes (base)
     - 8 bytes
   * - Worst setup slack, core_clk (ps)
     - +106.6
     - +79.2
   * - Worst setup slack, fabric_clk (ps)
     - +201.6
     - +197.9
   * - Worst hold slack (ps)
     - +19.6
     - +18.9
   * - Worst copy-engine endpoint, core_clk (ps)
     - +164.4
     - +174.1
   * - Buffers added by repair
     - 1,313
     - 1,075
   * - Design area (um2)
     - 32,969
     - 32,808

The worst core_clk path at 8 runs from ``u_input_core.rf_slot[2]`` to
``g_pipe[1].u_pipe.u_pick.last_park[1]``, outside the copy engine. The
base's ends at the table address of decode pipe 0.

::

  core_clk: worst setup slack 79.2 ps, total negative slack 0.0 ps
  fabric_clk: worst setup slack 197.9 ps, total negative slack 0.0 ps
  worst slack min 18.9

Unit sizes script
-----------------

``python3 scripts/unit_size.py NETLIST`` prints the table above for one
netlist. ``--lib`` replaces the default Liberty files. It exits 1 on a
missing file, a cell missing from the Liberty files, or a netlist line that
it cannot parse. We saw each of these fail on a three-cell netlist derived
from a good one, which itself gives 3 cells, 1 register and 0.4 um2:

- ``INVx1_MADE_UP`` in place of one inverter gives
  ``FAIL 1 cells not in the Liberty files: INVx1_MADE_UP``.
- An ``always`` line added gives ``FAIL unparsed line``.
- A netlist path that does not exist, or ``--lib`` naming one, gives
  ``FAIL missing file``.

Not run
-------

- Coverage and mutants at 8 bytes, equivalence of either netlist with its
  RTL, and the bench on netlists.
- Routing and sign-off at 8 bytes. The 8-byte placement was run once, with
  one seed. The 16-byte netlist after the change was laid out and signed
  off later, in the release run (``runs/release.rst``).
- Synthesis more than once per width, so the run-to-run spread is only
  estimated from the unchanged units.
- The scan shift simulation and the unknown-value check at 8 bytes.

Choice
------

The width stays at 16 bytes. The 8-byte engine is nearer the estimate of
50,000 cells, but only by 1,491 cells, and its workload gives 4.179 bytes
per cycle, under the 4.4 that the plan asks of the RTL. At 8 the engine
moves at most 8 bytes a cycle and one context at most one chunk in two
cycles, and the workload's short matches, at any source lane, often take
two chunks. The placement at 8 met timing, so throughput alone decided.

The RTL at 16 is the parameterized one. Two of its terms are constant at
16. Every distance below 16 repeats inside the chunk at 16, so the plain
select of a short chunk (its branch for distances from 8 to 15) is never
taken, and a short match always leaves the 16-byte window after its first
chunk. Synthesis removes both at 16.

The synthesized netlist at 16 needs a starting utilization of 54.04% in
the frozen core, against 54.02% before the parameter. The plan (Floorplan,
Outline) says why the outline stays.

Review of the 8-byte engine
---------------------------

Before any decision, the 8-byte engine was reviewed from the requirements,
the plan and a description of the engine, by working cases through it
(length-258 matches at distances 1, 8, 9, 16 and 100, sources and fills at
offsets 0, 3, 7, 8, 9, 13 and 15, bank slots with two chunks per row,
forwarding at half-row offsets, the kept row, and the load on the engine).
The review was of that description, not of the RTL. Its findings, and how
they stand for the RTL:

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Case
     - Outcome
   * - The description gave three rules for the kept row that disagree
       when one chunk both fetches and completes a row
     - High
     - Distance 16 from lane 8 with another row kept: the completed row
       is needed two picks later, before it reaches the bank
     - The RTL has the one rule that the review proposed: the tag takes
       the completed row, otherwise the fetched row. The straddle cases of
       ``copy_hazards`` hold these matches and pass at both widths.
   * - The plan's 16-byte text suggested a chunk could take bytes from two
       source rows
     - Medium
     - Length 7, distance 106, destination lane 9
     - The plan now says that a chunk never crosses a source row.
   * - PREPARE cycles were left out of the capacity estimate
     - Medium
     - Length 7 from source lane 3: 5 bytes, PREPARE, 2 bytes
     - PREPARE holds only its own context. The measured 4.179 bytes per
       cycle includes it.
   * - A smaller netlist at 8 would leave the frozen core under 54%
     - Medium
     - About 60 um2 fewer cells
     - Not adopted. The outline would have been derived again.
   * - The freeze traces cannot hold an 8-byte engine
     - Medium
     - Length 9, distance 100, lane 7: the row leaves 3 cycles later
     - Not adopted.
   * - The source half of a chunk was described ambiguously
     - Low
     - Fill 0, distance 17
     - The RTL takes the half from the source address.

The review estimated the engine's load on the workload at 80% at 8 bytes
against 46% at 16, and capacity of about 4.0 bytes of match a cycle at 8.
