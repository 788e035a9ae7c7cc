Bokaro-INFL plan
================

Bokaro-INFL inflates DEFLATE streams (RFC 1951) on the read path of an SSD
controller. Four instances share the controller's 14 GB/s PCIe Gen5 x4 read
path, so each one must deliver 3.5 GB/s. At 875 MHz that is 4.0 output bytes
per core cycle. The host compresses every 4 KB block on its own, so a match
never reaches outside its block and each context needs only 4 KB of history.

The block is one flat level, ``bokaro``, in ASAP7. A second configuration,
``bokaro_eco``, takes one functional change on the routed database. The
ports, packets, registers and resets are specified in the interface note
(``doc/interface.rst``) and the signals between the units in the unit note
(``doc/units.rst``).

Data flow
---------

Input beats arrive on ``fabric_clk`` and are staged per context. The core
side parses each packet's descriptor and refills the context's bit window.
The table builder owns a context's bits from a DEFLATE block header until
its decode tables are loaded. The context's decode pipeline then resolves
one literal, one whole match or end-of-block per iteration and pushes a
record into the context's symbol queue. Literals enter the context's write
combiner directly. Matches pass through the copy engine, which reads the
context's history bank. Every completed 16-byte row is written to the bank
and sent to the output packer as one beat.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Input unit, fabric side
     - ``bk_input_fabric``
     - fabric_clk
   * - Input unit, core side
     - ``bk_input_core``
     - core_clk
   * - Table builder
     - ``bk_table_builder``
     - core_clk
   * - Decode pipeline (two) with its picker
     - ``bk_decode_pipe``, ``bk_pipe_pick``
     - core_clk
   * - Copy engine, history banks, copy picker
     - ``bk_copy_engine``, ``bk_scheduler``
     - core_clk
   * - Output packer
     - ``bk_output_packer``
     - core_clk
   * - Registers
     - ``bk_config``
     - core_clk
   * - Wrappers
     - ``bk_table_ram``, ``bk_history_ram``, ``bk_stage_ram``,
       ``bk_clock_gate``, ``bk_sync``, ``bk_reset_sync``
     -

Contexts 0 to 3 belong to pipeline 0 and contexts 4 to 7 to pipeline 1.
Context c uses history bank c and the quarter c mod 4 of its pipeline's
table RAM.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock
   * - History, 4 KB per context
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - core_clk
   * - Decode tables, 512 words per context
     - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6
     - core_clk
   * - Staging, 16 beats per context
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - fabric_clk write, core_clk read

The macros total 18,572 um2. The kit's fakeregfile model has the wrong
ports and the fakeram models OR their writes, so we keep our own
behavioural models with the LEF pins in ``rtl/macros/``. The macros have
typical timing views only, so in every corner their delays and their setup
and hold checks are derated by 10%.

Decode loop
-----------

Each pipeline interleaves four contexts, so a context's decode loop, from
table address to next table address with the read, must close in four
cycles. The lit/len code is decoded by code length. Each context holds, in
registers behind a clock gate, the limit and the index offset of each code
length from 1 to 15 for the lit/len code and for the distance code, and the
30 distance symbols in index order. The table RAM holds the sorted lit/len
symbols, four 9-bit symbols per word.

.. list-table:: Loop stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1 Read
     - The RAM returns the word at the latched address
   * - 2 Symbol
     - Pick and classify the symbol, skip the length code and its extra
       bits, compare the distance code against the distance limits
   * - 3 Distance
     - Distance symbol, base and extra bits, total bits of the iteration,
       window shift. The context's next iteration is picked here
   * - 4 Next
     - Compare the next code against the lit/len limits, form its index and
       drive it onto the RAM address pins

The RAM's own input latch is the loop register. An iteration consumes at
most 48 bits (15 + 5 + 15 + 13) and stage 4 looks 15 bits further, so a
context is ready when its window will hold at least 63 valid bits after the
current iteration, or when its packet's last word has been merged.

Loop budget at 875 MHz. The period is 1142.8 ps. Setup uncertainty takes
35 ps and the 5% derate about 55 ps of a full-period path, which leaves
about 1050 ps of logic and wire per stage. The table RAM's clock-to-output
and setup come out of stages 1 and 4. The tables lie 167 um along the south
edge, so stage 4's address wires and stage 1's read data cross up to 167 um
of the macro edge. No placement constraint holds the stage registers along
that edge. The placer puts both pipelines' stage registers in the centre of
the die, so stage 4 drives its address up to about 345 um to its table
(``runs/loops.rst``).

