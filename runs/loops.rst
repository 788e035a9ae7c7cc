Decode and pick loops
=====================

Two loops must close in a fixed number of cycles at 875 MHz. A context's
decode loop runs from its table address through the table read to its next
table address in four cycles, because each pipeline interleaves four
contexts. The picks choose one ready context every cycle for each pipeline
and for the copy engine, from registered state to registered grants, in
one cycle. The decode loop reaches the two tables, each 166.6 um long, at
the west and east corners of the outline.

Decode loop
-----------

Each stage takes one cycle, and the four contexts of a pipeline follow each
other through the stages. The RAM's own input latch is the loop register
between stage 4 and stage 1. Stage 4 drives the next address onto the
``addr_in`` and ``ce_in`` pins of ``u_table.u_ram``, and the RAM latches it
at the same edge as the ``read_*`` flops, which carry the code length, the
symbol's place in the word and the undefined flag that stage 1 needs beside
the word. Only the address selection (the stage 4 match or a parked index,
and the builder's fill address) lies between the stage 4 match and the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Work
     - Registers at its end
   * - 1 Read
     - The RAM returns the latched word. The symbol is taken from the word
       and classified, the window (merged with the held refill word when it
       is short) is shifted past the lit/len code, and a stored chunk is
       sized.
     - ``symbol_*``
   * - 2 Symbol
     - Length base and extra bits, window shifted past them, distance code
       matched against the slot's distance limits.
     - ``distance_*``
   * - 3 Distance
     - Distance symbol from the slot's list, base and extra bits, faults in
       stream order, bits of the iteration and the next look-ahead. The
       slot's lit/len limits and offsets are registered for stage 4. The
       pipeline pick for the next iteration runs here.
     - ``next_*``, ``u_pick`` grant registers
   * - 4 Next
     - Next code matched against the lit/len limits, sorted index formed
       and driven onto the RAM pins. The slot's window drops the bits of
       the iteration.
     - RAM input latch, ``read_*``, ``parked_*``, ``window``, ``count``,
       ``hold*``

The window registers are loop state as well: stage 4 writes them and the
next iteration's stage 1 reads them.

Picks
-----

- Pipeline pick (``bk_pipe_pick``). The context in stage 3 goes first when
  it stays ready (``cont_req``), and the parked contexts follow in
  round-robin order (``park_req``). Readiness is predicted in stage 3 from
  the bits left after the iteration and the symbol-queue room, counting the
  records in flight. A fault found late in the iteration cancels the grant
  in stage 4 rather than delaying the pick. The grant registers feed
  ``park_req`` again through ``busy_now`` in the next cycle, so the pick is
  a one-cycle loop.
- Copy pick (``bk_scheduler`` in ``bk_copy_engine``). A context is eligible
  when its chunk is ready, it is not the context in issue, its bank is not
  booked for the read cycle and the output has room for a chunk that
  completes a row. Every input is a flop: the context's ``state_q``,
  ``read_q`` and ``full_q``, the booking shift register ending in
  ``bank_busy_q``, ``used_q`` and ``last_full_q``. The grant registers are
  ``grant_valid``, ``grant_ctx``, ``last_grant_q``, ``last_full_q`` and
  ``after_last_q``.
- Copy issue. In the cycle after the pick, ``grant_ctx`` selects the
  context's chunk and updates its issue state. An aligned long match forms
  its next chunk by increment at issue (``steady_q``), so it stays ready.
  That state changes only at the end of the issue cycle, which is why the
  pick leaves the context in issue out.

Placement
---------

The loops get no placement constraint of their own. Global placement is
timing-driven with repair, and the tables are fixed at the corners (table 0
from x = 2.2 to 168.8 um, table 1 from x = 324.6 to 491.2 um). The placer
put the stage registers of both pipelines in the centre of the die, with
group medians between x = 169 and 354 um in both the placed and the routed
database. The plan's floorplan places each pipeline's stage registers in
order along its table's edge, but the flow does not enforce that. Stage 4
of pipeline 0 therefore runs up to 256 um from ``next_look`` to the address
end of table 0 at placement.

Worst paths
-----------

We timed each stage with ``scripts/loop_paths.tcl`` in the layout tool, at
the SS corner with ``constraints/func.sdc`` (5% OCV, 10% on the macros and
the uncertainties):

- Placement. ``build/pnr/3_3_place_detail.odb`` with placement-estimated
  wires and ideal clocks, as the placement stage reports.
- Sign-off. ``build/pnr/6_final.odb`` with propagated clocks and the SS
  parasitics that sign-off extracted for the base's current sign-off
  (``build/signoff/bokaro/parasitics/SS.spef``, setup +116.4 ps). The
  parasitics are read before and after the constraints, as sign-off does.
  Sign-off's own reports give the worst slack of each endpoint and its five
  worst paths, not paths between stages, so we did not take the figures
  from them.

Each stage is defined by its start and end cells (``P`` stands for
``g_pipe*.u_pipe``, so both pipelines count). The picks take every start,
because anything that reaches a grant register in the cycle is part of the
pick.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Group
     - Start cells
     - End cells
   * - ``read``
     - ``P.u_table.u_ram``, ``P.read_*``, ``P.window*``, ``P.count*``,
       ``P.hold*``
     - ``P.symbol_*``
   * - ``read_data``
     - ``P.u_table.u_ram``
     - ``P.symbol_*``
   * - ``symbol``
     - ``P.symbol_*``
     - ``P.distance_*``
   * - ``distance``
     - ``P.distance_*``
     - ``P.next_*``
   * - ``next``
     - ``P.next_*``, ``P.u_pick.grant_*``
     - ``P.u_table.u_ram``, ``P.read_*``, ``P.parked_*``, ``P.window*``,
       ``P.count*``, ``P.hold*``
   * - ``address``
     - ``P.next_*``, ``P.u_pick.grant_*``
     - ``P.u_table.u_ram``
   * - ``pipe_pick``
     - every start
     - ``P.u_pick.*``
   * - ``copy_pick``
     - every start
     - ``u_copy.u_sched`` ``grant_*``, ``last_grant_q*``,
       ``last_full_q*``, ``after_last_q*``
   * - ``copy_issue``
     - ``u_copy.u_sched.grant_*``
     - ``u_copy.g_ctx*``

The paths are named inside ``g_pipe[N].u_pipe`` with their pipeline, cell
count and the distance between start and end pin.

.. list-table:: Decode loop
   :header-rows: 1
   :widths: 12 30 9 30 9

   * - Stage
     - Worst path at placement
     - Slack (ps)
     - Worst path at sign-off
     - Slack (ps)
   * - 1 Read
     - ``read_slot[1]`` to ``symbol_stored_more``, pipeline 1, 22 cells,
       30 um
     - +149.9
     - ``read_slot[0]`` to ``symbol_stream[46]``, pipeline 0, 19 cells,
       44 um
     - +160.3
   * - 1 Read, from the RAM
     - ``u_table.u_ram`` to ``symbol_length_extra[1]``, pipeline 0,
       10 cells, 200 um
     - +264.1
     - the same path
     - +265.7
   * - 2 Symbol
     - ``symbol_length_extra[2]`` to ``distance_index[4]``, pipeline 0,
       23 cells, 102 um
     - +116.4
     - ``symbol_stream[14]`` to ``distance_index[0]``, pipeline 1,
       23 cells, 69 um
     - +187.7
   * - 3 Distance
     - ``distance_code_length[1]`` to ``next_info[0]``, pipeline 1,
       18 cells, 66 um
     - +179.1
     - ``distance_code_length[1]`` to ``next_data[0]``, pipeline 1,
       17 cells, 68 um
     - +149.5
   * - 4 Next
     - ``next_slot[1]`` to ``window[387]``, pipeline 0, 20 cells, 48 um
     - +120.1
     - ``next_slot[1]`` to ``count[23]``, pipeline 1, 27 cells, 14 um
     - +141.9
   * - 4 Next, into the RAM
     - ``next_look[3]`` to ``u_table.u_ram/addr_in[5]``, pipeline 1,
       26 cells, 345 um
     - +127.6
     - the same path
     - +193.2

.. list-table:: Picks
   :header-rows: 1
   :widths: 12 30 9 30 9

   * - Loop
     - Worst path at placement
     - Slack (ps)
     - Worst path at sign-off
     - Slack (ps)
   * - Pipeline pick
     - ``u_input_core.rf_bits[7]`` to ``g_pipe[1]``
       ``u_pick.grant_slot[1]``, 23 cells, 7 um
     - +162.5
     - ``u_input_core.rf_valid[1]`` to ``g_pipe[1]``
       ``u_pick.last_park[1]``, 27 cells, 29 um
     - +137.5
   * - Copy pick
     - ``u_copy.g_ctx[0].state_q[1]`` to ``u_sched.after_last_q[4]``,
       17 cells, 26 um
     - +256.0
     - the same path
     - +248.3
   * - Copy issue
     - ``u_sched.grant_ctx[0]`` to ``g_ctx[1].kept_tag_q[4]``, 10 cells,
       36 um
     - +317.0
     - ``u_sched.grant_ctx[1]`` to ``g_ctx[4].position_q[9]``, 10 cells,
       16 um
     - +338.2

These figures are from the base with the parameterized copy engine
(laid out from the sources of commit ``cc7a7dd``, which the release commit
``d199a58`` leaves as they are for the base, with the SS parasitics of a
whole sign-off run on that layout), refreshed with ``make loop-paths``.
The tables of the earlier base, before the copy width became a parameter,
had the same structure with slacks from +106.6 to +292.9 ps at placement
and from +149.3 to +306.6 ps at sign-off. The worst core_clk path of the
placed design (+84.3 ps) and of the routed design (+109.0 ps at sign-off)
lie outside these loops, and the loops keep at least 137.5 ps at sign-off.

On the earlier base, stage 4 into the RAM was the worst core_clk path of
the placed design, and the routed design's worst setup path lay in the table
builder (+116.4 ps). Most of the stage 4 path into the RAM is the ripple add
of the code value and the length's offset in ``bk_code_match``, eight full
adders, as in this routed path of the earlier base into table 1:

::

     3  116.6  365.1 ^ g_pipe[1].u_pipe.next_lit_offset[126]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     2   38.1  403.2 v _097144_/Y (NOR2xp67_ASAP7_75t_L)
     1   58.1  461.2 ^ _097145_/CON (FAx1_ASAP7_75t_R)
   ...
     1   77.2  887.8 v _105779_/SN (FAx1_ASAP7_75t_R)
   ...
         20.2 1122.0 ^ g_pipe[1].u_pipe.u_table.u_ram/addr_in[6] (fakeram7_2048x39)
   ...
         16.8 1349.8 ^ g_pipe[1].u_pipe.u_table.u_ram/clk (fakeram7_2048x39)
   ...
        -50.0 1272.6   library setup time
   ...
               150.6   slack (MET)

We compared each sign-off figure with sign-off's own slack at the same
endpoint (``timing/func/SS``). Where sign-off's worst path into that
endpoint has the same start, the two agree within 1.0 ps (150.7 against
150.6 ps into table 1, for example). Taken over the end cells with any
start, sign-off's endpoint slacks show two paths worse than the stage's own
path:

- into ``window[2]`` from ``hold_bits[9]`` at +140.5 ps, the merge of the
  held refill word in the window step
- into ``g_ctx[4].position_q[12]`` from ``position_q[1]`` at +168.2 ps, a
  context's own position update, which does not pass the grant

Restructurings
--------------

Every change of the loop logic in the history was committed before the
first placement was recorded, and no run record holds a before and an after
for any of them.
No loop module has changed since ``ad1639d``. After the freeze only
``bk_reset_sync``, ``bk_input_fabric``, ``bokaro`` and the copy engine's
assertions changed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Change
     - Where
     - Loop and stage
     - Before
     - After
   * - The next iteration is picked in stage 3 from readiness predicted
       there, the RAM's input latch is the loop register, and unpicked
       contexts park
     - Plan, design review R1
     - Decode loop, stages 3 and 4, pipeline pick
     - No run. The review's case took 5 to 6 cycles an iteration, an
       estimated 3.1 to 3.7 bytes per cycle
     - The bench passes with the assertion of one read every fourth
       cycle, and the workload gave 4.57 bytes per cycle at the freeze
   * - Limits kept in their 135 significant bits, the shortest code
       length found by a wide OR rather than a running chain, each length's
       index added before the select, the slot's lit/len limits and offsets
       registered in stage 3, late faults cancel the grant in stage 4, the
       held refill word merged in stage 1
     - ``af6cd51``
     - Decode loop, stages 1, 3 and 4, pipeline pick
     - No run, part of the pipeline's first RTL
     - First placement, +76.1 ps on core_clk for the whole design, no loop
       path named
   * - The previous grant is counted in the credit outside ``used_q``, the
       context in issue is left out, and bank bookings run through a shift
       register so that the busy mask is a flop
     - ``52d2f09``
     - Copy pick
     - No run, part of the copy engine's first RTL
     - As above
   * - The distance extra bits are compared with the bits left after the
       distance code, not with the iteration's total (the commit estimates
       five gate levels)
     - ``ad1639d``
     - Decode loop, stage 3
     - No run isolates it. The first two placements (+76.1 and +82.0 ps
       on core_clk) straddle RTL changes that their record does not name,
       and neither names a stage 3 path
     - Stage 3 now has +139.9 ps at placement and +193.9 ps at sign-off.
       The port traces with the change taken out are the same (below)

