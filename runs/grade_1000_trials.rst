1.0 GHz speed grade: trial layouts
==================================

The 1.0 GHz grade is release 1.4's block laid out from synthesis at a core
period of 1,000 ps (specification, "1.0 GHz speed grade"). Each trial ran the
whole flow at eight threads (``make final GRADE=1000 THREADS=8``, about three
minutes) and was judged at the tree stage and global route by the flow's own
timing, then on its final layout by sign-off's ``slack``, ``electrical``,
``clocks`` and ``power`` checks (``signoff run --only``) and by ``make paths``
and ``make input-hold-cells`` with that run's parasitics.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Outcome
     - Taken or dropped
   * - T0
     - Release 1.4's routed database (commit ``ff90026``) timed at 1,000 ps,
       no layout
     - About 200 endpoints under +50 ps: 22 writeback capture registers behind
       hold delay cells (worst -18.3 ps), 116 register paths (-0.9 ps), 41
       from macros (+13.1 ps) and 21 into them (+7.7 ps)
     - The plan's starting point
   * - T1
     - Release 1.4's flow unchanged at 1,000 ps (commit ``317c1a2``)
     - Closed: setup +78.1 ps, hold +4.7 ps at FF, 49.45 mW, SLVT 5.54%
     - Dropped: the flow read hold 5.4 ps better than sign-off, and it took
       twice the SLVT cells of T2
   * - T2
     - T1 with the constraints read again on extracted wires and hold repair
       that keeps 50 ps of setup (``FLOW_SDC_ON_EXTRACTED``,
       ``FLOW_HOLD_SETUP_MARGIN``)
     - Closed: setup +74.2 ps, hold +9.2 ps at FF, 49.35 mW, SLVT 2.49%
     - Taken
   * - T3
     - T2 with the review's second hold pass and the ECO stage's stop on a
       hold miss (commit ``5930aca``)
     - The same final DEF as T2, byte for byte: the second pass found
       nothing left to repair. Its whole run (commit ``53f39c9``) failed
       the port skew goal: 26.1 ps at SS
     - Dropped for the port skew
   * - T4
     - T3 with a clock gate that is alone on its leaf and drives its flops
       directly fed from the leaf's input (``FLOW_GATE_LEAF_BYPASS``,
       commit ``5c85e7b``)
     - Port skew 20.5 ps at SS and 11.2 ps at FF (own estimate on sign-off's
       parasitics), setup +72.8 ps, hold +7.9 ps, SLVT 3.34%
     - Taken; its first release run passed sign-off and failed the spare
       list (below)
   * - T5
     - T4 with the spare plan's room rule: three cluster sites within
       18 um of the issue select and of the ring registers, one of them
       control (commit ``86d1442``)
     - Spare list passed (847 spares in 53 clusters, farthest 17.83 um);
       port skew 23.5 ps at SS and 12.6 ps at FF (own estimate), setup
       +72.6 ps, hold +8.7 ps, SLVT 2.33%
     - Taken; its release run passed every check with 847 spares (below)
   * - T6
     - T5 with a floor of release 1.4's 855 spares: where the sites' own
       mixes give fewer, the datapath sites with the most control flops near
       them take the control mix (not committed)
     - 855 spares in 53 clusters (two sites changed mix), setup +75.6 ps,
       hold +7.0 ps, release 1.4's 900 MHz build unchanged byte for byte;
       port skew 27.6 ps at SS (own estimate), over the 25 ps goal
     - Dropped for the port skew
   * - T7
     - T6 with a port tree that is still late after padding and sizing
       hung on the clock port's net (commits ``19bd46e`` and ``ff25c84``)
     - 855 spares; port tree -5.7 ps from the mean at the tree stage
       against T6's +26.1; port skew 22.1 ps at SS and 19.8 ps at FF (own
       estimate), setup +75.3 ps, hold +7.0 ps, SLVT 4.39%, 345 input hold
       cells (worst setup through one +85.3 ps); release 1.4's 900 MHz build
       unchanged byte for byte
     - Taken; its release run (commit ``ff25c84``) is release 1.5
       (record `release 1.5 <release_1_5.rst>`_)

Each trial is judged by the flow at the tree stage (``7_cts``), after
global route and its repair (``8_route``) and after the ECO rounds
(``9_eco``), in ps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage, setup / hold
     - Route stage, setup / hold
     - ECO stage, setup / hold
     - Global route overflow
     - Hold buffers, tree stage
   * - T1
     - +40.9 / +10.0
     - +58.9 / +2.9
     - +71.3 / +10.1
     - none
     - 1,079
   * - T2, T3
     - +50.2 / +10.0
     - +61.7 / +2.4
     - +70.6 / +10.2
     - none
     - 1,094

With the constraints read again on extracted wires, the route stage's
repair resized 5,609 cells (4,027 of them threshold changes) against T1's
2,106 (1,143), and T2 ended with less than half of T1's SLVT cells. We did
not trace each swap; the likely cause is that the input paths no longer
read about 14 ps worse than they are, so fewer of them called for a faster
flavour.