Scheduler
---------

Every cycle the scheduler picks, round-robin, one ready context for each
pipeline and one for the copy engine, and registers the three grants. The
pick loop, from the ready and bank-busy masks to the grant registers, is one
cycle. Each pipeline's picker sits beside its pipeline. The copy picker sits
beside the copy engine and books each bank's read cycle and, for a chunk
that completes a row, the later write cycle, so that a bank never sees two
accesses in one cycle. Rows completed by literals and block ends use the
same write pipe, one push per cycle, and need no booking. Their context is
idle with no chunk in flight, so its next read is picked three cycles after
the write at the earliest.

Copy engine and history
-----------------------

Bank c holds context c's current block at row position / 16 and behaves as
a 4 KB ring. The copy engine serves one context per cycle and copies up to
16 bytes of a match (``COPY_WIDTH``, set by measurement under Floorplan).
A chunk never crosses a source row, so a match whose source starts at byte
s of a row copies 16 - s bytes first and whole rows after that. A match at
a distance below 16 copies its first chunk from the 16 bytes before it,
repeating the distance, and then copies from the smallest multiple of the
distance that is at least 16 bytes back. Each context keeps a tagged copy
of the last row it read or wrote, so a long match needs one new read per
row. Every row write of the context loads it, so its tag never names a row
that has changed since. Sources that are still in the context's write
combiner or in the bank's write buffer are forwarded byte by byte, keyed on the wrapped
source row. The banks of each side share one read bus and one write bus,
with the selection registered beside each bank. A lone long match on one
bank runs at 8 bytes per cycle (one read and one write per row).

Throughput budget
-----------------

The sustained workload of the interface note (Ordering) is log-like 4 KB
blocks at about 2.5:1. We budget on synthetic blocks of that kind at about
2.3:1, a margin below it, because a block that compresses less holds more
symbols. Such a block holds about 1,260 literals and 410 matches (mean length
7), about 75 code-length symbols and 60 to 80 used codes, so about 1,670
iterations. One context takes 4 cycles per iteration, so about 6,700 cycles
of decoding. The header takes 100 to 300 cycles and the table fill at most
320, so a context finishes a block in about 7,200 cycles, and eight contexts
deliver 8 x 4096 / 7,200 = 4.5 bytes per cycle. That is 12% over the 4.0
required, so the workload run on RTL must show at least 4.4 before RTL
freeze. The copy engine has about 7 bytes per cycle of capacity and the
packer 16. These figures hold only while the source follows
``s_axis_room`` and every context stays fed.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ps)
     - Setup / hold uncertainty (ps)
   * - core_clk
     - ``core_clk``
     - 1142.8
     - 35 / 8
   * - fabric_clk
     - ``fabric_clk``
     - 1000
     - 30 / 8
   * - shift mode, both clocks
     - same ports
     - 10000
     - as above

The clocks are asynchronous. The only crossing is the staging store. Beat
data is never timed across the clocks, because the RAM is the crossing and
its entries are read only behind a synchronized Gray pointer. Pointer bits
cross through two-flop synchronizers. Crossing paths are bounded with
``set_max_delay -ignore_clock_latency`` at 1000 ps and ``set_false_path
-hold``, so that no path between the clocks is left unconstrained.

The modes are ``func`` and ``shift``. Full scan uses SDFHx* flops, swapped
in after the floorplan and stitched by location after the first global
placement, in 8 chains (chain 0 on fabric_clk, chains 1 to 7 on core_clk).
Every chain ends on a flop that its reset sets, so that ``scan_out`` is
known after reset in functional mode. The stitch finds these flops by
constant propagation with both reset ports asserted, and each chain takes
the one nearest its ``scan_out`` pin.
The four flops of each reset synchronizer are the only unscanned flops, and
``test_mode`` bypasses them. Clock gates are ICGx1 cells behind
``bk_clock_gate`` with their test enable on ``scan_en``.

Clock tree
----------

Each clock is rooted where its pin enters: ``core_clk`` at the north
centre and ``fabric_clk`` at the south centre. A BUFx24 at each root drives
the trunks east and west, and the tree below is built from BUFx4, BUFx8 and
BUFx12f.

- Every clock cell is LVT. It gives a shorter tree than RVT, so the 5%
  derates take less where launch and capture branches part, and it does not
  count against the 28% SLVT share. SLVT would save a few tens of
  picoseconds of insertion at several times the leakage of 1,200 buffers.
