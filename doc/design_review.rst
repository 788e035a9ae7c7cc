Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Only faults shown with a
failing case were kept. Every fix below is in the plan and the interface
note. The last column names the bench run (``+test=NAME``) or flow step that
covers the finding.

A second review of the plan, after the RTL freeze, gave R13 to R18. Each
case was turned into a directed test or an assertion and run on the RTL.
Three held for the design as built and were fixed in the RTL (R14, R16) or
in the interface (R15). The other three held for the plan's wording but not
for the RTL, which already avoided them; their tests stay in
(``runs/copy_cases.rst``, ``runs/reset_cases.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A context became ready only after leaving stage 4, so the registered
       grant steered the RAM one or two cycles late. Each iteration took 5
       to 6 cycles and throughput fell to 3.1 to 3.7 bytes per cycle.
     - High
     - The next iteration is picked in stage 3 from readiness predicted
       there. The RAM's input latch is the loop register. Unpicked contexts
       park.
     - Assertion in ``bk_decode_pipe`` that a ready context reads its table
       every fourth cycle. ``workload`` (bytes per cycle)
   * - R2
     - One ``s_axis_tready`` in front of 16 beats per context. A source
       sending a 103-beat packet whole blocked the stream at beat 17 for
       about 5,700 cycles, about 0.7 bytes per cycle.
     - High
     - ``s_axis_room[7:0]``, registered, for per-context flow control, and
       ``s_axis_tready`` registered from a skid buffer.
     - ``workload`` (interleaving source), ``whole_packets``
   * - R3
     - A reset of one domain alone lost accepted blocks. A fabric reset
       discarded a staged block that never got a completion, a core reset
       cleared a queued completion, and beats were accepted after
       ``core_rst_n`` fell.
     - High
     - The staging crossing is reset as one piece by either reset.
       ``s_axis_tready`` and ``s_axis_room`` are low while either reset is
       active. After every reset one abort beat per context covers every
       accepted block without a completion.
     - ``core_reset``, ``fabric_reset``
   * - R4
     - A Gray pointer reset on one side alone jumped several bits, so the
       other side could sample 14 or 15 and read a stale entry as a
       descriptor.
     - Medium
     - Both pointer sets and their synchronizers clear together and then
       change only by Gray steps.
     - ``pointer_sweep`` (resets at many pointer values, jittered clock
       phase)
   * - R5
     - Staging held only TDATA. TLAST on beat 50 of a 103-beat packet made
       the core read the next packet's descriptor as block data.
     - High
     - Two flags per staging entry (last beat, framing error) cross with
       the entry under the same pointers. The beat that reaches the length
       is published only with its TLAST. Beats past the length are dropped.
     - ``framing`` (TLAST early and late, TKEEP short, each followed by a
       good block)
   * - R6
     - Distances over 4096 and output over 4 KB broke the ring. Distance
       8193 read as 1 in 13 bits, distance 4120 gave old or new bytes
       depending on write timing, and length-258 matches ran past 4 KB.
     - High
     - The bank is exactly a 4 KB ring, with forwarding keyed on the
       wrapped source row. Records carry the distance modulo 4096 with a
       flag for 4096 and above. Output past OUT_LIMIT (at most 4096) ends
       the block with code 6.
     - ``ring``, ``errors`` (a block that expands past 4 KB)
   * - R7
     - Copy grants did not book the bank's write slot. A length-258 match at
       distance 100 was granted four reads in a row and a completed row was
       lost.
     - Medium
     - The copy pick books the read cycle and the later write cycle of a
       completed row. The write buffer holds every row in flight and
       forwards from all of them.
     - ``copy_hazards`` (length 258 at distances 17 and 100),
       ``backpressure`` (50 stalled cycles mid-match), assertion of one
       access per bank per cycle in ``bk_copy_engine``
   * - R8
     - One kept source row was shared by all contexts. Contexts 1 and 6
       alternating straddling matches overwrote each other's row.
     - Medium
     - A tagged kept row per context.
     - ``copy_hazards`` (contexts 1 and 6 together), bench watchdog
   * - R9
     - The builder rejected codes that RFC 1951 allows incomplete, such as
       a single one-bit distance code or no distance codes.
     - Medium
     - Accept a single one-bit lit/len or distance code and an empty
       distance code. The code-length code stays strict. An undefined
       symbol is an error only where it appears.
     - ``block_types``, with the expected output checked against zlib
   * - R10
     - A rotated fakeram's M4 pins can be reached only by a V4 via whose M4
       enclosure lies inside the macro's M4 obstruction. This would show
       only at detailed routing.
     - Medium
     - Pin access is proven at the floorplan by the router's pin-access
       step, in CI.
     - Pin-access check on the floorplan database (``make ci``)
   * - R11
     - The cell ceiling of 100,000 is twice the 50,000 estimate.
     - Medium
     - None. The ceiling allows for synthesis settings, which alone move
       the count by half. The planned size stays about 50,000, and the first
       synthesis's count is recorded in ``runs/``.
     - First synthesis count in ``runs/``, sign-off size check
   * - R12
     - At the end of a packet about 20 valid bits remain and no more input
       comes, so a rule of 63 valid bits never issued the last iterations.
     - Medium
     - A context is also ready once its packet's last word is merged. Bits
       past the end read as zero, and an iteration that consumes them ends
       the block with code 5.
     - ``block_types`` and ``errors``, with the bench watchdog on every
       completion
   * - R13
     - A context's kept row kept its tag across blocks. Block A's last
       match on context 0 read row 3, block B wrote 128 literals and then
       copied from position 48 at distance 80, and the tag would hit with
       block A's bytes.
     - High
     - None needed in the RTL. Every row write of a context, by a copy,
       a literal or a block end, loads the kept row and moves its tag.
       The plan now says so.
     - ``copy_hazards`` (row 3 rewritten by literals, copies, stored bytes
       and an end flush, then read), assertions ``kept_write_data`` and
       ``kept_write_tag`` in ``bk_copy_engine``
   * - R14
     - A core reset alone also cleared the input framing. The source, not
       in reset, sent beat 51 of a 103-beat packet after the reset, and it
       was parsed as a descriptor. It could write OUT_LIMIT or complete a
       block with a false tag.
     - High
     - One flag per context, set by a beat taken without TLAST and cleared
       with TLAST, reset by ``fabric_rst_n`` alone. After a reset a context
       with the flag set drops its beats through TLAST.
     - ``core_reset`` (a core reset in a long block, and in a stored block
       whose next beats read as a configuration write)
   * - R15
     - A source that interleaved contexts while ignoring ``s_axis_room``
       left one context's header half sent in the table builder while
       another context filled its staging and the skid buffer. The block
       hung.
     - High
     - The interface requires a source that interleaves packets of
       different contexts to follow ``s_axis_room``. Only a source that
       sends whole packets may ignore it.
     - Bench check of the rule on every run, seen to fail with
       ``+interleave`` on ``whole_packets``
   * - R16
     - The reset synchronizers asserted at once, into flops that take the
       reset on D. A reset falling a few picoseconds before an edge could
       leave ``s_axis_tready``, the room flags and the framing in
       different states beside a running source.
     - High
     - Two plain flops after each synchronizer, so a reset acts only at
       clock edges, when it falls and when it rises. The ports follow at
       the third edge.
     - Assertions ``high_phase`` and ``low_phase`` in ``bk_reset_sync``
       that a synchronized reset changes only at a rising edge of its
       clock, in ``core_reset``, ``fabric_reset`` and ``pointer_sweep``
   * - R17
     - Rows completed by literals had no booked bank cycle or write-bus
       slot, so a literal row and a copy row could meet on one side's
       write bus, and a stored block booked no write at all.
     - Medium
     - None needed in the RTL. Every row write goes through one write pipe,
       one push a cycle, and a literal or block end waits until its context
       has no chunk in flight. The plan now says so.
     - ``copy_hazards`` (stored blocks beside length-258 matches, matches
       right behind a row-completing literal), assertions ``one_push``,
       ``one_access`` and ``row_to_bank``
   * - R18
     - A distance saturated to 13 bits read the wrong ring address. At
       position 100, distance 8193 read address 101 instead of 99.
     - Medium
     - None needed in the RTL. Records carry the distance modulo 4096 and a
       flag for 4096 and above (R6).
     - ``ring`` (position 100 at distances from 4095 to 32768, fixed and
       dynamic codes)

The distance-check ECO was reviewed in the same way, from the requirements
and a description of the borrow form of its compare. Its findings are E1 to
E7. The form that ships was reviewed again, from the requirements, the
plan's ECO section and its RTL and interface text, by working the cases of
E8 to E11 through it. That review found no functional fault; E8 and E9 are
its findings, E10 and E11 came from writing the cases. A review of an 8-byte copy engine, which was measured and not adopted,
is kept with the measurement (``runs/copy_width.rst``). Its one finding
that holds at 16 bytes, on the plan's wording, is R19.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The plan let a 16-byte chunk take bytes from two source rows, the
       kept row and one new read. Length 7 at distance 106 to lane 9 would
       then take one chunk, where the engine takes two (1 byte, then 6).
     - Medium
     - The plan says that a chunk never crosses a source row and how a
       short distance is copied.
     - ``copy_hazards`` straddle cases (every distance of 1, 7, 8, 9, 15,
       16, 17 and 100 at all 16 destination offsets)
   * - E1
     - A fault flag cleared only by the block end would survive a core
       reset and fail the next block.
     - High
     - None needed. The flag is cleared by the copy engine's reset as well.
     - ``core_reset`` and the four-state check on the revision
   * - E2
     - If the end of a DEFLATE block that is not final cleared the flag, a
       reach in the first of two DEFLATE blocks would be lost.
     - High
     - None needed. Only the end of the 4 KB block gives an end record.
       The interface says so.
     - ``ring`` (a reach in the first of two DEFLATE blocks)
   * - E3
     - The description gave no gate count against the estimate of under
       150 gates.
     - High
     - Three attempts were measured (``runs/eco.rst``). The first two miss
       150; the third, attempt 2's function written as gates on base nets,
       has 119 and ships.
     - The gate script's count and proof, sign-off's frozen check
   * - E4
     - The plan named no spare cells, so new flops had no place on the
       clock tree and the scan chains.
     - Medium
     - The plan's ECO section lists the spare cells that the floorplan
       places, flops included.
     - Sign-off's frozen check of the revision
   * - E5
     - The head kind view adds a gate between the queue head and the load
       decision.
     - Low
     - Stated, with the queue heads' slack before and after.
     - ``runs/eco.rst``
   * - E6
     - The description did not say which code wins when an overflow
       follows a fault.
     - Low
     - The interface states one rule: a block with a fault completes with
       code 8.
     - ``ring`` (a later overflow in a block that has reached back)
   * - E7
     - The plan had no ECO section for a testbench to check code 8 against.
     - Medium
     - The plan has an ECO section, and the revision's interface gives
       code 8.
     - The revision's bench
   * - E8
     - The borrow form synthesized alone adds about 269 cells to the copy
       engine, 1.7 times the estimate of 150 gates.
     - Medium
     - Written as gates on the base netlist (attempt 3), the change is 119
       gates and 8 flops. The reach is exactly record bit 12 or
       ``position_q[11:0] < data[11:0]``; the gates reuse the base's carry
       chain for it.
     - Attempt 3's proof of every reached sink; the ``ring`` position cases
   * - E9
     - The interface said that a match with d greater than p ends the
       block with code 8, while its error codes say that one that also
       overflows ends with code 6. OUT_LIMIT 100, 99 literals, then a
       match of length 3 at distance 100 gives code 6 with length 99.
     - Low
     - The history section says the rule holds for a match that fits
       under OUT_LIMIT.
     - ``ring`` (reaches under OUT_LIMIT 100 that also overflow)
   * - E10
     - A reach at position 4095 cannot happen: every match is at least 3
       bytes, so it overflows first and the block ends with code 6. The
       last position that can end with code 8 is 4093.
     - Low
     - None needed in the RTL. The cases expect code 6 at 4095 and code 8
       at 4093.
     - ``ring`` (distance p + 1 at positions 4093 to 4095)
   * - E11
     - No case made the first match after a fabric reset reach back, or
       cut a block whose fault flag was set by a fabric reset.
     - Medium
     - The revision's bench holds marked packets at beat 50 and resets the
       fabric alone once all are held. The fault flag is cleared by the
       copy engine's reset, which either reset drives.
     - ``fabric_reset`` (contexts 1 and 6 cut with the flag set, contexts
       2 and 5 reaching first after the reset)

The spare cells of release 1.2 were reviewed from the requirements, the
plan's ECO and spare cell sections, the base's layout picture with the spare
groups marked and the place of each unit's registers. The reviewer worked a
change of a few gates and a flop in each unit, a new register with a reset,
a hold fix with no new cell, the completion-code path from spares only, and
unused spare flops in scan shift and the four-state check. Its findings are
S1 to S6. The cases with no fault: a small change in every core unit finds
a group within 10 um of the unit's registers, a reset comes into a spare
flop's D through a spare gate, one spare BUFx4 adds about 20 ps at FF for a
hold fix, and an unused spare flop shifts through SI and has a known QN
after the first clock in reset.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The completion-code path needed 41 added buffers in release 1.1
       (−280.1 ps before repair). From spares alone the eight groups over
       the copy engine hold 16 BUFx4, no cell can be resized, AOI32 becomes
       two cells, and the override gates spread over four groups 11 to
       30 um from the output entries, 75 to 110 um from the copy picker.
     - High
     - The mix takes x1 and x2 drives, and the metal-only stage assigns the
       spares by the shortest wire, weighted by setup slack, and drives
       loads that spread over 25 um through spare BUFx4 (12 taken). The
       finding holds: the revision misses setup by 241.5 ps at the router,
       on the code path, and the fault and issue-state paths miss by 184
       and 164 ps, because every spare in the copy-issue terms adds a wire
       of 20 to 60 um (``runs/eco.rst``). It is delivered with these
       figures and stays pending; closing it needs denser spares over the
       copy engine.
     - ``bokaro_eco_metal`` sign-off timing at SS, and the metal stage's
       count of instances added, moved and resized (0)
   * - S2
     - Only 4 fabric_clk spare flops (70 x 1,122 / 21,062), 14 to 119 um
       from the fabric registers' centre, so a fabric change of the
       distance check's size (8 flops) cannot be made.
     - Medium
     - At least 8 fabric_clk flops, placed at the groups nearest the
       fabric registers farthest from those already chosen. The placement
       stage prints the distance to the nearest and to the eighth nearest
       spare flop of each clock. In base 1.2 the nearest is within 29.8 um
       (core) and 34.6 um (fabric), and eight within 88.0 and 219.5 um.
       The plan states that eight fabric flops reach across the input
       unit's stretch of the south edge.
     - The placement stage's reach check (50 um to the nearest)
   * - S3
     - The plan put all eight contexts' issue state in 30 x 20 um around
       (270, 100) um with three groups within 30 um. The contexts'
       registers spread over 75 to 100 x 40 to 60 um around (227 to 235,
       89 to 99) um, and only two groups lie within 30 um of that point.
     - Low
     - The plan gives both the issue state and the whole context, and two
       groups within 20 um and seven within 55 um. The metal-only stage
       assigns spares by the shortest wire of the patch's nets instead of
       by a fixed group per context.
     - The metal stage's wire length and farthest spare, printed
   * - S4
     - 70 flops over 7 balanced chains add 10 to each, so the plan's
       3,008 to 3,009 without spares gave the wrong lengths.
     - Low
     - The plan gives 3,007 to 3,008 without spares (21,062 core registers
       less 8 unscanned synchronizer flops) and 3,017 to 3,018 with them.
     - The scan stitch's chain report and the CI scan check
   * - S5
     - A spare flop with D tied low is constant in reset and could be
       chosen as a chain's last flop, so that a later change that takes it
       without a reset leaves ``scan_out`` unknown.
     - Low
     - None needed: the scan stitch already leaves out of the chain ends
       every flop whose D is tied (83 in base 1.2). The plan says so.
     - The four-state check on the base and both revisions
   * - S6
     - The plan's 89,541 cells and 54.02% had no source in its other
       figures, which give the frozen netlist.
     - Low
     - The plan says that both come from the synthesis of the RTL and
       constraints of release 1.2, 89,153 cells by sign-off's count (the
       89,541 was an earlier synthesis, before the second reset pair left
       the constraints).
     - The floorplan stage's utilization report


