Integration notes
=================

Bokaro-INFL is delivered as a hard block with its routed database, GDS,
LEF, Liberty per corner, netlist, SPEF and one SDC per mode. These notes
list what the chip around it must provide.

Clocks and resets
-----------------

- ``core_clk`` at 875 MHz enters on the north edge and ``fabric_clk`` at
  1.0 GHz on the south edge. The two are asynchronous, and the block needs
  no phase relation between them.
- ``core_rst_n`` and ``fabric_rst_n`` may fall at any time. Inside the
  block each is caught by a synchronizer in every clock that it reaches and
  acts on the logic only at clock edges, both when it falls and when it
  rises. ``core_rst_n`` must be held low for at least two cycles of each
  clock and ``fabric_rst_n`` for at least three ``fabric_clk`` cycles and
  two ``core_clk`` cycles, with both clocks running.
- The ports follow a reset at the third edge of their clock, and input
  reopens no sooner than the sixth ``fabric_clk`` edge after the later
  reset rises (the interface note, Resets).
- The input source shares ``fabric_rst_n``. It must abandon its open
  packets and keep TVALID low while that reset is low. It is not reset by
  ``core_rst_n``: the block drops the rest of a packet that a core reset
  interrupted, up to its TLAST beat.
- After any reset the block sends one abort beat per context. The host
  must treat every block of that context without a completion beat as lost
  and send it again.

Input source
------------

- The source should interleave block packets of different contexts beat
  by beat and send a beat for context c only while ``s_axis_room[c]`` is
  high. It may send up to four beats of c after the bit falls. A source
  that interleaves packets must follow ``s_axis_room``, because one full
  context can otherwise hold the table builder and hang the block. Only a
  source that sends each packet whole may ignore it, and it then stalls the
  whole stream behind one full context, which costs most of the
  throughput.
- ``s_axis_tready`` and ``s_axis_room`` are registered. Inputs have 400 ps
  of the fabric clock period outside the block.

Output sink
-----------

- ``m_axis_*`` outputs are registered and leave 500 ps of the core clock
  period outside the block. ``m_axis_tready`` may be held low for any time
  without loss.
- Beats of different contexts interleave. The sink must sort them by
  ``m_axis_tid``.

Test
----

- ``test_mode`` is static and low in functional use. It bypasses the reset
  synchronizers for scan.
- ``scan_en`` selects shift. In shift mode both clocks run at 100 MHz and
  every port has 2 ns of budget outside the block.
- There are 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 is
  clocked by ``fabric_clk`` and chains 1 to 7 by ``core_clk``. The flops of
  ASAP7's scan cells have only an inverted output, so a chain may invert.
  The chain lengths and inversions are given with the scan views.

Power
-----

The block's supply pins are the M9 straps of VDD and VSS. The chip grid
must connect to them at the pitch given in the sign-off configuration's
supply sources. The static IR drop inside the block is at most 3% of the
supply at the workload's power. The chip grid's own drop comes on top of
this, so the chip budget must share the total between the levels.