- Clock wires are estimated at M5's resistance (19 ohm/um), where the tree
  is routed, rather than at the platform's average clock wire (51 ohm/um),
  which would overbuild the tree.
- A leaf drives at most 24 sinks within 30 um and aims at 60 ps of slew at
  the slow corner, which keeps the typical-corner slew under sign-off's
  60 ps limit.
- The tree builder is held to 30 ps of skew. It then built ``core_clk`` at
  239 to 266 ps of insertion through 5 to 7 levels (27 ps of skew), and
  ``fabric_clk`` at 182 to 187 ps through 4 levels.

The macro clock pins are taken off the clock nets before the tree is built
and put back on the register tree afterwards, because a tree builder puts
macros on a short tree of their own and clocks them well ahead of the
registers that feed them. The outer banks and the tables have their clock
pins at the ends of the die, about 100 um from any register, where a single
wire would cost 60 ps at every corner while the register tree is twice as
fast at the fast corner. A first layout with one wire per macro, matched at
the slow corner, left the far banks 40 ps late at the fast corner.

Each macro pin is therefore reached through a chain of buffers, one per
60 um of wire, BUFx8 at both ends and BUFx12f between them. The small first
cell keeps the load on the tap low, so the registers below it are not
delayed. The chain is tapped from the tree level, up to the root, whose
latency brings the macro nearest the register mean at both corners.

The taps are tried with the chain wires priced at M6 and M7, where the
router lays them. The last wire of a chain ends on a macro clock pin, so the
estimate prices it as a signal wire, at the platform's average of 32 ohm/um
against 12 ohm/um on M6 and M7. With the 25 fF of the pin, that wire alone
was estimated 21 to 32 ps slower than routed, and the first routed layout
had the far banks up to 44 ps ahead of the register mean. The platform's
values are restored before repair. On the extracted routed layout the far
banks and tables now arrive between 16 ps early and 7 ps late against the
register mean at the slow corner and between 2 ps early and 13 ps late at
the fast corner, and the near ones within 13 ps at both.

Once the tree is built the constraints are read again, so that the port
budgets count from the registers' mean arrival, and setup and hold are
repaired at the slow and fast corners together. Hold is repaired to 10 ps
of slack on placement estimates and to 5 ps on global routes, beyond the
8 ps of hold uncertainty in the constraints, because the wires of a
placement are only estimated.

Our own check (``make check-clock-tree``) measures skew and insertion of
both clocks over every sink, macro clock pins included, on the extracted
routed layout. Its bars are derived as follows:

- skew at most 50 ps, 5% of the shorter period, the window that sign-off
  allows around the mean for port registers
- insertion at most 400 ps at the slow corner, so that the 10% between the
  late and early derates costs at most 40 ps on a path with no common clock
  path, about the setup uncertainty

Flat timing across a hierarchy does not apply, because ``bokaro`` is laid
out as one flat level with no hardened partition.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ps)
     - Left for the block (ps)
   * - ``s_axis_*`` inputs
     - fabric_clk
     - 400
     - 1000 - 400 - 30 = 570
   * - ``s_axis_tready``, ``s_axis_room``
     - fabric_clk
     - 400
     - 570
   * - ``m_axis_*`` outputs
     - core_clk
     - 500
     - 1142.8 - 500 - 35 = 607.8
   * - ``m_axis_tready``
     - core_clk
     - 500
     - 607.8
   * - every port, shift mode
     - both
     - 2000
     - about 8000

Every output is driven from a register and every input goes to a register,
so each port path is one register, the pin wire and a buffer. The delays
count from the mean clock arrival at the registers. Ports are driven by
BUFx4_ASAP7_75t_R and loaded with 10 fF.

The minimum input delay is 0 ps, so an input that meets a register near
its port has little hold slack, and the flow and sign-off pick and time the
reference register a few ps apart. During layout only, ``flow/margin.sdc``
sets every budgeted input's minimum delay to -10 ps, so that the hold repair
at global routing leaves that room. Sign-off and the hand-off SDC keep 0 ps.

Floorplan
---------

The outline is 4:1, wide. The read-path ECC engine lies to the south and
the host DMA to the north, so the input pins are on the south edge and the
output pins on the north edge.

::

  north: m_axis pins and core_clk in the middle third
  +--------------------------------------------------------------------+
  | [H0][H1]      output packer, write combiners           [H4][H5]    |
  |  bank channel      copy engine, bank buses          bank channel   |
  | [H2][H3]                                                [H6][H7]    |
  |  pipeline 0 logic   scheduler, builder, input core  pipeline 1 logic|
  | [====== table 0 ======]      [S0][S1]      [====== table 1 ======] |
  +--------------------------------------------------------------------+
  south: s_axis pins and fabric_clk in the middle third