By group
--------

Worst path of each group in func on each trial's own sign-off parasitics
(``make paths GRADE=1000``), setup at SS and hold at FF, in ps. T0 is
release 1.4's layout timed at 1,000 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup T0
     - Setup T1
     - Setup T2
     - Hold T0
     - Hold T1
     - Hold T2
   * - Clock gate enable
     - +59.5
     - +119.2
     - +85.8
     - +76.5
     - +47.4
     - +34.4
   * - Input to register
     - -18.3
     - +88.4
     - +74.2
     - +2.9
     - +4.7
     - +10.0
   * - Register to register
     - -0.9
     - +78.1
     - +77.2
     - +8.6
     - +9.0
     - +9.2
   * - Register to output
     - +80.9
     - +134.7
     - +112.9
     - +28.3
     - +28.6
     - +28.0
   * - Macro to register
     - +13.1
     - +142.5
     - +94.4
     - +179.9
     - +182.1
     - +182.2
   * - Register to macro
     - +7.7
     - +150.3
     - +96.7
     - +8.1
     - +9.6
     - +10.0

Cells on the worst setup path of every endpoint, counted once a group by
threshold flavour (``PATHS_VT=1 make paths GRADE=1000``, func at SS):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - T1 LVT / SLVT
     - T1 SLVT share
     - T2 LVT / SLVT
     - T2 SLVT share
   * - Clock gate enable
     - 144
     - 107 / 244
     - 40.9%
     - 165 / 115
     - 17.5%
   * - Input to register
     - 2,388
     - 688 / 391
     - 6.9%
     - 363 / 209
     - 3.7%
   * - Register to register
     - 21,577
     - 2,362 / 1,667
     - 5.1%
     - 1,657 / 737
     - 2.3%
   * - Register to output
     - 448
     - 122 / 76
     - 7.1%
     - 121 / 65
     - 6.0%
   * - Macro to register
     - 1,076
     - 374 / 173
     - 5.7%
     - 244 / 96
     - 3.2%
   * - Register to macro
     - 1,602
     - 132 / 97
     - 7.6%
     - 107 / 39
     - 3.1%

.. list-table:: Block figures
   :header-rows: 1

   * - Figure
     - T1
     - T2 and T3
   * - Standard cells, routed
     - 50,887
     - 51,063
   * - SLVT, LVT (``make check-slvt``)
     - 2,818 (5.54%), 3,884
     - 1,269 (2.49%), 2,922
   * - Workload power (sign-off ``power``)
     - 49.451 mW
     - 49.352 mW
   * - Hold delay cells on input paths (``make input-hold-cells``)
     - 360, worst setup through one +88.4 ps
     - 363, worst setup through one +74.2 ps
   * - Flow's last hold at FF against sign-off's worst
     - +10.1 against +4.7 ps (5.4 ps optimistic)
     - +10.2 against +9.2 ps (1.0 ps optimistic)

The hold gap that the review asked to measure on each trial (design review,
row 54) fell from 5.4 ps in T1 to 1.0 ps in T2: with the constraints read on
extracted wires the flow picks the reference register as sign-off does at
the slow corner, and only the corner term is left. No hold delay cell
stands on an input path with less than +50 ps of setup in either trial.

First whole run
---------------

``make signoff GRADE=1000 SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=12`` on commit ``53f39c9`` (T3's layout) passed 27 checks and
failed one goal; ``runs/signoff.csv`` keeps its 20 recorded figures under
``mccall_ifu_1000``. The make stopped at the sign-off failure, so the views
and the project's own checks did not run on it.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       44 of 44 items passed
   PASS  power        5 of 5 items passed
   FAIL  goals        6 of 7 items passed
           fail port_skew_ns: 0.026052 (at most 0.025)
   port_skew/func/SS/clk 0.026052 ns (at most 0.05), u_ring.u_regs.ctrl_q[1]$_SDFFE_PP0P_/CLK at 0.3595, mean 0.3334
   port_skew/func/FF/clk 0.015063 ns (at most 0.05), u_ring.u_regs.ctrl_q[1]$_SDFFE_PP0P_/CLK at 0.1867, mean 0.1716
   figures: power_mw=49.352 period_ns=1 setup_slack_ns=0.07445 hold_slack_ns=0.009137 synth_cells=42439

The two CTRL flops count as port registers, since ``rst_n`` reaches them.
Their gate was the only load of its leaf buffer (``clkbuf_leaf_32_clk``, a
BUFx4 beside it) and drove them with no buffer between, so the gate's own
27 ps came on top of a leaf that the builder had balanced as if the gate
were a flop. Release 1.4's layout also has 14 gates that are the only load
of their leaf, but none of its port registers stood over the goal (16.5 ps
at worst). T4 feeds such a gate from the leaf buffer's input and
removes the buffer; only the CTRL gate qualified. Our own estimate of the
check's figure (the same registers and mean, on sign-off's parasitics of
each layout) read 26.1 ps for T3, as sign-off did, and 20.5 ps for T4,
where the worst register is the MBIST controller's ``armed``, 20.5 ps
early.

