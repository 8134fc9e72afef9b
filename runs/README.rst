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