- The table RAMs lie flush with the south edge at the west and east
  corners, long side along x, pins facing north, read-data end toward the
  centre where the symbol queues are.
- The history banks stand in two rows per side, the upper row flush with
  the north edge, both rows facing a channel of at least 14 um that holds
  the per-bank registers and the bank buses.
- The staging RAMs sit south centre, a few microns in from the edge.
- Every macro has a 2 um halo.

Outline. The estimate before synthesis was 7,000 to 7,500 um2 of standard
cells with scan, which with the 18,572 um2 of macros at 54% starting
utilization gave a core of (7,250 + 18,572) / 0.54 = 47,800 um2, about
438 x 109 um. The outline was frozen with the RTL and derived from its
synthesized netlist (88,862 cells, 22,184 registers), with each flop counted
at the area of its scan twin. The figures below are fixed in the floorplan
settings.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Standard cells with scan
     - from the netlist
     - 13,665.0 um2
   * - Macros
     - 12 macros
     - 18,571.6 um2
   * - Core area at 54%
     - (13,665.0 + 18,571.6) / 0.54
     - 59,697.3 um2
   * - Core height
     - sqrt(59,697.3 / 4) = 122.16 um, in whole rows of 0.27 um
     - 452 rows, 122.040 um
   * - Core width
     - 59,697.3 / 122.040 = 489.16 um, in steps of 0.432 um
     - 1,132 steps, 489.024 um
   * - Margin
     - 8 rows of 0.27 um on every side
     - 2.160 um
   * - Die
     - core and two margins
     - 493.344 x 126.360 um, 62,338.9 um2

The die stays under the die area goal of 62,340 um2, by 1.1 um2. A width
step of 0.432 um holds a whole number of sites and of M5 tracks. Two tables
of 166.6 um take 333 um of the width and leave about 155 um in the south
centre for the staging RAMs, the input unit and the pins.

The floorplan script still measures each netlist in the same way, but it
only checks it against the frozen core and never resizes it. The
specification gives the starting utilization to the whole percent, so a
netlist fits the frozen core up to 54.5%, and the stage stops above that.
The frozen netlist had 54.02%. After the copy width became a parameter
(``runs/copy_width.rst``) the synthesized netlist at 16 bytes has 54.04%,
with 15 um2 more standard cells, most of it in units whose RTL did not
change. Its own outline at 54% would be 488.160 x 122.310 um, a die of
62,362.7 um2 over the die area goal, so the frozen outline stays. To see
the stop, we added 1,000 unconnected ``DFFHQNx1`` to a copy of the
synthesized netlist and ran the floorplan stage on it in a scratch build
folder. The stage stopped with these lines:

::

   cell area 14044.4 um2, macro area 18571.6 um2, core needed at 0.54 utilization 60400.0 um2
   frozen: core 489.024 x 122.040 um, die 493.344 x 126.360 um, starting utilization 0.5465
   the netlist does not fit the frozen core: it needs a starting utilization of 0.5465 in the
   core of 489.024 x 122.040 um, over 0.545 (it would need 60400.0 um2 of core at 0.54).
   Derive the outline again from this netlist.

``make check-outline`` prints the outline that the synthesized netlist
would get at 54% and 4:1 (``OUTLINE_NETLIST`` names another netlist),
with the settings and the sign-off configuration lines that follow from it.
It fails when the netlist does not fit the frozen core or when the
sign-off configuration does not match the frozen figures:

- The core area goal is the core area rounded up to whole 100 um2
  (59,700 um2).
- The feed points lie on every other M9 strap of each net. The power grid
  puts the VSS strap of each pair 4.0 um in from the west core edge and the
  VDD strap 2.6 um further (1.6 um wide, 1.0 um apart), at a pitch of
  21.6 um. The VDD points are therefore at 8.76 + 43.2 k um (12 of them)
  and the VSS points at 27.76 + 43.2 k um (11).
- The three rows of feed points (22, 64 and 106 um) only need to lie inside
  the core.

