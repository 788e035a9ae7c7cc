IR drop at the specified macro power
====================================

The second whole sign-off run failed only the static IR drop check:

::

   drop/VDD 4.2251 % (at most 3), 29.6 mV at u_stage_0.u_ram (226.992, 9.546)
   drop/VSS 3.3037 % (at most 3), 23.1 mV at u_stage_0.u_ram (226.608, 9.546)

Sign-off adds each macro's ``macro_mw`` from the specification to the power
that the macro's Liberty view reports. The kit's fakeram and fakeregfile
views are placeholders that report their own internal and leakage power,
35.3 mW for the twelve macros, 5.2 mW of it per staging RAM against the
0.6 mW that the specification assumes. The worst drop sat at the staging
RAMs for that reason.

Fix. The flow builds run-time copies of the three views without internal
and leakage power (``flow/macro_lib.tcl``), with every timing arc kept, and
``signoff/bokaro.toml`` names them under ``[[macro]]``. Each macro then
counts with exactly the specified power. The layout did not change.

A run of the checks that read the views (``--only power,ir,slack,sdc,macros``
on the same routed database) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop on VDD
     - 4.23% (29.6 mV)
     - 1.59% (11.1 mV)
   * - Drop on VSS
     - 3.30% (23.1 mV)
     - 1.28% (8.9 mV)
   * - Slack
     - pass
     - pass (39 of 39)
   * - Macros
     - pass
     - pass (15 of 15)

The power figures now rest on the specified macro power and on a workload
simulation without cell delays, so they are estimates. A whole sign-off run
with the copies had not been made at the time, so ``runs/signoff.csv`` still
held the figures of the run before. Every release run since, from 1.0 on,
signs off with the copies (``runs/release.rst``).
