Runs
====

One row per run that decided something. Timing is func mode at the slow
corner (SS, 0.63 V, 100 C) against the 1111 ps period. Placement rows are
before the clock tree, with ideal clocks and estimated wire parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - Window depth sweep
     - ``a57e201``
     - Synthesis
     - ..
     - ..
     - ..
     - ..
     - ..
     - 33,474 to 44,313 cells
     - `window_depth.rst <window_depth.rst>`_
   * - First placement at depth 12
     - ``a57e201``
     - Detailed placement
     - +48.7
     - 0
     - not timed
     - ..
     - ..
     - 52.7% of the L
     - `place_depth12.rst <place_depth12.rst>`_
   * - First routed layout
     - ``64d1068``
     - Routed, filled, GDS
     - +64.5 (FF +275.7)
     - 0
     - +34.0 (FF +15.1)
     - 0
     - 0 router violations
     - 53.8% of the L
     - `route_first.rst <route_first.rst>`_
   * - First whole sign-off
     - ``37bd837``
     - Sign-off on the routed layout
     - +68.6 (FF +280.4)
     - 0
     - +26.6 (FF +7.7)
     - 0
     - 54 (M4.S.2)
     - ..
     - `signoff_first.rst <signoff_first.rst>`_
