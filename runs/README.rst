Runs
====

Each row is one run of the flow at the revision of its record. Slacks are
at the SS corner with scan flops, clock gates, 5% OCV and the uncertainties in,
on placement-estimated wires with ideal clocks. Global routing and
detailed routing have not run yet, so overflow and DRC count are not
measured.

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
