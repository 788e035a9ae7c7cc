Macro pin access
================

The floorplan turns every SRAM macro by 90 degrees. A fakeram's pins are
M4 squares on its left edge, and once the macro lies on its side M4 runs
along that edge, so the only way in is a V4 from an M5 track. We ran the
router's pin-access step on the floorplan of the synthesized netlist with
the kit's LEF views:

::

   #scanned instances     = 3780
   #access points         = 210
   [ERROR DRT-0073] No access point for u_stage_0.u_ram/rdata_out[0] (fakeregfile_128x64). 2418 pins have none

Cause
-----

Two things block the via.

- The fakeram LEFs obstruct M4 over the whole macro, so the via's M4
  enclosure lands in the obstruction.
- The M4 supply rails run to 48 nm from the pin edge. They are wide metal,
  and the enclosure of a pin in line with a rail breaks the 72 nm spacing
  to it. The fakeregfile's obstruction already stops 0.1 um short, and
  two thirds of its pins still failed for this reason.

On the first trial placements, pins were also missed where the macro
origin put the pin centres off the M4 and M5 tracks.

Fix
---

- ``flow/macro_lef.tcl`` writes a run-time copy of each macro LEF into
  ``build/lef``, in which the M4 obstruction and the M4 rails start 0.1 um
  in from the pin edge. ``signoff/bokaro.toml`` names these copies under
  ``[[macro]]``.
- ``flow/floorplan.tcl`` moves each macro by less than one track pitch so
  that its pin centres sit on the M4 and M5 tracks.

.. list-table::
   :header-rows: 1

   * - LEF views
     - Access points
     - Macro pins without one
   * - Kit's
     - 210
     - 2418
   * - Run-time copies
     - 5060 and more
     - 0 of 2726

The same check now runs in CI on every floorplan (``make check-pin-access``).
Detailed routing has not run yet, so whether the router uses these access
points cleanly is still open.