First release run
-----------------

``make signoff GRADE=1000 SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_THREADS=12`` on a clean checkout of commit ``5c85e7b`` (T4) passed
sign-off: 29 checks passed, the goals 7 of 7 and the record 22 of 22.

.. code-block:: text

   figures: power_mw=49.404 period_ns=1 setup_slack_ns=0.0753 hold_slack_ns=0.0078
   port_skew/func SS 20.5 ps, TT 12.5 ps, FF 11.2 ps (at most 25 ps)
   slew/func/TT 33.2 ps (at most 60)
   ir drop VDD 0.82 %, VSS 0.91 % (at most 2.4)
   coverage lines 100 %, branches 98.3 %; mutants 30 of 30, control 20 of 20
   gatesim 24 of 24

The views that follow it then failed at the spare list's room check: the
layout left 828 spares in 52 clusters, and only two sites, both of the
datapath mix, within reach of the issue select, with 2 AOI22 and 5 NAND2
or their stand-ins free against the CTRL change's 3 and 6. The project's
own checks after the views did not run. The spare plan's sites come from
the placement, so T5 makes the room a rule of the plan (design review, row
66) rather than a property of one placement; release 1.4's placement
already had three sites at both units, and its build is unchanged by it.

T5 moved the placement around the new site, and the port skew estimate
rose from 20.5 to 23.5 ps at SS, its worst register again a CTRL flop,
now early, 1.5 ps under the goal.

Second release run
------------------

``make signoff GRADE=1000 SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_THREADS=12`` on a clean checkout of commit ``bd9dc2f`` (T5's build
inputs) passed sign-off (29 checks, goals 7 of 7, record 22 of 22), the
views and every one of the project's own checks, in 48 minutes:

.. code-block:: text

   figures: power_mw=49.5 period_ns=1 setup_slack_ns=0.075342 hold_slack_ns=0.008697 cell_area_um2=8110.7
   port_skew/func/SS/clk 0.023524 ns, u_ring.u_regs.ctrl_q[0]$_SDFFE_PP0P_/CLK at 0.3149, mean 0.3384
   port_skew/func/FF/clk 0.012622 ns, u_ring.u_regs.ctrl_q[0]$_SDFFE_PP0P_/CLK at 0.1626, mean 0.1752
   SPARES PASS   (847 of 847 planned spares, 53 clusters, farthest cell 17.83 um)
   SLVT PASS: 1191 of 51155 standard cells are SLVT (2.33%, limit 28%)
   INPUT HOLD CELLS DONE: 487 cells listed (worst setup through one +72.6 ps)

Its only shortfall against the grade's targets was the spare count, eight
under release 1.4's 855, with the port skew 1.5 ps under its goal. T6 and
T7 followed from it, and release 1.5 is T7's build.

Spare count and the port tree (T6, T7)
--------------------------------------

T6 asked whether the grade can hold release 1.4's spare count. The 900 MHz
placement gives 15 control sites of 53 and 855 spares; the grade's gives
13 and 847, since the control mix goes to a site by the flops near it, and
the eight spares are the two sites' extra inverters and two-input gates.
Two more control sites moved the placement, and with it the mean of all
registers' clock arrival at SS, from 338.5 ps in T5 to 321.2 ps, while the
port registers stayed where they were: ``u_frontend.u_refill.l2_rsp_ready``
then arrived 27.6 ps after the mean (22.6 ps at FF).

The record of the tree stage shows where it went wrong: T6's port tree
stood 26.1 ps late against all registers' mean already there, with no
delay buffer on its root and BUFx12f its best root size, so the stage
had nothing left to speed it up; padding and sizing only delay the port
tree. In T5 it had stood 5.0 ps late after one delay buffer, and in release
1.4 2.0 ps early. T7 keeps T6's 855 spares and hangs a port tree that is
still more than 10 ps late with no delay buffer on the clock port's net,
beside the main root, one buffer earlier; balanced again, it came to -5.7
ps at SS and +0.8 ps at FF at the tree stage, and the worst port register
to 22.1 ps at SS after routing (a register file write register, on the
main tree), 19.8 ps at FF. Release 1.4's tree and T5's do not meet the
condition, and the 900 MHz build still gives release 1.4's files byte for
byte. T7 took more SLVT cells than T5 (4.39% against 2.33%). We did not
trace the swaps; the likely cause is that the port tree's paths to the
main tree now share only the clock port and not the root buffer, so they
lose that buffer's share of the derates' pessimism credit.

The release run of commit ``ff25c84`` rebuilt T7's final files byte for
byte and read the port skew at 22.1 ps at SS and 19.8 ps at FF, as the
estimate did.