Two changes of the layout moved the loop figures, and their records give
both sides:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Before
     - After
   * - ``scan_en`` tree built by location (``08aa9c8``), same netlist
     - +54.6 ps on core_clk, the pipeline pick from ``g_pipe[0]``
       ``state[10]`` to ``u_pick.grant_slot[0]``, 11 cells
     - +87.6 ps on core_clk, now stage 4 from ``next_look[4]`` to the
       address pins of table 0, 10 cells
   * - Macro clock chains priced as routed (``0583b43``)
     - Far macros, tables among them, -43.9 to -3.7 ps against the register
       mean at SS. Worst setup into the macros +163.5 ps
     - -16.2 to +7.4 ps. Worst setup into the macros +147.0 ps

These slacks are those of the placement report and of the router, as the
records give them.

Port traces
-----------

``make trace-compare`` runs the simulator over the twelve bench runs and
compares the port traces with ``tests/freeze``. On the RTL with the
parameterized copy engine (commit ``d199a58``):

::

   SAME workload: 31171 core and 35622 fabric edges, 4.5 s
   SAME whole_packets: 92209 core and 105377 fabric edges, 5.6 s
   SAME block_types: 25616 core and 29274 fabric edges, 4.4 s
   SAME errors: 31084 core and 35523 fabric edges, 4.3 s
   SAME framing: 21143 core and 24162 fabric edges, 3.1 s
   SAME backpressure: 21405 core and 24462 fabric edges, 3.7 s
   SAME config: 14080 core and 16091 fabric edges, 3.0 s
   SAME copy_hazards: 64434 core and 73635 fabric edges, 5.9 s
   SAME ring: 33485 core and 38267 fabric edges, 3.9 s
   SAME core_reset: 14139 core and 16158 fabric edges, 3.3 s
   SAME fabric_reset: 19024 core and 21741 fabric edges, 3.6 s
   SAME pointer_sweep: 25864 core and 29557 fabric edges, 3.4 s
   PASS port traces compare: 12 of 12 runs, 27 s