Size. The copy width is a parameter of the copy engine, and we set it by
measurement (``runs/copy_width.rst``). At 8 bytes the design has 87,900
cells, 1.7% fewer than at 16, because the rows that the engine holds stay
16 bytes wide. Its workload gives 4.18 bytes per cycle, below the 4.4 that
we ask of the RTL, so the width stays at 16 bytes. The synthesized netlist
at 16 bytes has these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Standard-cell area (um2)
   * - Input fabric
     - 3,790
     - 1,114
     - 528.1
   * - Input core
     - 6,914
     - 1,970
     - 971.2
   * - Table builder
     - 13,312
     - 3,193
     - 1,742.8
   * - Decode pipeline 0
     - 16,637
     - 4,254
     - 2,323.6
   * - Decode pipeline 1
     - 16,657
     - 4,254
     - 2,325.7
   * - Copy engine with scheduler
     - 26,989
     - 6,205
     - 3,509.8
   * - Output packer
     - 2,885
     - 766
     - 393.3
   * - Configuration
     - 1,793
     - 412
     - 228.7
   * - Reset synchronizers, shared and top-level cells
     - 402
     - 16
     - 40.1
   * - Standard cells
     - 89,379
     - 22,184
     - 12,063.3

With the 12 macros that is 89,391 cells, about 1.8 times the estimate of
50,000 and under the ceiling of 100,000. A quarter of the cells are
registers, and most of them hold state that the plan requires but that the
estimate did not count:

- the decode parameters of each context, about 630 bits after compaction,
  about 5,000 registers for the eight
- the 16-byte rows of the copy engine, a write combiner and a kept row per
  context (4,096 bits), the three write-pipe stages, the four-entry output
  queue and the fetched and sampled rows
- the builder's code lengths and partial table words
- the staging flags and pointers of 16 entries per context
- one register kept for every RTL register, so that the layout can be
  proved against the RTL register by register (about 5% of the cells)

Each register also brings its enable and reset logic, and the scan twin
adds area at the floorplan.

Rotated fakeram pins. In the kit's LEF views the M4 obstruction and the M4
supply rails of a fakeram reach its pin edge, so after rotation no pin has
an access point (0 of 2,726 in the first floorplan). The flow uses run-time
copies of the three LEFs in which both start 0.1 um in from the pin edge,
and places each macro so that its pins sit on the M4 and M5 tracks. The
router's pin-access step then reaches every pin. Sign-off reads the same
copies.

Power grid and IR drop
----------------------

M1 and M2 carry the rails, M5 and M6 straps run over the core and across
the rotated macros' M4 rails, and M7 to M9 carry straps whose M9 segments
are the block's supply pins. Signal routing stops at M7. The static IR
limit is 3% per rail at the workload's power, with each history bank at
1.5 mW, each table RAM at 2.0 mW and each staging RAM at 0.6 mW. Sign-off
feeds the grid at points on the M9 straps that stand for the chip grid's
connections. The chip grid above this block takes its own share of the
drop, so the 3% here is the block's share alone.

Routing and fill
----------------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries only the
cell pins and rails, and M8 and M9 only the supply straps.

The first global route, with the router's full capacity on every layer,
used 14% of the tracks (24% on M4, the busiest) and had no overflow. Its
most crowded gcells lay in the bank channels, next to the bank pins, at up
to 116% of what detailed routing can fill, and 0.6% of the die was over
100%. We cut the global router's capacity on M2, M3 and M4 by 30%, because
those layers also carry the cell pins and the turned macros' M4 pins. Long
wires then move up to M5 to M7, which stay under 20% full, and the share of
the die over 100% falls to 0.2%. Nothing overflows in the channel mouths,
so no soft blockage is placed there.

Detailed routing can end with a few minimum-area markers on M4 where wires
crowd a staging RAM's pins. The stage then removes the wires of the nets
that a marker names and routes them again, for up to three rounds. In the
last run one round cleared four such markers.

The rows are filled after routing with decap cells first and then fillers,
each in all three threshold flavours so that every implant row is matched.
ASAP7's fillers are one and two sites wide, and alone they would have taken
about 780,000 instances. With decaps it is about 140,000. The router's own
check found no violation after the fill.

The GDS is merged in KLayout from the routed DEF and the kit's cell GDS of
the three flavours. The fakeram and fakeregfile macros have no GDS in the
kit, so they stay empty cells under their own names and are checked as
black boxes at their LEF pins.

Distance-check ECO
------------------

