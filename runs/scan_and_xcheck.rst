Scan shift and four-state runs
==============================

Both scripts ran on the netlist after scan stitching and detailed
placement (``3_3_place_detail.v``) and on the routed netlist
(``6_final.v``), in the four-state simulator with the kit's cell models and
no timing. ``make scan-sim`` and ``make xcheck`` take the routed one.

Scan shift
----------

``scripts/scan_sim.py`` walks each chain back from ``scan_out`` to
``scan_in`` through the scan flops' ``QN`` to ``SI`` connections and any
buffers or inverters, and then shifts a random pattern through all eight
chains at once with ``test_mode`` and ``scan_en`` high and both clocks at
10 ns. Every bit that leaves a chain is compared, 256 bits past the longest
chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
     - Bits compared
     - Wrong
   * - 0
     - fabric_clk
     - 1,106
     - no
     - 2,160
     - 0
   * - 1
     - core_clk
     - 3,008
     - no
     - 258
     - 0
   * - 2 to 7
     - core_clk
     - 3,009 each
     - yes
     - 257 each
     - 0

The 22,168 flops of the chains are all the scan flops of the netlist. Both
netlists give the same figures, in 11 s after placement and 16 to 20 s
after routing, of which about half is reading the netlist.

Two broken copies of the netlist, made in the build folder, fail as they
should. With the ``SI`` pin of the 1,500th flop from the end of chain 3
left open, the walk stops:

::

   FAIL chain 3 breaks after 1500 flops: \g_pipe[1].u_pipe.g_param[3].slot_lit_offset[121]$_DFF_P_ has an open scan input

With the same flop's ``SE`` pin tied low instead, the chain still walks and
the shift fails:

::

   SCAN chain 3 shift 3009: scan_out 0, expected 1
   SCAN chain 3: 3009 flops, inverted 1, 257 bits out, 131 wrong
   FAIL scan shift: SCAN FAIL 131 wrong bits

Unknown control outputs
-----------------------

``scripts/xcheck.py`` runs ``core_reset`` and ``fabric_reset`` in four
states from unknown flops, with the resets of the testbench, and fails on
an unknown ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tid``,
``m_axis_tkeep``, ``s_axis_tready``, ``s_axis_room`` or ``scan_out`` from the
second edge of each clock after a reset of its domain falls.

.. list-table::
   :header-rows: 1

   * - Design
     - core_reset
     - fabric_reset
     - Time
   * - RTL
     - pass
     - pass
     - 3 s
   * - Synthesized netlist
     - pass
     - pass
     - 7 s
   * - Stitched netlist after detailed placement
     - 613 unknown
     - 606 unknown
     - 16 s
   * - Routed netlist
     - 613 unknown
     - 606 unknown
     - 26 s

Every unknown on both layout netlists is ``scan_out[7:1]``, from the
second ``core_clk`` edge after the first reset up to edge 614 in
``core_reset`` and edge 607 in ``fabric_reset``:

::

   XCHECK scan_out[7:1] unknown at core_clk edge 2 after reset, 2.663 ns
   XCHECK scan_out[7:1] unknown at 613 edges, the last 614 edges after reset

In functional mode each ``scan_out`` shows the last flop of its chain, and
chains 1 to 7 end on flops without a reset, which hold no value until the
logic first loads them:

.. list-table::
   :header-rows: 1

   * - Chain
     - Last flop
   * - 0
     - ``u_input_fabric.skid_beat[138]``, loaded from the port at every edge
   * - 1 to 5
     - ``u_table_builder.lit_len`` entries, loaded at the first header
   * - 6, 7
     - ``u_copy.bank_addr_q`` bits

The fix belongs to the stitching: end each chain on a flop with a
synchronous reset. Until then the check fails on both layout netlists, and
``signoff/pending`` lists it.

A copy of the RTL whose ``m_axis_tvalid`` register has no reset fails from
the second edge:

::

   XCHECK m_axis_tvalid unknown at core_clk edge 2 after reset, 2.663 ns
   FAIL rtl core_reset: XCHECK FAIL 20002 unknown outputs over 20002 core and 22857 fabric edges, and the bench did not pass

Not run: the scan shift with the cells' timing and the extracted
parasitics, and any capture cycle. The scan shift checks shifting alone.

Chains ending on flops set by reset
-----------------------------------

