Bump array at a 50 um pitch
===========================

The power grid stage placed a VDD and a VSS pad in every 50 um cell, 25 um
apart along each row, with the rails swapping places from row to row. Each
rail had its own 50 um grid, but neighbouring bumps stood 25 um apart, so the
array as a whole had a 25 um pitch, half the requirement's. The 8 KB L held
22 sites and the 16 KB L 24. The sign-off drop check, the MBIST drop check
and the bump map of the integration notes all rested on those sites.

Fix
---

* ``flow/pdn.tcl`` now places the bumps on a square array at a 50 um pitch,
  with the rails alternating in both directions, so that each site's four
  neighbours belong to the other rail. The origin search keeps its order of
  scores (largest distance from a memory to a bump of each rail, then the
  most pads of the scarcer rail, then the most in all) and also chooses the
  rail at the origin.
* The M8 and M9 straps keep their 7.14 um pitch, widths and phase rule. A
  VDD strap now lies under every column of sites, so every VDD pad covers
  three straps of its net and every VSS pad two. The drop stays within the
  limit, so the straps were not changed.
* The stage stops if a pad lands on fewer than two M9 straps of its net.
  A run of the stage on a copy of the script with 4 um pads stopped with
  ``pdn: the VDD bump at 19.5 20.0 lands on 1 M9 straps of its net, fewer
  than two``.
* Both sign-off configurations take the new points of ``bumps.toml``.
  ``make check-bump-sources`` passes on both parts, and fails on
  ``tests/cases/bumps_moved.toml``, which is now taken from the new points
  with one VSS point moved by 1 um (``differs ... at point 164``).

.. list-table:: Bump sites
   :header-rows: 1

   * - Part
     - Before
     - After
   * - 8 KB
     - 22 sites (11 a rail), 495 feed points, every memory within 28 um of
       a bump of each rail
     - 12 sites (6 a rail), 270 feed points, within 45 um
   * - 16 KB
     - 24 sites (12 a rail), 540 feed points
     - 12 sites (6 a rail), 261 feed points, within 44 um

Runs
----

For the 8 KB part both layouts were built from synthesis with ``make final
THREADS=4`` on the same RTL, first on commit ``a563cf2`` with the earlier
array, then with the new grid stage of commit ``d58f26c``. Each was judged
by the sign-off drop check alone (``signoff run signoff/mccall_ifu.toml
--only ir``) and by ``make check-ir-mbist``. The 16 KB part and the 1.0 GHz
grade were built only with the new array. Their earlier figures come from
the records of their own runs on older RTL.

.. code-block:: text

   8 KB, commit a563cf2 (earlier array)
   PASS  ir           2 of 2 items passed
         drop/VDD 0.79957 % (at most 2.4), 5.6 mV at u_backend.u_register_file.u_rf_a3.u_macro (149.386, 50.103)
         drop/VSS 0.89243 % (at most 2.4), 6.25 mV at u_backend.u_register_file.u_rf_b2.u_macro (164.546, 16.119)

   8 KB, commit d58f26c
   PASS  ir           2 of 2 items passed
         drop/VDD 1.239 % (at most 2.4), 8.67 mV at u_backend_u_register_file_u_rf_a2_u_macro_clock_buffer (155.25, 27.81)
         drop/VSS 1.4389 % (at most 2.4), 10.1 mV at u_backend_u_register_file_u_rf_b0_u_macro_clock_buffer (134.622, 28.08)
   IR MBIST PASS: VDD worst drop 11.20 mV, 1.78% of 0.63 V at the slow corner (limit 3.0%), 62.00 mW from 6 bump sites
   IR MBIST PASS: VSS worst drop 13.00 mV, 2.06% of 0.63 V at the slow corner (limit 3.0%), 62.00 mW from 6 bump sites

   16 KB, commit d58f26c
   PASS  ir           2 of 2 items passed
         drop/VDD 0.99214 % (at most 2.4), 6.94 mV at u_ifu.u_backend.u_register_file.u_rf_b2.u_macro (179.882, 16.119)
         drop/VSS 1.6047 % (at most 2.4), 11.2 mV at u_ifu.u_backend.u_register_file.u_rf_b0.u_macro (155.822, 16.119)
   IR MBIST PASS: VDD worst drop 12.30 mV, 1.95% of 0.63 V at the slow corner (limit 3.0%), 77.50 mW from 6 bump sites
   IR MBIST PASS: VSS worst drop 15.00 mV, 2.38% of 0.63 V at the slow corner (limit 3.0%), 77.50 mW from 6 bump sites

   1.0 GHz grade, commit d58f26c
   PASS  ir           2 of 2 items passed
         drop/VDD 1.2266 % (at most 2.4), 8.59 mV at u_backend_u_register_file_u_rf_a2_u_macro_clock_buffer (155.25, 28.35)
         drop/VSS 1.4673 % (at most 2.4), 10.3 mV at u_backend_u_register_file_u_rf_b0_u_macro_clock_buffer (134.622, 28.08)
   IR MBIST PASS: VDD worst drop 12.50 mV, 1.98% of 0.63 V at the slow corner (limit 3.0%), 69.00 mW from 6 bump sites
   IR MBIST PASS: VSS worst drop 14.50 mV, 2.30% of 0.63 V at the slow corner (limit 3.0%), 69.00 mW from 6 bump sites