The ECO revision ``bokaro_eco`` reports a match that reaches before the
start of its 4 KB block as corrupt. A match of distance d loaded at output
position p of its block (the bytes already output, below 4096 at any load)
reaches back when d is greater than p. It copies nothing, and neither does
any later match of the block, while the block's literals are still written.
The completion carries code 8, whatever error the decoder finds later in
the block, and the output length counts the bytes written. No byte of stale
history leaves the block. A match that would also overflow, with no failing
match before it, ends the block with code 6, because the decoder stops
before it pushes the match. Only the end of the 4 KB block clears the
fault, since a DEFLATE block that is not final ends in a new header, not in
an end record. Reset clears it too.

The compare sits in the copy engine, at the load of a match record into
its context's issue state, beside the subtraction that forms the source
address. That keeps it out of the copy pick and off the issue stage, which
is already the engine's critical path. The borrow of the subtraction is the
last term to arrive, so every other term of the flag is joined before it.
A context that has a fault leaves its next PREPARE for IDLE and loads no
chunk register, so no chunk of the block issues after the fault. The
record kinds are left alone, because they start the engine's grant and
push paths, and literals go on. The decoder's codes stay below 8, so the
fault sets the low four bits of an end record's code to 8 where each
context's queue head holds them, ahead of the side grants.

The change is made on the routed base database (``eco/``), with the
requirements' frozen rules:

- at most 400 instances added or moved; macros, pins, power grid and clock
  tree unchanged
- new flops on existing clock leaves and scan chains

The base carries spare cells over its whole area (next section). The new
flags take spare flops, so the tree and chain lengths stay as they are. The
requirements estimate the change at under 150 gates and a few flops. It is
written as gates on the routed base netlist, 144 gates and 8 spare flops.
The per-context compare and its alternatives are recorded in
``runs/eco.rst``.

Two revisions carry the change. ``bokaro_eco`` takes spares where they lie
within 8 um of a gate's logic and adds the other cells, with buffers from
timing repair, so it needs new base layers and serves only before they are
released. ``bokaro_eco_metal`` makes the change from spares alone. It adds,
removes, moves and resizes no instance, so only wires and vias change and
it can follow the release of the base layers.

Spare cells
-----------

A change after the base layers are released can only rewire cells that are
already there, so the base carries a reserve of spare gates, buffers and
flops over the whole standard-cell area. The reserve is sized for a change
of the distance check's size, about 130 gates and 8 flops, at about 2% of
the base's cells.

Placement. In base 1.2 the core is cut into a grid of 14 by 5 cells (34.9 x 24.4 um).
Each grid cell gets one group at the free place nearest its centre, clear of
every macro and its 2 um halo, so groups also stand in the bank channels and
between the staging RAMs. A group fills three rows, about 4.6 um wide. The
groups are made after global placement, placed legally on the rows and fixed
(``FIRM``), so that detailed placement moves the logic around them and no
later stage moves them. Base 1.3 places the same 70 groups by register density and adds a
reserve at the copy engine (Base 1.3, below). Gates and tie cells are kept from repair
(``dont_touch``). The same search runs in the floorplan stage, which counts
the groups in the starting utilization before any is made.

Mix. The kinds follow the base netlist's most used functions (OAI22,
INV, NAND2, AOI22, OAI221, AO32, AOI21, OAI21, AND2, OR2, NOR2, after the
flops) and the distance check's gate list. One drive strength of each keeps
the group small. It is the smallest that drives a wire to the next group,
about 35 um, with a slew under 100 ps at SS (x1 or x2), except MAJI, which
the kit has only at xp5. The two BUFx4 give a change its timing margin.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Why
   * - INVx2, NAND2x1, AND2x2, AOI21x1
     - 2 each
     - most used in the base and in the check
   * - BUFx4
     - 2
     - long wires and fanout of a change
   * - NOR2x1, OR2x2, OAI21x1, AO21x2, OA21x2
     - 1 each
     - base and check
   * - AOI22xp5, OAI22xp5, AO32x1
     - 1 each
     - most used in the base
   * - AO22x2, OA211x2, AO222x2
     - 1 each
     - the check, and two-cell forms of AOI222 and AOI32
   * - MAJx2, MAJIxp5
     - 2 each
     - the check's borrow chains
   * - SDFHx1 on core_clk
     - 1
     - a new core register
   * - SDFHx1 on fabric_clk
     - 1 in 8 groups
     - a new fabric register
   * - TIELOx1
     - 2
     - ties, at most 36 inputs each