The stitch now ends every chain on a flop that its reset sets. The script
finds these flops by constant propagation in the timer after global
placement. Both reset ports are held low, as ``test_mode`` and ``scan_en``
already are in the functional constraints, and every unscanned flop is
given the state that its clear or set pin, or a D input held by the reset,
leaves it in. The flops are visited in passes, so a synchronizer with more
stages settles in more passes. A scan flop can end a chain when:

- its D input is constant in that state,
- its D input is not constant without the resets, which leaves out the
  spare flops and the other flops whose D is tied,
- its clock reaches it in reset, through buffers or through a clock gate
  with an enable held high,
- it is not a synchronizer's first stage.

No instance is named, so renamed registers or longer synchronizers need no
change to the script. Of the 22,168 scan flops, 1,768 qualify (152 of them
on ``fabric_clk``) and 13 have a tied D:

::

   chain ends: 1768 flops set by reset, 13 with D tied
   scan chain 0 ends on u_input_fabric.skid_valid$_DFF_P_, 361.5 um from scan_out
   scan chain 1 ends on u_copy.bank_ce_q\[7\]$_DFF_P_, 118.8 um from scan_out

All ``scan_out`` pins sit on the east edge near y = 70 um, and the flops set
by reset lie mostly in the west and middle of the core. A first version of
the script kept each end within its height band, and the core chains then
ended 119 to 295 um from their pins. Each core chain therefore takes the
qualifying flop nearest its pin from any core band, and gives that band its
own flop nearest to the one taken, so the chains keep 3,008 and 3,009
flops. Chain 0 takes the nearest qualifying flop on ``fabric_clk``. The distances below are from the last
flop to its pin after detailed placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Last flop before
     - Distance
     - Last flop now
     - Distance
   * - 0
     - ``u_input_fabric.skid_beat[138]``
     - 275 um
     - ``u_input_fabric.skid_valid``
     - 362 um
   * - 1 to 5
     - ``u_table_builder.lit_len`` entries
     - 83 to 123 um
     - ``u_copy.bank_ce_q``, ``bank_we_q`` and ``bank_read_q`` bits
     - 118 to 124 um
   * - 6, 7
     - ``u_copy.bank_addr_q`` bits
     - 119 and 123 um
     - ``u_copy.bank_ce_q[6]``, ``bank_we_q[5]``
     - 123 um each

We ran synthesis and the layout through detailed placement on the same
netlist with the previous and the new stitch script, and both simulation
scripts on the placed netlists with ``--work`` in that build folder. The
routed netlist was not rebuilt, so ``make xcheck`` and ``make scan-sim``,
which take ``6_final.v``, were not run.

.. list-table::
   :header-rows: 1

   * - Check on the placed netlist
     - Previous stitch
     - New stitch
   * - Four-state, ``core_reset``
     - 613 unknown
     - pass, 17,956 core and 20,520 fabric edges
   * - Four-state, ``fabric_reset``
     - 606 unknown
     - pass, 19,014 core and 21,730 fabric edges
   * - Scan shift
     - pass
     - pass, 0 wrong bits of 3,960
   * - Scan check of the layout
     - pass
     - pass, all 10 checks
   * - ``scan_out[7:1]`` setup slack
     - 349.3 to 395.7 ps
     - 321.0 to 375.3 ps
   * - ``scan_out[0]`` setup slack
     - 248.5 ps
     - 301.6 ps
   * - Worst setup slack, core_clk and fabric_clk
     - 87.6 and 188.1 ps
     - 66.8 and 138.9 ps

The RTL and the synthesized netlist pass both runs as before. The worst
setup paths after placement touch no chain end (the fabric one runs from
``u_input_fabric.main_beat[1]`` to ``w_err`` in both), and repair put
other cells on them. Both layouts have no
negative slack, a worst hold slack of 19.6 ps and 55% utilization.

We also stitched a copy of the RTL whose reset synchronizers pass the reset
through two more plain flops on each clock. The script found the same 1,768
flops and built chains of the same lengths. In that copy every control
output, ``scan_out`` included, is unknown at the second edge after reset and
known from the third, in the RTL and in the stitched netlist alike, because
the reset reaches the logic two edges later.

``scripts/xcheck.py`` stopped on a traceback, instead of printing its
failure, when its work folder lay outside the repository. It now prints
the log's full path in that case.
