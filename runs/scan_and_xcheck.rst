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