Flops. Every group has a core_clk flop. The fabric_clk flops follow the
register counts of the two clocks, 70 x 1,122 / 21,062 rounded up to 4,
but a change of the distance check's size needs 8, so there are 8. The
first goes to the group nearest to the most fabric_clk registers, and each
next one to the free group nearest to the fabric_clk register that lies
farthest from those already chosen. Each spare flop has its D tied low,
its clock pin on its clock's root net and its scan enable on ``scan_en``
before the tree is built, so the tree builder puts it on an ungated leaf
beside its neighbours and the scan stitch takes it into a chain of its
clock. The stitch never ends a chain on a flop whose D is tied, so an unused
spare never drives ``scan_out``. Spare flops have no reset pin, like every
flop of the block. A new register that needs a reset takes the synchronous
reset into its D logic from a spare gate, as the distance check's flags do.

Reach. The placement stage measures, for every register, the distance to
the nearest spare flop of its own clock and to the eighth nearest, and stops
when the nearest lies more than 50 um away. In the base of release 1.2:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Spare flops
     - Farthest register from one
     - From eight
   * - core_clk
     - 21,062
     - 70
     - 29.8 um
     - 88.0 um
   * - fabric_clk
     - 1,122
     - 8
     - 34.6 um
     - 219.5 um

A change of one or two registers finds spare flops of its clock near any
unit. A change of eight core_clk registers takes flops up to 88 um away, and
one of eight fabric_clk registers up to 220 um, across the input unit's
stretch of the south edge.

Distance check. The metal-only revision builds the check from the spare
kinds only. AOI222 becomes AO22 and AOI21, AOI32 becomes AO32 and INV, and
the other gates take the spare of their function at another drive
strength. That gives 128 gates and 8 flops. The form of the second
metal-only attempt, with code 8 alone, takes 144 gates and 8 flops from the
same kinds (``runs/eco.rst``, Code 8 alone).

.. list-table::
   :header-rows: 1

   * - Function
     - Needed
     - In the grid
   * - MAJ, MAJI
     - 16 each
     - 140 each
   * - INV
     - 14
     - 140
   * - AOI21
     - 16
     - 140
   * - NAND2, AND2
     - 8 each
     - 140 each
   * - OA211, OAI21, OA21, NOR2, AO22
     - 8 each
     - 70 each
   * - AO21, AO222, OR2, AO32
     - 6, 2, 1, 1
     - 70 each
   * - SDFHx1 on core_clk
     - 8
     - 70

The issue state (``state_q``, ``position_q``) of the eight contexts lies
within about 32 x 42 um around (273, 103) um, and the rest of each
context's registers spread over about 90 x 50 um around (230, 95) um. Two
groups lie within 20 um of the issue state (49 and 63) and seven within
55 um, against about one group's worth for each context. The completion
code takes the groups next to the output entries at (191, 99) um. The
metal-only revision assigns the spares by the shortest wire of the patch's
nets (``eco/metal.tcl``), and the two BUFx4 of each group are the margin
for the longer wires.

Cost. Figures from the floorplan and placement stages of the base
synthesized from the RTL of release 1.2, and from the Liberty views.

