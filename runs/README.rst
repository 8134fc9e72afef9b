Runs
====

One row per run that decided something. Timing is func mode at the slow
corner (SS, 0.63 V, 100 C) against the 1111 ps period, and against 1000 ps
in the rows of the 1.0 GHz grade. Placement rows are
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
   * - Notch pins from a top
     - ``eeee30a``
     - Abstract in a trial top, routed
     - ..
     - ..
     - ..
     - ..
     - 1,726 router markers before, 0 after
     - ..
     - `pin_access.rst <pin_access.rst>`_
   * - Workload power breakdown
     - ``7cef257``
     - Sign-off power check
     - ..
     - ..
     - ..
     - ..
     - ..
     - 104.1 mW, macros counted twice
     - `power.rst <power.rst>`_
   * - Drop fed at the bumps
     - ``7cef257``
     - Sign-off power and IR checks, four runs
     - ..
     - ..
     - ..
     - ..
     - ..
     - VSS 5.04% before, 0.90% after
     - `ir_bumps.rst <ir_bumps.rst>`_
   * - Whole sign-off from an empty build
     - ``df761f2``
     - Rebuilt to GDS, every check, record written
     - +61.8 (FF +274.8)
     - 0
     - +34.1 (FF +13.2)
     - 0
     - 0 (73 of 361 windows)
     - 54.2% of the L
     - `closure.rst <closure.rst>`_
   * - Release 1.0
     - ``9501330`` (``v1.0``)
     - Rebuilt from empty, ``--release``, SIGNOFF PASS
     - +61.8 (FF +274.8)
     - 0
     - +34.1 (FF +13.2)
     - 0
     - 0 (73 of 361 windows, three more draws clean)
     - 54.2% of the L
     - `release.rst <release.rst>`_
   * - Gates on the enable registers, trial 1
     - ``3f9a7cf``
     - Routed, power and IR checks
     - +86.1 (FF +282.8)
     - 0
     - +32.3 (FF +15.0)
     - 0
     - 0 router violations
     - 48.19 mW, die shrunk by the netlist
     - `power_gating.rst <power_gating.rst>`_
   * - Scoreboard gates, outline held, trial 2
     - ``7e1763b`` and the frozen outline
     - Routed, power check
     - +87.9 (FF +282.7)
     - 0
     - +30.0 (FF +15.1)
     - 0
     - 0 router violations
     - 48.24 mW
     - `power_gating.rst <power_gating.rst>`_
   * - Delay cells for hold, trial 3
     - ``50b6376``
     - Routed, power check
     - +38.4 (FF +268.7)
     - 0
     - +33.2 (FF +15.1)
     - 0
     - 0 router violations
     - 48.08 mW, 1,649 hold cells
     - `power_gating.rst <power_gating.rst>`_
   * - Release 1.1, whole sign-off from an empty build
     - ``2046a41``
     - Rebuilt to GDS, every check, record written
     - +89.5 (FF +280.4)
     - 0
     - +30.5 (FF +12.9)
     - 0
     - 0 (73 of 361 windows)
     - 53.3% of the L, 47.95 mW
     - `power_gating.rst <power_gating.rst>`_
   * - Release 1.1
     - ``4d521a3``
     - Rebuilt from empty, ``--release``, SIGNOFF PASS
     - +89.5 (FF +280.4)
     - 0
     - +30.5 (FF +12.9)
     - 0
     - 0 (73 of 361 windows)
     - 53.3% of the L, 47.95 mW
     - `release_1_1.rst <release_1_1.rst>`_
   * - Spares and decaps, timing-driven tree (trial 2)
     - ``dfa1f75``
     - Routed, sign-off but bench and mutants
     - +125.4 (FF +296.1)
     - 0
     - +27.2 (FF +7.9)
     - 0
     - 0 (73 of 361 windows)
     - 53.7% of the L, 48.30 mW (goal 48.0)
     - `spares_decaps.rst <spares_decaps.rst>`_
   * - Release 1.2, whole sign-off from an empty build
     - ``e392cd4``
     - Rebuilt to GDS, every check, record written
     - +41.8 (FF +265.6)
     - 0
     - +28.7 (FF +12.6)
     - 0
     - 0 (73 of 361 windows)
     - 53.7% of the L, 47.75 mW, 784 spares
     - `spares_decaps.rst <spares_decaps.rst>`_
   * - Release 1.2
     - ``a100146``
     - Rebuilt from empty, ``--release``, SIGNOFF PASS
     - +41.8 (FF +265.6)
     - 0
     - +28.7 (FF +12.6)
     - 0
     - 0 (73 of 361 windows)
     - 53.7% of the L, 47.75 mW, 784 spares
     - `release_1_2.rst <release_1_2.rst>`_
   * - CTRL change, release 1.3, first whole run
     - ``633eccb``
     - Base rebuilt, patched by metal, every check, record written
     - +39.8 (FF +264.9)
     - 0
     - +28.7 (FF +12.6)
     - 0
     - 0 (73 of 361 windows)
     - 35 spares used, 77 nets; electrical failed (0.51 ns slew)
     - `ctrl_patch.rst <ctrl_patch.rst>`_
   * - Release 1.3
     - ``8934602``
     - Rebuilt from empty, ``--release``, SIGNOFF PASS
     - +38.1 (FF +264.9)
     - 0
     - +28.7 (FF +12.6)
     - 0
     - 0 (73 of 361 windows)
     - 53.7% of the L, 47.76 mW, 35 spares used
     - `release_1_3.rst <release_1_3.rst>`_
   * - Mutant draws, seeds 1 to 4, and new bench checks
     - release sources, then ``3d1b722``
     - Sign-off bench, coverage, mutants and gate-level simulation
     - ..
     - ..
     - ..
     - ..
     - ..
     - 17 survivors before, 9 after
     - `mutant_draws.rst <mutant_draws.rst>`_
   * - Spare mix with every kind in every cluster
     - ``d6fb55e``
     - Final files at four threads, spare list and checks
     - +80.2 (flow)
     - 0
     - +24.7 (flow, FF +15.1)
     - ..
     - ..
     - 836 spares in 52 clusters (855 in 53 at eight threads)
     - specification, "Spare cells"
   * - Clock tree trials, tree stage
     - ``ef741a8`` sources
     - Clock tree
     - +1 to +88 (flow)
     - 0
     - ..
     - ..
     - ..
     - port tree spread 17.4 ps against 23.3 with release 1.3's tree
     - `clock_tree_1_4.rst <clock_tree_1_4.rst>`_
   * - Clock tree trials A to G, routed
     - up to ``ff90026``
     - Final files, sign-off power alone
     - +70.2 to +114.3 (flow)
     - 0
     - +10.1 to +15.1 (flow, FF)
     - 0
     - ..
     - 47.96 to 48.13 mW
     - `clock_tree_1_4.rst <clock_tree_1_4.rst>`_
   * - Release 1.4, first whole run
     - ``6a83165``
     - Every check, record written
     - +85.6
     - 0
     - +9.1 (FF)
     - 0
     - 0 (73 of 361 windows)
     - 47.956 mW; crossings failed in capture, port skew 25.5 ps over the 25 ps goal
     - `clock_tree_1_4.rst <clock_tree_1_4.rst>`_
   * - Release 1.4
     - ``ff90026``
     - Rebuilt from empty, ``--release``, SIGNOFF PASS
     - +93.1 (FF +275.8)
     - 0
     - +11.5 (FF +2.1)
     - 0
     - 0 (73 of 361 windows)
     - 53.6% of the L, 47.96 mW, port skew 16.5 ps, 855 spares
     - `release_1_4.rst <release_1_4.rst>`_
   * - Flow against sign-off slack, release 1.4's databases
     - ``ff90026`` build
     - Timing sessions, no layout
     - flow 1.1 to 32.8 worse than sign-off (worst 200 per group)
     - ..
     - flow 9.0 better on inputs (FF)
     - ..
     - ..
     - 360 input hold cells, half of their delay needed
     - `flow_correlation_1_5.rst <flow_correlation_1_5.rst>`_
   * - 1.0 GHz grade, T0 (release 1.4 timed at 1000 ps)
     - ``ff90026`` build
     - Timing of the routed database
     - -18.3
     - -108.2 (7 endpoints)
     - +2.9 (FF)
     - ..
     - ..
     - about 200 endpoints under +50 ps
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - 1.0 GHz grade, trials T1 to T4
     - ``317c1a2`` to ``5c85e7b``
     - Final files, sign-off slack, electrical, power (clocks on T3, T4 by own estimate)
     - +72.8 to +78.1
     - 0
     - +4.7 to +9.2 (FF)
     - 0
     - ..
     - 49.35 to 49.45 mW, SLVT 2.49% to 5.54%
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - 1.0 GHz grade, first whole run
     - ``53f39c9``
     - Every check, record written
     - +74.5
     - 0
     - +9.1 (FF)
     - 0
     - 0 (73 of 361 windows)
     - 49.35 mW; port skew 26.1 ps over the 25 ps goal
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - 1.0 GHz grade, first release run (T4)
     - ``5c85e7b``
     - SIGNOFF PASS with ``--release``; the views failed the spare list's room check
     - +75.3
     - 0
     - +7.8 (FF)
     - 0
     - 0 (73 of 361 windows)
     - 49.40 mW, port skew 20.5 ps, 828 spares
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - 1.0 GHz grade, T5 (spare room rule)
     - ``86d1442``
     - Final files, own port skew estimate on sign-off's parasitics
     - +72.6 (``make paths``)
     - 0
     - +8.7 (FF)
     - 0
     - ..
     - 847 spares; port skew 23.5 ps (estimate); SLVT 2.33%
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - 1.0 GHz grade, T6 (floor of 855 spares, dropped)
     - not committed
     - Final files, own port skew estimate on sign-off's parasitics
     - +75.6 (``make paths``)
     - 0
     - +7.0 (FF)
     - 0
     - ..
     - 855 spares; port skew 27.6 ps (estimate), over the goal
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - 1.0 GHz grade, second release run (T5)
     - ``bd9dc2f``
     - SIGNOFF PASS with ``--release``, views, own checks
     - +75.3
     - 0
     - +8.7 (FF)
     - 0
     - 0 (73 of 361 windows)
     - 53.8% of the L, 49.50 mW, port skew 23.5 ps, 847 spares
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - 1.0 GHz grade, T7 (late port tree on the clock port's net)
     - ``ff25c84``
     - Final files, own port skew estimate on sign-off's parasitics
     - +75.3 (``make paths``)
     - 0
     - +7.0 (FF)
     - 0
     - ..
     - 855 spares; port skew 22.1 ps (estimate); SLVT 4.39%
     - `grade_1000_trials.rst <grade_1000_trials.rst>`_
   * - Release 1.5 (1.0 GHz grade)
     - ``ff25c84``
     - SIGNOFF PASS with ``--release``, views, own checks
     - +75.5
     - 0
     - +7.7 (FF)
     - 0
     - 0 (73 of 361 windows)
     - 53.7% of the L, 49.43 mW, port skew 22.1 ps, 855 spares
     - `release_1_5.rst <release_1_5.rst>`_
   * - Release 1.5, memories scaled to 1,000 ps (``build/signoff_grade_goals``)
     - ``489766f``
     - SIGNOFF PARTIAL (``--only bench,placement,slack,power,clocks,goals``, all passed), ``check-ir-mbist``
     - +75.5
     - 0
     - +7.7 (FF)
     - 0
     - not run
     - 53.44 mW with the memories scaled (goal 54.0 mW); MBIST 69.10 mW at 1.25 times, IR 1.31% and 1.48%
     - `release_1_5.rst <release_1_5.rst>`_
   * - 16 KB part, first placement (refill beat register where the placer put it)
     - ``d23675d``
     - Routed, final files
     - +96.6 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0 router violations
     - 52.9% of the L placed, 53,765 cells
     - `part_16k_first.rst <part_16k_first.rst>`_
   * - 16 KB part, first full pass and RTL freeze
     - ``458bd4b``
     - SIGNOFF FAIL (bench, gatesim, coverage, mutants on a testbench with no 16 KB case), views, own checks
     - +80.0
     - 0
     - +8.3 (FF)
     - 0
     - 0 (89 of 441 windows)
     - 52.9% of the L placed, 54.0% routed, 60.52 mW, 52,934 cells
     - `part_16k_first.rst <part_16k_first.rst>`_
   * - 16 KB part, whole run with its testbench
     - ``b4ff70d``
     - SIGNOFF PASS (``--record``), views, every own check
     - +80.0
     - 0
     - +8.3 (FF)
     - 0
     - 0 (89 of 441 windows)
     - 54.0% of the L routed, 60.52 mW, port skew 18.5 ps
     - `part_16k_first.rst <part_16k_first.rst>`_
   * - Bump array at a 50 um pitch, 8 KB part, 16 KB part and 1.0 GHz grade
     - ``d58f26c``
     - Routed, final files, SIGNOFF PARTIAL (``--only ir``, passed), ``check-ir-mbist``
     - +92.4, +112.1 and +72.9 (flow)
     - 0
     - +10.2, +10.1 and +10.3 (FF, flow)
     - ..
     - 0 router violations
     - 12 bump sites in place of 22 and 24; worst drop 2.06%, 2.38% and 2.30% under MBIST at 1.25 times
     - `bump_pitch.rst <bump_pitch.rst>`_
   * - Release 1.6, 900 MHz part, layout of the repaired RTL with the flow of record
     - ``19a975c``
     - Final files, SIGNOFF PARTIAL (``--only power,slack,clocks``, passed), own checks
     - +67.2
     - 0
     - +7.9 (FF)
     - 0
     - 0 router violations
     - 48.08 mW against the 48.0 mW goal, port skew 27.7 ps against 25 ps: not signed off
     - `release_1_6.rst <release_1_6.rst>`_
   * - Release 1.6, 1.0 GHz grade, whole run
     - ``19a975c``
     - SIGNOFF PASS (``--record``), views and own checks
     - +61.3
     - 0
     - +7.8 (FF)
     - 0
     - 0 (73 of 361 windows)
     - 49.70 mW (53.71 scaled), port skew 16.1 ps, 51,879 cells
     - `release_1_6.rst <release_1_6.rst>`_
   * - Release 1.6, 16 KB part, whole run
     - ``b0f88d4``
     - SIGNOFF PASS (``--record``), views and own checks
     - +70.1
     - 0
     - +8.3 (FF)
     - 0
     - 0 (89 of 441 windows)
     - 60.72 mW, port skew 23.1 ps, 54.1% of the L, 45,805 cells from synthesis
     - `release_1_6.rst <release_1_6.rst>`_
   * - Release 1.6, 16 KB part, release run
     - ``4e7a47c``
     - SIGNOFF PASS (``--release``), views and own checks
     - +70.1
     - 0
     - +8.3 (FF)
     - 0
     - 0 (89 of 441 windows)
     - record check 22 of 22, final files as ``eco/release_1_6_16k.sha256``
     - `release_1_6.rst <release_1_6.rst>`_
   * - Release 1.6, 900 MHz part, trial layouts of the tree steps and power round (five, from one netlist)
     - ``386c666`` and trials on it
     - Final files, sign-off ``--only power`` each
     - +58.7 to +72.5 (flow)
     - 0
     - +9.7 to +10.2 (FF, flow)
     - 0
     - 0 router violations
     - 48.06 to 48.29 mW; registers within -17.8 and +20.1 ps of the mean
     - `release_1_6.rst <release_1_6.rst>`_
   * - Release 1.6, 900 MHz part, trial with clock gates from synthesis on the register enables
     - ``78ba10f`` with the trial's changes uncommitted
     - Final files, SIGNOFF PARTIAL (``--only power,slack,clocks``, passed)
     - +68.1
     - 0
     - +8.2 (FF)
     - 0
     - 0 router violations
     - 49.11 mW against the 48.0 mW goal, port skew 23.8 ps, 168 inferred gates, 50,540 cells: not kept
     - `release_1_6.rst <release_1_6.rst>`_
   * - Release 1.6, 900 MHz part, whole run
     - ``4a4633f``
     - SIGNOFF OPEN (``--record``; power goal pending), views and own checks
     - +65.7
     - 0
     - +8.6 (FF)
     - 0
     - 0 (73 of 361 windows)
     - 48.06 mW against the 48.0 mW goal, port skew 19.8 ps, 52,351 cells
     - `release_1_6.rst <release_1_6.rst>`_
