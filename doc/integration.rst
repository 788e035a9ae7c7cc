Integration notes
=================

Bokaro-INFL is delivered as a hard block in three configurations, the base
(``bokaro``), the distance-check ECO with added cells (``bokaro_eco``) and
the same ECO made from the base's spare cells in metal only
(``bokaro_eco_metal``). Each comes with its
routed database, GDS, abstract LEF, netlist, Liberty and SPEF per corner,
one SDC per mode and a description of its scan chains. These notes list
what the chip around it must provide and what each view was checked with.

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
  The chain lengths and inversions are given in the scan chain file of
  each revision (Views below).

Power
-----

The block's supply pins are the M9 straps of VDD and VSS. The chip grid
must connect to them at the pitch given in the sign-off configuration's
supply sources. The static IR drop inside the block is at most 3% of the
supply at the workload's power. The chip grid's own drop comes on top of
this, so the chip budget must share the total between the levels.

Views
-----

The three configurations have the same cell name (``bokaro``), ports,
outline, pins, power grid and clock tree, so the views of any of them can
stand in the same place in the chip. The ECO revisions add the distance
compare and error code 8 and keep every base cell where it is. The
metal-only revision also adds no cell, so it differs from the base only in
the masks M2 to M7 and V1 to V6. ``make handoff`` writes each
configuration's views into a folder of its own in the build folder. The
routed databases are copies of the routing results and are named by
configuration. The metal-only revision's views are written in
``build/handoff/metal/`` under the name ``bokaro_eco_metal`` in the same
way as the ECO revision's below.

.. list-table::
   :header-rows: 1

   * - View
     - Base, ``build/handoff/base/``
     - ECO, ``build/handoff/eco/``
   * - Routed database
     - ``bokaro.odb``
     - ``bokaro_eco.odb``
   * - GDS
     - ``bokaro.gds``
     - ``bokaro_eco.gds``
   * - Abstract
     - ``bokaro.lef``
     - ``bokaro_eco.lef``
   * - Netlist
     - ``bokaro.v``
     - ``bokaro_eco.v``
   * - Liberty, SS, TT and FF
     - ``bokaro_slow.lib``, ``bokaro_typical.lib``, ``bokaro_fast.lib``
     - ``bokaro_eco_slow.lib``, ``bokaro_eco_typical.lib``,
       ``bokaro_eco_fast.lib``
   * - SPEF per corner
     - ``bokaro_slow.spef``, ``bokaro_typical.spef``, ``bokaro_fast.spef``
     - ``bokaro_eco_slow.spef``, ``bokaro_eco_typical.spef``,
       ``bokaro_eco_fast.spef``
   * - SDC, functional and shift
     - ``bokaro_func.sdc``, ``bokaro_shift.sdc``
     - ``bokaro_eco_func.sdc``, ``bokaro_eco_shift.sdc``
   * - Scan chains
     - ``bokaro.scan``
     - ``bokaro_eco.scan``

Each Liberty model and its SPEF are written in a session of one corner,
from the functional constraints without their port drivers and with the
clocks propagated. The SDC files are the constraints of each mode as the
timer reads them behind the clock tree. The Liberty models hold no path
exception with ``-through`` or ``-to``, so they can be slightly
pessimistic.

Hold inside the block has +7.9 ps at FF in sign-off of the block alone
(base 1.4). The block has not been timed flat inside a chip here. A chip's
flat timing sees the block's clock tree behind the chip's own, and its
hold inside the block can read a few picoseconds worse than alone, so the
chip should time the block flat, with the block's netlist and SPEF, before
it relies on the Liberty models for hold.

Scan chain file
~~~~~~~~~~~~~~~

The file is written from the routed database by walking each chain from
``scan_in[i]`` through buffers, inverters and scan flops to
``scan_out[i]``. It lists the chains in order, each as below:

::

   chain 1 clock core_clk length 3008 inverting 0
   input scan_in[1] inverting 0
   flop 1 <instance> SDFHx1_ASAP7_75t_R inverting 1
   ...
   flop 3008 <instance> SDFHx1_ASAP7_75t_R inverting 1
   output scan_out[1]

The flops are listed in shift order from ``scan_in``. The flag of a flop
line says whether a bit is inverted between that flop's scan input and the
next scan input (or ``scan_out``), and the flag of the input line says the
same from ``scan_in`` to the first flop. The chain line gives the sum of
them all: a bit shifted in at ``scan_in`` leaves ``scan_out`` after
``length`` shift clocks, inverted when the flag is 1. The file is not
written when a chain is open, loops, reaches two scan inputs or mixes
clocks, or when a scan flop is on no chain.

.. list-table:: Chains of every configuration
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
   * - 0
     - ``fabric_clk``
     - 1,122
     - no
   * - 1 and 4
     - ``core_clk``
     - 3,017 each
     - yes
   * - 2, 3, 5 to 7
     - ``core_clk``
     - 3,018 each
     - no

The chains hold the 78 spare flops. The ECO takes eight of them for its new
registers, which keep their places on the chains, so the chains are the
same in every configuration.

Checks
~~~~~~

``make signoff`` builds the three configurations and their views and then
runs the checks below on each. The views that are copies of the routing
results are checked where sign-off and our own checks read those results.
The view check is ``make check-views-base``, ``make check-views-eco`` or
``make check-views-metal``.

.. list-table::
   :header-rows: 1

   * - View
     - Checked with
   * - Routed database and GDS
     - Sign-off's whole run, with DRC and LVS on the GDS, on the DEF and
       GDS written from the same database. The ECO's run also holds it to
       the base (frozen pins, outline, clock tree and placement).
   * - Netlist
     - It is the routed netlist that the scan shift simulation and the
       four-state check run on and that sign-off proves equal to the
       synthesized netlist.

       Base: proved equal to the RTL at every compare point, with
       ``scan_en`` held low (``make equiv-base``, 1,764 of 1,764 points
       proved on the current base database).

       ECO revision: proved equal to the RTL of the patched copy in the
       same way (``make equiv-eco``, 1,764 of 1,764 points proved on the
       ECO database of the current ``make eco`` build).
   * - Abstract
     - Its size against the frozen die and its pins against the netlist's
       ports (view check).
   * - Liberty
     - Each corner is loaded into a timing session and its pins are held
       to the netlist's ports (view check).
   * - SPEF and SDC
     - The slow SPEF and the functional SDC are read with the netlist at
       the slow corner, which must meet setup (view check). The
       constraints that the SDC files are written from match every object
       they query in the layout (``check-constraints``).
   * - Scan chains
     - The chains are walked on the routed database. The scan shift
       simulation of the routed netlist finds the same lengths and
       inversions.

On the databases of base 1.4 and its two revisions in the working build,
``make handoff`` and the view checks ran for all three. They found the
ports in agreement in each, and setup at the slow corner met by 139.0 ps
in the base, 95.8 ps in the ECO revision and 65.7 ps in the metal-only
revision (``runs/base14.rst``). Release 1.4's run made the views again
from a fresh clone (``runs/release.rst``, Release 1.4). The sign-off
figures are in ``runs/``.