The second form of the metal-only change, in which a fault no longer drops
literals, was reviewed from the requirements, the plan's ECO and spare cell
sections, the interface's error codes, the revised RTL, model and case
generator, and the reasons for the form. The reviewer worked ten cases
through the RTL and the model and checked the reach compare against
d > p for every position and distance. Its findings are M1 to M4. The cases
with no fault: a failing match just before the end record, a legal
multi-chunk match after a fault, a fault in one context while another
copies, short and far distances, a match at position 0, two DEFLATE blocks
in one packet, core and fabric resets after a fault, and no stale byte
leaving a block unmarked.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan still said that a fault drops every record to the block end
       and ends the block with output length p. For literals "ABCDEFGH",
       a match of distance 9, "xy", a match of distance 2 and "z", the RTL
       and the model give code 8 with "ABCDEFGHxyz", the plan "ABCDEFGH".
     - Medium
     - The plan's ECO section now gives the revised behaviour.
     - The revision's bench, whose cases the model and a token-level
       expectation both produce
   * - M2
     - Code bit 3 as a flag gave codes 9 to 15 where the requirements add
       one error code. A reach followed by symbol 286 completed with 12.
     - Medium
     - An end record of a faulted context reads its low four code bits as
       8, so the completion is 8 whatever the decoder finds later (four
       gates a context, 144 in all).
     - The five decoder errors after a reach in the ``errors`` run
   * - M3
     - The interface gave code 6 for a match that overflows and reaches
       back, and also a code for an overflow after a fault, which disagree
       when an earlier match has failed.
     - Low
     - Each rule is stated once: code 6 needs no earlier failing match, and
       the decoder's count for code 6 includes the dropped matches.
     - The later overflow after a reach in the ``ring`` run
   * - M4
     - The decoder can decode one symbol from the marked beat's first word
       before the framing error stops it, so code 8 can replace code 7
       for a failing match inside the marked beat too. No case has a
       marked packet with a reach.
     - Low
     - The interface says so. No case was added: the model treats a marked
       block with a reach as ambiguous, so the bench holds none.
     - Not covered

