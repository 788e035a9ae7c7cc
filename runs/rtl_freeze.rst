RTL freeze
==========

The RTL is frozen at commit ``acaa749``, the last change to ``rtl/``.
After it, an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in a run record.

At the freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Bench runs
     - 12 of 12 pass
     - sign-off ``design,bench``
   * - Workload throughput
     - 4.57 bytes per cycle
     - bench ``workload``
   * - Line and branch coverage
     - 99.5% and 98.4%
     - sign-off ``coverage``
   * - Mutants
     - 27 of 30, 17 of 20 in control logic
     - sign-off ``mutants`` (see ``mutants.rst``)
   * - Cells after synthesis
     - 88,743
     - ``first_placement.rst``
   * - Core outline
     - 489.0 x 122.0 um, 54% starting utilization
     - ``first_placement.rst``

The port traces of the twelve bench runs were recorded from this RTL into
``tests/freeze/`` (commit ``4a04dab``). ``make trace-compare`` reruns them
and names the first differing window of 1,000 edges. It passed on the
frozen RTL (12 of 12 runs, 17 s) and runs in CI, together with coverage.

The core outline joins the sign-off goals as ``core_area_um2`` at most
59,700 um2.

Size and copy width
-------------------

Synthesis gives 88,731 cells against a planned 50,000. The copy width was
meant to bring the count near the plan, but the copy engine is about 26,600
cells with its macros and 6,205 registers, many of them in its queues,
combiners, kept rows and write buffers, which would not shrink with the
width. This is an estimate from the unit's own synthesis, not a measured
8-byte build. The decode pipelines
(about 17,600 cells each) and the builder (about 13,800) hold most of the
rest. We kept the planned 16 bytes for the throughput margin.

The frozen outline is a die of 493.344 x 126.360 um with a core of
489.024 x 122.040 um (4.0:1), from ``build/pnr/6_final.def``.

Changes after the freeze
------------------------

A second review of the plan (``doc/design_review.rst``, R13 to R18) found
two faults in the frozen RTL, each shown first by a failing bench run
(``runs/reset_cases.rst``):

- R16. The reset synchronizers asserted their outputs at once, into flops
  that take the reset on D. ``bk_reset_sync`` now has two plain flops after
  its two clearing flops, so a reset acts only at clock edges. The ports
  follow a reset at the third edge instead of the first, and input reopens
  at the sixth ``fabric_clk`` edge after release instead of the fourth.
- R14. A core reset alone cleared the input framing while the source went
  on with its open packet. ``bk_input_fabric`` now keeps a packet-open flag
  per context, cleared only through a new ``fabric_rst_n`` synchronizer,
  and drops the rest of such a packet.

The copy engine gained three assertions and no logic
(``runs/copy_cases.rst``). The testbench's source now stays live through a
core reset alone, and ``copy_hazards`` and ``ring`` hold new cases.

Every port trace changes with these, because the reset timing moves every
run's start. The traces in ``tests/freeze/`` were recorded again from the
changed RTL (12 of 12 runs, 24 s), and they are the reference for any later
restructuring. The bench passed 12 of 12 runs on this RTL in sign-off's
``bench`` check before the recording.

The ``copy_hazards`` run later gained the chunk straddle cases and the timed
aligned blocks of the copy rate check (``runs/mutants.rst``). Its input
changed, not the RTL, so its trace was recorded again from the same RTL. It
matches the earlier trace up to core edge 14,000, where the new cases
begin. The other eleven traces are unchanged.

The copy width then became a parameter of the copy engine
(``runs/copy_width.rst``). At its value of 16 bytes the port traces of all
twelve runs equal those in ``tests/freeze`` (``make trace-compare``, 12 of
12 runs, ``runs/loops.rst``), so the traces stay the reference.