The traces in ``tests/freeze`` are not those of the freeze commit. The two
fixes of the second review (R16 and R14 in RTL freeze, Changes after the
freeze) moved every run's reset timing, and the traces were recorded again
from the changed RTL, which is the reference now. Neither fix touches a
loop module. The ``copy_hazards`` trace was recorded once more for its new
cases, from the same RTL, before the copy width became a parameter, so the
comparison above also shows the parameterized engine cycle-exact at 16
bytes.

The freeze traces were recorded after every loop restructuring, so they
cannot show one of them cycle-exact by themselves. For the last one we ran
the comparison on a copy of ``rtl/`` with ``ad1639d`` taken out
(``scripts/port_trace.py compare --rtl``). All twelve runs were the same.
With ``distance_past`` tied low in another copy, the ``errors`` run failed
at beat 159 of context 5, so the runs do reach that logic.

Refreshing the figures
----------------------

``make loop-paths`` prints one ``LOOP`` line per group for the placed and
the routed database, and writes the full paths to
``build/check/loops_place.rpt`` and ``build/check/loops_routed.rpt``:

::

   LOOP address     +150.6 ps  15 cells  193.4 um  g_pipe[1].u_pipe.next_lit_offset[126]$_DFF_P_ -> g_pipe[1].u_pipe.u_table.u_ram/addr_in[6]

The routed figures need sign-off's SS parasitics of the same layout
(``LOOP_SPEF``). The script stops when a loaded net has no parasitics, when
a group matches no cell or when a group has no timed path. It failed, as it
should, on a parasitics file cut after 2,000 nets (105,639 loaded nets
without parasitics) and on a group name that matched no register. Both
databases took 23 s together with 2 threads.

Not run
-------

- No timing of the design without ``ad1639d``, so the slack that it gained
  is not measured.
- Setup at the FF and TT corners, and hold, which sign-off checks for the
  whole block (+6.3 ps at FF).
- The tables give the worse of the two pipelines only. The other pipeline
  is in the full reports.