The plan of base 1.3's spares (``doc/plan.rst``, Base 1.3) was reviewed as
first written, from the requirements, the plan's ECO and spare cell
sections and the first metal-only attempt's paths. The reviewer worked the
cases on base 1.2's routed database: the k-means placement and the reach of
every unit, the joins of each gate of the kept second-attempt form against
the reserve, the margin's endpoints and the files that read constraints,
and the reserve's area from the kit's LEF. Its findings are B1 to B11. Each
fix went into the plan and the flow, and base 1.3 was laid out with them
(``runs/base13.rst``).

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - One reserve group a context, at the centroid of its issue state and
       queue head, left only 40 of the 144 gates with every joined pin within
       10 um. The borrow's majority stood 14 to 29 um from the carry's full
       adder and the ``PREPARE`` cut 16 to 35 um from its loads.
     - High
     - The reserve is split in three parts a context: the flag's part at the
       full adder that gives the carry into bit 11 (found back from
       ``source_address_q[11]``), the code's part at the queue head's code
       and kind bits, and the cut's part at the issue state.
     - Placement stage of base 1.3 (each part within 0.6 um of its target);
       the metal-only trial, farthest spare 29.1 um from the mean place of
       its pins where base 1.2 gave 158.5 um
   * - B2
     - The reserve held OR2 4, NOR2 2 and NAND2 2, where the kept form
       takes OR2 3 to 5, NOR2 1 to 3 and NAND2 2 to 3 a context, so 12 gates
       had to come from elsewhere.
     - High
     - Each part holds the kinds of the context that needs the most: OR2 5,
       NOR2 3, NAND2 4, AND2 2 over the three parts, and an OAI21 and an
       AO222 for the flag's other form.
     - The metal-only trial on base 1.3 (144 gates, all from spares)
   * - B3
     - The listed endpoints kept 121 to 201 ps of slack in base 1.2, so a
       65 ps offset changed no repair. The figure also counted the weaker
       flag gate twice, since run 27's −28.8 ps already holds it.
     - High
     - The amount comes from a trial of the change on base 1.3's first
       layout, where the change cost the copy-issue groups at most 17.3 ps
       (queue heads). The margin is 20 ps. With the reserve the carry's wire
       is short, so the flag needs no earlier carry.
     - First and second layouts of base 1.3 with their metal-only trials
       (distance fault +163.3 and +192.9 ps)
   * - B4
     - The list reached 24 of the 1,196 registers that the check's driven
       pins reach. The chunk registers, ``combiner_q``, ``write_1_q`` and the
       copy pick were missing, and ``count_q`` named only the queue's.
     - Medium
     - The list holds every register group that the check's nets reach,
       5,079 endpoints on base 1.3.
     - The stage logs' "layout margin" line
   * - B5
     - A margin read in ``read_timing`` would reach both revision stages,
       the gate script's slack file, the loop record and three own checks.
       A pattern that matches nothing would pass silently.
     - Medium
     - The margin file (``flow/margin.sdc``) is read only by the layout
       stage scripts, once more after the clock tree's second read of the
       functional SDC, and is in the stages' signatures. It stops when it
       matches no endpoint (seen once with the patterns renamed). Its
       1,122.8 ps exception lies over the specification's 1.0 ns bar on
       max_delay, so a leak into sign-off's constraints would break that bar.
     - The stage logs; sign-off's ``sdc`` and ``exceptions`` checks on base
       1.3
   * - B6
     - Lloyd's update never moves a centre with no registers, so 20 groups
       stayed in the register-free columns.
     - Medium
     - An empty group moves to the register farthest from its centre, and
       the rounds stop when no centre moves by 1 um (27 rounds on base 1.3).
     - Placement stage of base 1.3
   * - B7
     - The plan asked the units away from the copy engine to keep their
       reach with no figure, and some eighth-flop and third-group distances
       grew by 2 to 8 um in the reviewer's model.
     - Medium
     - The placement stage prints each unit's worst register distance to the
       nearest and eighth spare flop and to the nearest and third group, and
       ``runs/base13.rst`` sets them beside base 1.2's.
     - ``runs/base13.rst``
   * - B8
     - A reserve group of 59 inputs needs two ties, not one.
     - Low
     - The tie count follows each part's inputs (the flow computes it).
     - Placement stage's tie check
   * - B9
     - The floorplan counted groups from the grid and the general mix only.
     - Low
     - The floorplan counts 70 general groups and the reserve's parts by
       number, each with its own cells.
     - Floorplan stage: 248.2 um2 of spares, starting utilization 54.44%
   * - B10
     - The reserve's leakage and its larger input load were not in the
       budget.
     - Low
     - The budget names them. The gate script already takes a net from a
       weak driver last.
     - Base 1.3's sign-off power figure
   * - B11
     - The 1.2 cost table gave 4 more fabric flops where there are 8, the
       issue state spans 32 x 42 um, not 30 x 20 um, and "third attempt"
       clashed with the ECO's attempt 3.
     - Low
     - Text corrected. The metal-only attempts are named first, second and
       third metal-only attempt.
     - Text
