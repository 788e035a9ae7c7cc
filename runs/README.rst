Runs
====

Each row is one run of the flow at the revision of its record. Slacks are
at the SS corner with scan flops, clock gates, 5% OCV and the uncertainties in.
Up to the crossing search they are on placement-estimated wires with ideal
clocks. The routed rows are on extracted wires with propagated clocks. They
give the router's own setup slack of core_clk and fabric_clk, then
sign-off's worst setup slack at SS and its worst hold slack. Overflow is
that of global routing, and the DRC count that of the detailed router's
check and of the DRC deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core_clk / fabric_clk (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC count
     - Std-cell and macro area (um2)
   * - `Macro pin access <pin_access.rst>`_
     - floorplan, failed at pin access
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `First placement <first_placement.rst>`_
     - detailed placement
     - +76.1 / +186.9
     - 0
     - not reported
     - not run
     - not run
     - 33,791 (55%)
   * - `Placement after RTL update <first_placement.rst>`_
     - detailed placement
     - +82.0 / +189.1
     - 0
     - +19.1
     - not run
     - not run
     - 32,944 (55%)
   * - `CI on a clean clone <first_placement.rst>`_
     - detailed placement
     - +129.7 / +202.1
     - 0
     - +19.4
     - not run
     - not run
     - 33,017 (55%)
   * - `x1p5 cells allowed <first_placement.rst>`_
     - detailed placement
     - +54.6 / +197.2
     - 0
     - +17.6
     - not run
     - not run
     - 33,012 (55%)
   * - `scan_en tree by location <first_placement.rst>`_
     - detailed placement
     - +87.6 / +188.1
     - 0
     - +19.6
     - not run
     - not run
     - 32,961 (55%)
   * - `Crossing search <crossings.rst>`_
     - detailed placement, crossings judged
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `Mutants <mutants.rst>`_
     - RTL, mutants judged
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `Scan shift and four-state runs <scan_and_xcheck.rst>`_
     - routed, scan shift and four-state runs
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - not measured
   * - `One wire per macro clock <first_signoff.rst>`_
     - GDS, sign-off slack and electrical
     - +80.3 / +117.4 (router), +94.1 (sign-off)
     - 0
     - -5.7 at FF
     - 0
     - 0
     - 33,618 (56%)
   * - `Macro clock chains, first whole sign-off <first_signoff.rst>`_
     - GDS, whole sign-off, FAIL in 9 checks
     - +135.5 / +147.6 (router), +146.2 (sign-off)
     - 0
     - +7.3 at FF
     - 0
     - 0, and 0 in the deck
     - 33,683 (56%)
   * - `Nets named apart, second whole sign-off <first_signoff.rst>`_
     - GDS, whole sign-off, FAIL in ir only
     - +99.0 / +169.2 (router), +119.8 (sign-off)
     - 0
     - +7.9 at FF
     - 0
     - 0, and 0 in the deck
     - 33,612 (56%)
   * - `Macros at the specified power <ir_macro_power.rst>`_
     - GDS, power, ir, slack, sdc and macros on the same layout
     - +119.8 (sign-off, unchanged)
     - 0
     - unchanged
     - 0
     - unchanged
     - 33,612 (56%)
   * - `Distance-check ECO <eco.rst>`_
     - ECO on the routed base, GDS, partial sign-off in the patched copy
     - +16.7 / +169.1 (router)
     - 0
     - +8.4 (router)
     - not measured
     - 0
     - not measured
   * - `Resets and input framing <reset_cases.rst>`_
     - RTL bench in Verilator and the simulator, crossing search on an unplaced netlist
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `Copy-engine cases <copy_cases.rst>`_
     - RTL bench in Verilator and the simulator, mutants of the RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - `Chain ends set by reset <scan_and_xcheck.rst>`_
     - detailed placement, four-state and scan shift runs
     - +66.8 / +138.9
     - 0
     - +19.6
     - not run
     - not run
     - not measured (55%)
   * - `Sign-off after the second review <review_signoff.rst>`_
     - GDS, whole sign-off, PASS; own clock-tree check FAIL
     - +85.3 / +204.7 (router), +98.7 (sign-off)
     - 0
     - +5.3 at FF
     - 0
     - 0, and 0 in the deck
     - 33,524 (56%)
   * - `Macro clock chains priced as routed <macro_clock_estimate.rst>`_
     - routed, clock tree check
     - +104.8 / +206.7 (router)
     - 0
     - +7.4 at FF (router)
     - 1
     - 0
     - 33,634 (56%)
   * - `Second sign-off after the second review <review_signoff.rst>`_
     - GDS, whole sign-off, PASS; own checks PASS
     - +104.8 / +206.7 (router), +116.4 (sign-off)
     - 0
     - +6.3 at FF
     - 1 track after global routing, 0 after detailed routing
     - 0, and 0 in the deck
     - 33,524 (56%)
   * - `ECO on the signed-off base <eco.rst>`_
     - ECO on the routed base, GDS, whole sign-off of the revision, PASS
     - +29.8 / +206.3 (router), +57.1 (sign-off)
     - 0
     - +6.3 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,554 (56%)
   * - `Copy engine at 8 bytes <copy_width.rst>`_
     - detailed placement of the 8-byte netlist, not adopted
     - +79.2 / +197.9
     - 0
     - +18.9
     - not run
     - not run
     - 32,808 (55%)
   * - `Release 1.0, base <release.rst>`_
     - GDS and views, whole sign-off, PASS; own checks PASS
     - +99.5 / +184.5 (router), +109.0 (sign-off)
     - 0
     - +7.7 at FF
     - 0 (2 gcell edges 2 tracks over the adjusted capacity, with free tracks)
     - 0, and 0 in the deck
     - 33,591 (56%)
   * - `Release 1.0, ECO revision <release.rst>`_
     - ECO on the routed base, GDS and views, whole sign-off of the revision, PASS; own checks PASS
     - +28.5 / +184.1 (router), +40.3 (sign-off)
     - 0
     - +7.7 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,618 (56%)
   * - `Distance check as gates, attempt 3 <eco.rst>`_
     - ECO on the routed base by hand, no GDS; frozen and equivalence checks PASS
     - +42.3 / +184.1 (router)
     - 0
     - +7.9 (router)
     - not measured
     - 0 in the router, deck not run
     - not measured
   * - `Release 1.1, base <release.rst>`_
     - GDS and views, routed netlist proved, whole sign-off, PASS; own checks PASS
     - +46.2 / +108.8 (router), +60.7 (sign-off)
     - 0
     - +9.3 at FF
     - 0 (5 gcell edges 1 track over the adjusted capacity, with free tracks)
     - 0, and 0 in the deck
     - 33,661 (56.6%)
   * - `Release 1.1, ECO revision <release.rst>`_
     - ECO as gates on the routed base, GDS and views, routed netlist proved, whole sign-off of the revision, PASS; own checks PASS
     - +36.5 / +108.5 (router), +53.8 (sign-off)
     - 0
     - +9.3 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,675 (56.6%)
   * - `Base 1.2, spares and one-cell reset bypass <base_spares.rst>`_
     - GDS and views, routed netlist proved, whole sign-off, PASS; own checks PASS
     - +101.9 / +154.3 (router), +114.4 (sign-off)
     - 0
     - +5.0 at FF
     - 0
     - 0, and 0 in the deck
     - 33,720 (56.7%)
   * - `ECO revision on base 1.2 <eco.rst>`_
     - ECO with added cells, GDS and views, whole sign-off of the revision, PASS
     - +31.3 (router), +47.6 (sign-off)
     - 0
     - +5.0 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,735 (56.7%)
   * - `Metal-only revision on base 1.2, runs 1 to 5 <eco.rst>`_
     - spares only, routed; run 5 ships
     - −627.6, −283.3, −317.9, −318.9, −241.5 (router)
     - −1,139,861 to −41,411
     - +6.5
     - not measured
     - 0 (router)
     - base's
   * - `Metal-only revision, sign-off <eco.rst>`_
     - GDS and views, routed netlist proved, whole sign-off, OPEN (slack, electrical pending); own checks PASS but the view check
     - −215.3 (sign-off)
     - −26,930
     - +5.0 at FF
     - not measured
     - 0, and 0 in the deck
     - base's

   * - `Release 1.2, base <release.rst>`_
     - from a fresh clone: GDS and views, routed netlist proved, whole sign-off with the release bars, PASS; own checks PASS; routed DEF the same as the working build's
     - +101.9 / +154.3 (router), +114.4 (sign-off)
     - 0
     - +5.0 at FF
     - 0
     - 0, and 0 in the deck
     - 33,720 (56.7%)
   * - `Release 1.2, ECO revision <release.rst>`_
     - whole sign-off with the release bars, PASS; own checks PASS
     - +31.3 (router), +47.6 (sign-off)
     - 0
     - +5.0 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,735 (56.7%)
   * - `Release 1.2, metal-only revision <release.rst>`_
     - whole sign-off without the release bars, OPEN (slack, electrical pending); own checks PASS but the view check
     - −241.5 (router), −215.3 (sign-off)
     - −26,930
     - +5.0 at FF
     - not measured
     - 0, and 0 in the deck
     - base's
   * - `Metal-only revision on base 1.2, second attempt, runs 18 to 33 <eco.rst>`_
     - spares only, routed, code 8 alone; run 27 kept, not signed off
     - −28.8 (router)
     - −136.8
     - +6.5
     - not measured
     - 0 (router)
     - base's
   * - `Base 1.3, spares for the pending change <base13.rst>`_
     - GDS and views, routed netlist proved, whole sign-off, PASS; own checks PASS with the scan check fixed
     - +109.7 / +153.9 (router), +118.1 (sign-off)
     - 0
     - +5.8 at FF
     - 2 gcell edges 2 tracks over, then 0 edges short of tracks
     - 0, and 0 in the deck
     - 33,775 (56.8%)
   * - `ECO revision on base 1.3 <base13.rst>`_
     - ECO with added cells, GDS and views, whole sign-off, PASS; own checks PASS with the scan check fixed
     - +109.4 (router), +118.1 (sign-off)
     - 0
     - +5.8 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,780 (56.8%)
   * - `Metal-only revision on base 1.3, third attempt <eco.rst>`_
     - spares only, GDS and views, routed netlist proved, whole sign-off, PASS; own checks PASS with the scan check fixed
     - +109.4 (router), +118.1 (sign-off)
     - 0
     - +5.8 at FF
     - not measured
     - 0, and 0 in the deck
     - base's
   * - `Release 1.3, base <release.rst>`_
     - from a fresh clone: GDS and views, routed netlist proved, whole sign-off with the release bars, PASS; own checks PASS; routed DEF the same as the working build's
     - +109.7 / +153.9 (router), +118.1 (sign-off)
     - 0
     - +5.8 at FF
     - 2 gcell edges 2 tracks over, then 0 edges short of tracks
     - 0, and 0 in the deck
     - 33,775 (56.8%)
   * - `Release 1.3, ECO revision <release.rst>`_
     - whole sign-off with the release bars, PASS; own checks PASS
     - +109.4 (router), +118.1 (sign-off)
     - 0
     - +5.8 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,780 (56.8%)
   * - `Release 1.3, metal-only revision <release.rst>`_
     - whole sign-off with the release bars, PASS; own checks PASS
     - +109.4 (router), +118.1 (sign-off)
     - 0
     - +5.8 at FF
     - not measured
     - 0, and 0 in the deck
     - base's
   * - `Base 1.4, first layout <base14.rst>`_
     - GDS and views, sign-off stopped at a hold miss
     - not recorded
     - 0
     - −3.7 at FF (sign-off), +2.2 (layout timer on extracted wires)
     - not recorded
     - not run
     - not recorded
   * - `Base 1.4, answers in order, macro checks derated <base14.rst>`_
     - GDS and views, routed netlist proved, whole sign-off, PASS; own checks PASS
     - +135.2 / +152.2 (router), +159.0 (sign-off)
     - 0
     - +7.9 at FF
     - not recorded
     - 0, and 0 in the deck
     - 33,915 (57.0%)
   * - `ECO revision on base 1.4 <base14.rst>`_
     - ECO with added cells, whole sign-off, PASS; own checks PASS once the frozen names were committed
     - +95.8 at the distance flag (router), +109.4 (sign-off)
     - 0
     - +7.9 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,919 (57.0%)
   * - `Metal-only revision on base 1.4 <base14.rst>`_
     - spares only, whole sign-off, PASS; own checks PASS once the frozen names were committed
     - +122.0 at the distance flag (router), +82.9 (sign-off)
     - 0
     - +7.9 at FF
     - not measured
     - 0, and 0 in the deck
     - base's
   * - `Release 1.4, base <release.rst>`_
     - from a fresh clone: GDS and views, routed netlist proved, whole sign-off with the release bars, PASS; own checks PASS; routed DEF the same as the working build's
     - +135.2 / +152.2 (router), +159.0 (sign-off)
     - 0
     - +7.9 at FF
     - not recorded
     - 0, and 0 in the deck
     - 33,915 (57.0%)
   * - `Release 1.4, ECO revision <release.rst>`_
     - whole sign-off with the release bars, PASS; own checks PASS
     - +95.8 at the distance flag (router), +109.4 (sign-off)
     - 0
     - +7.9 at FF
     - not measured
     - 0, and 0 in the deck
     - 33,919 (57.0%)
   * - `Release 1.4, metal-only revision <release.rst>`_
     - whole sign-off with the release bars, PASS; own checks PASS
     - +122.0 at the distance flag (router), +82.9 (sign-off)
     - 0
     - +7.9 at FF
     - not measured
     - 0, and 0 in the deck
     - base's
