Base 1.4: configuration answers in order, macro checks derated
==============================================================

Base 1.4 is the RTL of 1.3 with two changes on the configuration answer
path, laid out again with the spare plan of 1.3. The constraints derate the
macros' setup and hold checks, the layout repairs input hold with a margin,
and both revisions' frozen checks name the spare flops that they take. It
was built and signed off by ``make signoff SIGNOFF_ARGS=--record`` at
``f4b01c4`` in a working build, which ran every step of the three
configurations one sign-off at a time (90 min 31 s). The release run of the
same sources from a fresh clone is in ``runs/release.rst`` (Release 1.4).

::

   SIGNOFF PASS bokaro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bokaro_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bokaro_eco_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL eco-check-frozen-names
   FAIL metal-check-frozen-names
   37 steps passed, 2 failed

The two failures were the new check on the configurations as they stood
(see Frozen exemptions below). With the names that the run's stages listed
committed (``8b33df0``), both passed on the same databases.

Answers in order
----------------

Cause of the overtaking. ``bk_input_core`` starts a context's next packet
once ``bk_config`` has taken the last operation of its configuration
packet. With m_axis stalled and the output register and queue full, the
last answer waited in ``bk_config``'s response register while the next
block decoded. ``bk_output_packer`` alternated between the copy engine and
the response register, and after an answer it took the copy beat first, so
the block's first data beat left ahead of its own context's answer.

Cause of the stale answer. The response register was cleared by
``core_rst`` alone. A fabric reset cleared the rest of the packet, but the
answer in that register went out after the abort beats.

Change. The packer takes a waiting answer ahead of every copy beat
(``prefer_rsp_q`` is gone), and ``core_flush`` also clears ``rsp_valid``.
Answers come at most every other cycle, so the copy engine keeps at least
half of the queue's slots. The other ways into the packer were read for the
same faults: a block's completion is queued before its context's next
packet starts (``wait_cmp``), abort beats go ahead of everything once a
reset ends, and the copy engine and the staged input are cleared by
``core_flush``.

Tests. Sign-off allows 12 bench runs, so both cases are bench-made packets
at the end of existing runs. ``config`` holds m_axis_tready low for 3,000
cycles while context 3 gets six reads and a stored block of 44 bytes.
``fabric_reset`` holds it low while context 1 gets eight reads, resets the
fabric 300 to 600 cycles later, and 20 cycles after that reads ID and
ERRORS.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``1e95c5e`` (before)
     - RTL of ``6d386a6`` (after)
   * - ``config``
     - BENCH FAIL, beat 71 of context 3: expected the answer to ERRORS, got a data beat
     - BENCH PASS
   * - ``fabric_reset``
     - BENCH FAIL, beat 529 of context 1: expected the answer to ID, got the lost packet's OUT_LIMIT answer
     - BENCH PASS

Freeze traces. Three of the twelve changed, and the other nine are the
traces recorded before:

- ``framing``, from core edge 5,000 on, because the mend lets answers
  leave ahead of other contexts' copy beats (at core edge 5,698 an answer
  of context 6 now stands where a data beat of context 1 stood)
- ``config`` and ``fabric_reset``, by the bench-made cases above

The distance-check revision's RTL gives the new traces on the eight runs
whose cases do not reach (``make eco-trace-compare``, 8 of 8).