.. list-table::
   :header-rows: 1

   * - Item
     - Without spares
     - With spares
   * - Cells
     - 89,153 synthesized (sign-off's count)
     - 1,968 more (2.2%), 70 groups of 28 and 8 fabric flops
   * - Starting utilization (limit 54.5%)
     - 54.02%
     - 54.39% (216.2 um2 of spares)
   * - Clock sinks, core_clk / fabric_clk
     - 21,062 / 1,122 registers
     - 70 / 8 more
   * - Scan chains
     - 3,007 to 3,008 core, 1,114 fabric
     - 3,017 to 3,018 core, 1,122 fabric
   * - Leakage, RVT
     -
     - 0.27 uW at TT, 3.7 uW at SS

The spares draw no switching power beyond the clock pins of their flops.
The outline stays frozen at 62,338.9 um2 of die. Power, IR drop and clock
skew of the base with spares are recorded against release 1.1 in
``runs/base_spares.rst``.

Base 1.3: spares for the pending change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements say that the customer's approval of the distance check is
pending when the base ships, so the base's spare plan provides for that
change as it would for any known pending change. Two metal-only attempts on
base 1.2 did not close (``runs/eco.rst``): the spares that the check took
stood 20 to 160 um from the copy-issue logic that they join, and each wire
cost a base path 20 to 60 ps. Base 1.3 keeps the RTL, the outline, the
macros, the pins, the power grid and the rule of 54% to the whole percent,
and changes only the spare plan and the implementation settings below. A
first version of this part was written before base 1.3's first layout and
reviewed (findings B1 to B11 in ``doc/design_review.rst``); this is the
version after the review.

Groups by register density. In base 1.2, 18 of the 70 groups are the
nearest group to no register at all: the columns at x = 17 and 52 um and
at x = 436 and 471 um, west and east of the registers, which span x = 73.5
to 419.2 um between the bank macros. Base 1.3 keeps 70 general groups with
the same mix, placed after global placement at the k-means centres of the
registers of both clocks (counted in 2 um bins). The rounds start from the
grid's centres, a group that no register is nearest to moves to the register
farthest from its own centre, and the rounds stop when no centre moves by
1 um, so the result repeats. Each centre then takes the nearest free place
clear of the macros, their halos and the groups already placed. The 50 um
reach bar of every register to a spare flop of its clock stays, and so does
the choice of the eight fabric flops. The placement stage prints each
clock's reach and, for each unit, its worst register's distance to the
nearest and eighth nearest spare flop of its clock and to the nearest and
third nearest group. ``runs/base13.rst`` sets them beside base 1.2's.

Reserve at the copy engine. Each of the eight contexts gets a reserve in
three parts, each at the logic that its gates join:

.. list-table::
   :header-rows: 1

   * - Part
     - Place
     - Cells
   * - Flag
     - the full adder whose carry enters bit 11 of the context's
       source-address subtraction, found back from ``source_address_q[11]``
     - MAJx2 2, MAJIxp5 2, NAND2x2, OA211x2, OR2x2 2, AO21x2, OA21x2,
       OAI22x1, OAI21x1, AO222x2, BUFx4, INVx2, SDFHx1 on core_clk
   * - Code
     - the queue head's code and kind bits (``entry_q[0]`` bits 32 to 35
       and 44)
     - NOR2x2 3, OR2x2 3, NAND2x2 2, AND2x2, OA21x2, OAI21x1, BUFx4, INVx2
   * - Cut
     - the issue state (``state_q``)
     - AND2x2, NAND2x2, INVx2

Each part also holds the ties that its inputs need. The parts hold the kinds
of the context that takes the most of them in the second metal-only
attempt's form (144 gates and 8 flops, ``runs/eco.rst``, Code 8 alone), and
the flag's part holds an OAI21 and an AO222 for the flag's other form. Gates
and buffers are SLVT, at x2 where the kit has it, so that a gate drives its
wire to the base logic beside it with a slew under 100 ps at SS. The flop
stays RVT, like every spare flop. The x2 inputs double the load on the base
nets that a gate taps, which the gate script limits by taking a net from a
weak driver last.

Margin for the change. A trial of the change on base 1.3's first layout,
with the reserve in place, cost the copy-issue groups 12.0 to 17.3 ps of
setup slack (issue state, copy pick, queue heads). Attempt 1's paths put the
cost of its own form at 150 to 300 ps, with wires of 20 to 76 um that the
reserve removes, so they do not apply to this form. The flow therefore
holds every register group that the check's nets reach 20 ps inside the
clock during placement, repair, clock tree and routing: the context's
subtraction, chunk, combiner and issue-state registers, the queues, the copy
pick, the write pipe and the output entries, 5,079 endpoints. The margin is
a constraint file of the flow's own (``flow/margin.sdc``), a max-delay of
the period less 20 ps that keeps the clock latencies, uncertainty and setup
of a clocked check. Only the layout stage scripts read it, once more after
the clock tree's second read of the functional SDC, and it stops a stage
when it matches no endpoint. Sign-off's constraints, the hand-off SDC, both
revision stages and the own checks do not read it. The stage reports from
placement to detailed routing include it.

Budget:

.. list-table::
   :header-rows: 1

   * - Item
     - Base 1.2
     - Base 1.3, planned
   * - Spare groups
     - 70 general
     - 70 general by register density, 24 reserve parts
   * - Spare cells
     - 1,968 (2.2% of 89,153)
     - about 2,260 (2.5%)
   * - Spare area and starting utilization (limit 54.5%)
     - 216.2 um2, 54.39%
     - about 248 um2, 54.44%
   * - Clock sinks, core_clk
     - 21,062 + 70
     - 21,062 + 78
   * - SLVT share (cap 28%)
     - 4.8%
     - about 5.0%
   * - Spare leakage
     - 0.27 uW at TT, 3.7 uW at SS
     - about 1.5 uW more at TT and 9 uW more at SS, from the SLVT reserve
   * - Copy-issue endpoints in layout
     - the clock
     - the clock less 20 ps; sign-off unchanged
