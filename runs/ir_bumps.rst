Static drop fed at the bumps
============================

The first whole sign-off run read 1.33% (VDD) and 1.24% (VSS) of static
drop on the workload. That run fed each rail over the whole length of its
25 M9 straps, because the configuration named no sources, so it showed
little of the grid. The bump points that the power grid stage writes were
never passed to it. We added them to the configuration's ``[power]`` table
and ran the power and drop checks alone (``--only power,ir``) on the final
layout of commit ``7cef257``.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.4223 % (at most 2.4), 17 mV at u_backend.u_register_file.u_rf_b0.u_macro (140.486, 16.119)
         fail drop/VSS: 5.0409 % (at most 2.4), 35.3 mV at u_backend.u_register_file.u_rf_b2.u_macro (164.546, 16.119)
   figures: power_mw=104.09

Causes
------

Three things add up in the south arm.

* The memories are counted twice. The kit's memory views give every memory
  clock pin 1.345 pJ per edge, on both edges, for every size and whether it
  is accessed or not, which is 2.42 mW a clock pin at 900 MHz and 55.2 mW
  for the 14 memories. The configuration then adds the specification's
  power of each memory (``macro_mw``, 36.0 mW in all). The register file
  alone took 61.4 mW, against the 20 mW of the specification (record
  ``power.rst``).
* The bump array put no ground bump east of x = 133 um. Power and ground
  alternated every 25 um along each row in the same order in every row, so
  the columns at x = 108 and 158 um were power and only x = 133 um was
  ground. The worst ground node, at ``u_rf_b2`` (164.5, 16.1), was 32 um from
  the nearest ground bump.
* Each bump was fed on the one strap under the pad's centre. A 16 um pad
  covers two or three M9 straps of its own net, and its via array lands on
  all of them.

Fixes
-----

* The sign-off checks read copies of the kit's memory views without their
  power groups and with zero leakage (``make macro-views``, written to
  ``build/macro_views`` by ``scripts/macro_views.tcl``, which checks that
  every pin, bus and timing arc of the view survives the copy). The
  specification's figure is then the memory's whole power, as the
  specification intends. Timing reads the same arcs as before.
* Power and ground swap places from one row to the next, so that every
  column of sites holds both rails. The origin of the array is chosen for
  the shortest largest distance from any memory's centre to a bump of
  either rail (28 um, against 33 um before), then for the most pads. The M8
  and M9 straps take their phase from it, as before.
* Each bump is written as points along every M9 strap of its net under its
  pad, 495 points on 22 sites against 184 on 22.
* ``make check-bump-sources`` holds the configuration's points equal to the
  power grid stage's ``build/flow/bumps.toml``, and runs in CI. It fails on
  ``tests/cases/bumps_moved.toml``, where one point is moved by 1 um.

Runs
----

Each run is the power and drop checks alone. The fixes were tried one at a
time where that needed no new layout. The last row is a layout built with
the new bump array in a separate build folder from commit ``7cef257`` plus
the power grid change.

.. list-table::
   :header-rows: 1

   * - Layout
     - Memory power
     - Feed
     - Power (mW)
     - VDD
     - VSS
   * - Commit ``7cef257``
     - Views and specification
     - Centre strap of each pad
     - 104.09
     - 2.42%
     - 5.04%
   * - Commit ``7cef257``
     - Views and specification
     - Every strap under each pad
     - 104.09
     - 1.74%
     - 3.65%
   * - Commit ``7cef257``
     - Specification only
     - Centre strap of each pad
     - 48.96
     - 0.91%
     - 1.83%
   * - New bump array
     - Specification only
     - Every strap under each pad
     - 49.25
     - 0.80%
     - 0.90%

The limit is 2.4% at the workload's power, which is the specification's 3%
at 1.25 times the load. The project's own check under the MBIST load at
1.25 times read VDD 1.18% and VSS 1.33% on the new layout (1.07% and 1.87%
before). Every figure rests on the specification's power per memory and on
typical-only memory views, so all are estimates. The whole sign-off run on
the new layout (record ``closure.rst``) gives the figures that the README
quotes.
