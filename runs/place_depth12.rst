First placement at window depth 12
==================================

``make ci-flow check-floorplan`` on commit ``a57e201`` (eight threads):
synthesis, the L floorplan, the power grid, the scan flop swap and placement
with setup repair at the slow corner.

The first try failed the placement gate in all four modes:

.. code-block:: text

   func: 4 failures, the first: macro: u_frontend.bank\[0\].u_btb.u_targets.u_macro lies outside the core

Macro placement snaps each macro to the track grid. The data, tag and BTB
macros that stand flush with the north core edge were lifted by 7 to 39 nm
past it. The floorplan now places such a macro again, lowered by its
overshoot, and the gate passes in every mode.

.. code-block:: text

   PASS outline: die 187.056 x 187.920 um, notch 84.240 x 95.040 um (0.450 W, 0.506 H)
   PASS utilization: 52.7% of the L core (25544.2 um2): cells and taps 7942.5 um2, macros 5520.0 um2, plan 53%
   PASS pin_sides: 863 ports on their interface's edge, 0 off it, 0 of no interface
   PASS macro_orientation: 14 macros, 0 turned or facing the wrong way
   PASS scan_flops: 10870 scan flops, 0 plain flops, 0 with SE not on scan_en
   NOT CHECKED scan_chains: not stitched yet, every scan input is on its own flop's output
   tns max 0.0
   wns max 0.0
   worst slack max 48.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After
   * - Placement gate, four modes
     - 4 macros outside the core
     - pass
   * - Worst setup slack, func, SS
     - not reached
     - +48.7 ps
   * - L utilization
     - ..
     - 52.7%
   * - SLVT share of placed cells
     - ..
     - 1.1% (583 of 53,317)

The worst placed paths are the ring-to-core crossing bound and the F1 next-PC
logic into the thread PC registers, all with positive slack. Hold was not
repaired at this stage except for six ring input endpoints, and the clock
tree was not built. The picture is ``place.png`` beside this record.