.. list-table:: Static drop, worst node per rail (VDD, VSS)
   :header-rows: 1

   * - Part and load
     - Before
     - After (commit ``d58f26c``)
   * - 8 KB, workload at 1.0 times, limit 2.4%
     - 0.80%, 0.89% at 47.96 mW (commit ``a563cf2``)
     - 1.24%, 1.44% at 48.0 mW
   * - 8 KB, MBIST at 1.25 times, limit 3%
     - 1.19%, 1.33% at 61.8 mW (commit ``a563cf2``)
     - 1.78%, 2.06% at 62.0 mW
   * - 16 KB, workload at 1.0 times, limit 2.4%
     - 1.01% on the worse rail at 60.52 mW (first full pass, commit
       ``458bd4b``)
     - 0.99%, 1.60% at 60.9 mW
   * - 16 KB, MBIST at 1.25 times, limit 3%
     - 1.20%, 1.53% at 77.10 mW (first full pass, commit ``458bd4b``)
     - 1.95%, 2.38% at 77.5 mW
   * - 1.0 GHz grade, workload at 1.0 times, limit 2.4%
     - 0.84%, 0.91% at 49.43 mW (release 1.5, commit ``ff25c84``)
     - 1.23%, 1.47% at 49.3 mW
   * - 1.0 GHz grade, MBIST at 1.25 times with the memories scaled to
       1,000 ps, limit 3%
     - 1.31%, 1.48% at 69.10 mW (record *Release 1.5: the 1.0 GHz grade*)
     - 1.98%, 2.30% at 69.0 mW

With half the sites the drop rose by 50 to 62% on the 8 KB part, and the
worst nodes stayed at the register file in the south arm, which four sites
feed, two of each rail. Every figure is within its limit. MBIST on VSS is
the binding one in every build, with 0.62 points to spare in the 16 KB
part. The 16 KB part's worst VDD node under MBIST moved to a bank 0 tag
macro at the north end of the west arm. All figures rest on the
requirements' memory power and typical-only memory views, so they are
estimates, and they are previews on the RTL of commit ``a563cf2``: the
release runs give the figures of record.

Not run
-------

* No whole sign-off run was made on the new layouts, so slack, DRC, LVS,
  grid and the other checks are unjudged on them. The flow's own timing
  reports after the ECO stage showed no failing endpoint in any build
  (8 KB setup +92.4 ps and hold +23.0 ps at SS, +10.2 ps of hold at FF).
* The 16 KB part's and the grade's earlier arrays were not rebuilt on the
  current RTL, so their before and after figures come from different
  netlists.
* The hand-off views, the abstract among them, were not rebuilt. The M9
  supply pins moved by 0.357 um with the new origin.