Macro checks
------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` derated the macros'
delays by 10% either way, which reaches their output arcs only. Both now
also set ``-cell_check 1.10``, early and late, on the three macro masters.
On a placed database the table RAM's address pin showed library setup time
-50.0 before and -55.0 after, and library hold time 50.0 before and 55.0
after. Every figure of this base is timed with it.

First layout and the input hold margin
--------------------------------------

The first layout of the new RTL gave sign-off one hold miss, and its
sign-off was stopped there:

::

   fail hold/func/FF: -0.003711 ns (at least 0), scan_in[7] to spare_58_SDFHx1_core/SI; 1 of 45747 endpoints miss

The flow's own timing of the routed, extracted block gave +2.2 ps on the
same path. Input budgets count from the register clock pin nearest the
tree's mean arrival. Sign-off picked a pin 2.5 ps earlier than the flow did
and put the capture clock 2.6 ps later. The next worst hold endpoints in
sign-off's report were inputs too (``scan_in[2]`` +4.5 ps, ``scan_in[1]``
+5.6 ps), ahead of the first register-to-register path (+7.8 ps). A repair
of hold on the extracted wires after detailed routing was tried in a
scratch folder. At a 5 ps margin it put in 1,234 hold buffers where one
endpoint failed, so it was not kept. ``flow/margin.sdc`` now
sets every budgeted input's minimum delay to -10 ps during layout
(``f4b01c4``), and sign-off then read +7.9 ps at FF, on a scan path between
registers.

Frozen exemptions
-----------------

The revisions' configurations exempted ``spare_*_SDFHx1_core``, every core
spare flop, from the frozen check. Each revision stage now writes the base
names of the spare flops that it renames (``<stage>_flops.txt``), and
``scripts/frozen_names.py`` fails unless the exemptions match, of the
base's instances, exactly those. With the pattern it gave "70 other base
instances exempt" for each revision in the run above. The configurations
now name the eight flops each, and the check passes.

Base 1.3 against base 1.4
-------------------------

The 1.3 figures are from its release run, the 1.4 figures from sign-off's
report of the run above, except where a row names the router or an own
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.3
     - Base 1.4
   * - Setup at SS, func (sign-off)
     - +118.1 ps
     - +159.0 ps (``u_input_fabric.main_beat`` to ``room_q``)
   * - Setup by the router, core_clk / fabric_clk
     - +109.7 / +153.9 ps
     - +135.2 / +152.2 ps
   * - Hold, worst corner
     - +5.8 ps (FF), an input
     - +7.9 ps (FF), a scan path between registers
   * - Cells after synthesis (sign-off's count)
     - 89,153
     - 89,187
   * - Placed instances without fill
     - 107,646
     - 108,346
   * - Utilization, routed (sign-off)
     - 56.78%
     - 57.01%
   * - Power on the workload, TT
     - 49.83 mW
     - 49.97 mW
   * - IR drop VDD, VSS
     - 1.54%, 1.25%
     - 1.55%, 1.24%
   * - Clock skew (sign-off)
     - 35.6 ps
     - 26.3 ps
   * - Clock skew with the macro pins (own check), SS, FF
     - 43.5 ps, 26.8 ps
     - 41.5 ps, 23.9 ps
   * - SLVT share of the routed cells (own check)
     - 5.9%
     - 6.7% (7,309 of 108,346)
   * - Wire length
     - 815,561 um
     - 806,417 um
   * - Line and branch coverage
     - 99.5%, 98.4%
     - 99.5%, 98.4%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The spare plan is that of 1.3: 70 groups, 24 reserve parts and 8 fabric
flops, 248.2 um2, and the floorplan gave a starting utilization of 0.5445
with them.

The revisions on base 1.4
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bokaro_eco``
     - ``bokaro_eco_metal``
   * - Gates and flops of the check
     - 144 gates and 8 flops: 113 gates and the 8 flops from spares, 31 gates new, 4 repair buffers
     - 144 gates and 8 flops, all spares, and 7 spare buffers
   * - Frozen check: added, removed, moved, resized
     - 43 (35 cells and 8 spare flops renamed), 8, 0, 0
     - 8 (the spare flops renamed), 8, 0, 0
   * - Nets routed again (sign-off's count)
     - 456
     - 454
   * - Setup at SS (sign-off)
     - +109.4 ps, at the distance flag
     - +82.9 ps, at a copy-issue register
   * - Distance flag by the router
     - +95.8 ps
     - +122.0 ps
   * - Hold
     - +7.9 ps (FF)
     - +7.9 ps (FF)
   * - Power on the workload, TT
     - 49.99 mW
     - 49.99 mW
   * - IR drop VDD, VSS
     - 1.55%, 1.24%
     - 1.55%, 1.24%
   * - Changed mask layers
     - base layers too (new cells)
     - M2 to M7 and V1 to V6
   * - DRC (beyond the stock rules)
     - 0
     - 0

The metal-only revision's layer comparison gave "FROZEN PASS", with the
eight spare flops renamed in place and no placed instance added, removed or
moved. Every own check passed on the three configurations but the two
frozen-name checks above, including the routed netlists proved equal to
their RTL (1,764 of 1,764 points each), scan shift, the four-state
output check and the hand-off view checks (setup at SS on each hand-off
netlist and SPEF: +139.0 ps in the base, +95.8 ps in the ECO revision,
+65.7 ps in the metal-only revision).

Not done: the decode-loop path into the table RAM's address pin, which
``runs/loops.rst`` gives for 1.3, was not traced again on this base. No
script or patch of an earlier ECO or metal change became unneeded with
this base.
