Metal-only CTRL change (release 1.3)
====================================

Release 1.3 adds the ring register ``CTRL`` to the release 1.2 layout by
metal alone. The base is release 1.2 rebuilt from commit ``a100146`` and
held to its checksums (``make eco-base``: final netlist, DEF and GDS equal,
the GDS without its dates). The patch wires 35 spares (33 gates and two
flops) and moves 19 pins of release 1.2 cells; no cell is added, removed or
moved. The figures below come from the release run on commit ``8934602``
unless a row names another run.

Trials
------

Each trial ran the patch stages on the rebuilt base and timed the result
with the flow's extraction, which reads the base at +38.4 ps setup (SS) and
+15.1 ps hold (FF).

.. list-table::
   :header-rows: 1

   * - Trial
     - SINGLE_ISSUE built as
     - Setup SS
     - Outcome
   * - 1
     - Second pick held off at the four second-pick gates, issue narrowed
       with ``first`` after the picks, both in cluster 19
     - -130.4 ps
     - ``first`` of thread 0 (an INVx1 with 13 loads) took the patch's
       wire to cluster 19 and slowed to 238 ps of slew
   * - 2
     - Second pick held off at the not-ready input of each second-pick gate,
       issue narrowed with the term that marks the first pick
     - -29.1 ps
     - The port 1 entry path of thread 3 (84 ps of slack in the base)
       carried the delayed issue through ``second[3] = _30610_ & issued[3]``
   * - 3
     - Port 1 slot keeps its pick and drops it as invalid; issue narrowed
       as in trial 2, thread 3 after its issue gate
     - -4.0 ps
     - Thread 0's narrowing term went through three gates
   * - 4
     - As trial 3, thread 0's term from the two rank terms by one AOI22
     - +29.4 ps
     - Taken; the RTL was written the same way
   * - Whole run (``633eccb``)
     - As trial 4
     - +39.8 ps (sign-off)
     - Every check but electrical passed: 0.51 ns of slew on NO_PREDICT
   * - Release (``8934602``)
     - As trial 4, CTRL outputs on INVx2, NO_PREDICT repeated
     - +38.1 ps (sign-off)
     - SIGNOFF PASS, 30 passed, nothing open

The first whole run read 0.51 ns of slew at the BTB gates against the
0.32 ns limit on NO_PREDICT, which an XOR2x1 wired as an inverter drove
some 100 um north, and 0.35 ns on SINGLE_ISSUE, driven by an XNOR2x1. The
planner had taken the nearest cells that serve an inverter. Both bits now
leave cluster 19 through its two INVx2, and NO_PREDICT passes a BUFx2 of
cluster 14. The patch stage's own timing did not look at slew; it now holds
slew and load to Liberty's limits and stops on a violation, and on the
first layout it reports the same 10 pins as sign-off.

The patch, cell by cell
-----------------------

.. list-table:: Used spares (eco/ctrl/spares.tsv)
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
     - Pins and nets
   * - ``spare_19_sdfhx1_1``
     - 19
     - CTRL bit 0, NO_PREDICT, stored inverted as register u_ring.u_regs.ctrl_q[0]
     - ``CLK=clknet_leaf_28_clk D=ctrl_next_0 SE=net384 SI=_08845_ QN=ctrl_no_predict_n``
   * - ``spare_19_sdfhx1_0``
     - 19
     - CTRL bit 1, SINGLE_ISSUE, stored inverted as register u_ring.u_regs.ctrl_q[1]
     - ``CLK=clknet_leaf_28_clk D=ctrl_next_1 SE=net384 SI=ctrl_no_predict_n QN=ctrl_single_issue_n``
   * - ``spare_19_invx2_1``
     - 19
     - NO_PREDICT
     - ``A=ctrl_no_predict_n Y=ctrl_no_predict``
   * - ``spare_19_invx2_0``
     - 19
     - SINGLE_ISSUE
     - ``A=ctrl_single_issue_n Y=ctrl_single_issue``
   * - ``spare_19_aoi22x1_0``
     - 19
     - thread 0 not held by SINGLE_ISSUE (the two terms whose NOR marks the first pick)
     - ``A1=ctrl_single_issue A2=_13854_ B1=ctrl_single_issue B2=_13969_ Y=select_held_0_n``
   * - ``spare_19_nand3x1_0``
     - 19
     - thread 0 not ready, or not first while SINGLE_ISSUE
     - ``A=_13727_ B=select_held_0_n Y=select_issue_blocked_0 C=spare_19_high``
   * - ``spare_19_xnor2x1_0``
     - 19
     - thread 3 not issued
     - ``A=_14315_ Y=select_issue_3_old_n B=spare_19_low``
   * - ``spare_19_aoi21x1_0``
     - 19
     - thread 3 issue, first pick only while SINGLE_ISSUE
     - ``A1=ctrl_single_issue A2=_30610_ B=select_issue_3_old_n Y=select_issue_3``
   * - ``spare_19_oai22x1_0``
     - 19
     - thread 2 not ready, or not first while SINGLE_ISSUE
     - ``A1=ctrl_single_issue_n A2=_30607_ B1=_13856_ Y=select_issue_blocked_2 B2=spare_19_low``
   * - ``spare_19_xor2x1_0``
     - 19
     - thread 1 head ready
     - ``A=_13967_ Y=select_ready_1 B=spare_19_high``
   * - ``spare_19_oai21x1_0``
     - 19
     - thread 1 not ready, or not first while SINGLE_ISSUE
     - ``A1=ctrl_single_issue_n A2=_18252_ B=select_ready_1 Y=select_issue_blocked_1``
   * - ``spare_26_nor2x1_0``
     - 26
     - port 1 pick not dropped, inverted
     - ``A=_41521_ B=ctrl_single_issue Y=select_valid_1_n``
   * - ``spare_26_xnor2x1_0``
     - 26
     - port 1 pick dropped, or none while SINGLE_ISSUE
     - ``A=select_valid_1_n Y=select_dropped_1 B=spare_26_low``
   * - ``spare_14_bufx2_1``
     - 14
     - NO_PREDICT repeated for the fetch area
     - ``A=ctrl_no_predict Y=ctrl_no_predict_fetch``
   * - ``spare_11_xnor2x1_0``
     - 11
     - bank 1 lookup done, inverted
     - ``A=_41519_ Y=btb_lookup_1_n B=spare_11_low``
   * - ``spare_11_nor3x1_0``
     - 11
     - bank 1 lookup done, none while NO_PREDICT
     - ``A=btb_lookup_1_n B=ctrl_no_predict_fetch Y=btb_lookup_next_1 C=spare_11_low``
   * - ``spare_12_xnor2x1_0``
     - 12
     - bank 0 lookup done, inverted
     - ``A=_41518_ Y=btb_lookup_0_n B=spare_12_low``
   * - ``spare_12_nor3x1_0``
     - 12
     - bank 0 lookup done, none while NO_PREDICT
     - ``A=btb_lookup_0_n B=ctrl_no_predict_fetch Y=btb_lookup_next_0 C=spare_12_low``
   * - ``spare_9_nand3x1_0``
     - 9
     - not (address bits 0 and 2)
     - ``A=net683 B=net688 Y=ctrl_addr_a0a2_n C=spare_9_high``
   * - ``spare_9_nand2x1_1``
     - 9
     - address bit 1 or 3
     - ``A=net686 B=net690 Y=ctrl_addr_a1a3``
   * - ``spare_9_nand2x1_0``
     - 9
     - not (access with address bits 7:4 zero)
     - ``A=net1825 B=net2058 Y=ctrl_access_high_n``
   * - ``spare_9_nor3x1_0``
     - 9
     - ring access to address 0x05
     - ``A=ctrl_addr_a0a2_n B=ctrl_addr_a1a3 C=ctrl_access_high_n Y=ctrl_selected``
   * - ``spare_8_nand3x1_0``
     - 8
     - not (write access with address bits 7:4 zero)
     - ``A=net1825 B=net2058 C=_31041_ Y=ctrl_access_write_n``
   * - ``spare_8_nor3x1_0``
     - 8
     - ring write to CTRL
     - ``A=ctrl_addr_a0a2_n B=ctrl_addr_a1a3 C=ctrl_access_write_n Y=ctrl_write``
   * - ``spare_9_xnor2x1_0``
     - 9
     - no ring write to CTRL
     - ``A=ctrl_write Y=ctrl_write_n B=spare_9_low``
   * - ``spare_9_nor2x1_1``
     - 9
     - core reset, asserted high
     - ``A=net4517 Y=ctrl_reset B=spare_9_low``
   * - ``spare_9_aoi22x1_0``
     - 9
     - bit 0 written or held, inverted
     - ``A1=ctrl_write A2=_31049_ B1=ctrl_write_n B2=ctrl_no_predict Y=ctrl_mux_0_n``
   * - ``spare_9_nor2x1_0``
     - 9
     - bit 0 next state, cleared by reset
     - ``A=ctrl_mux_0_n B=ctrl_reset Y=ctrl_next_0``
   * - ``spare_8_aoi22x1_0``
     - 8
     - bit 1 written or held, inverted
     - ``A1=ctrl_write A2=_31054_ B1=ctrl_write_n B2=ctrl_single_issue Y=ctrl_mux_1_n``
   * - ``spare_9_oai22x1_0``
     - 9
     - bit 1 next state, cleared by reset
     - ``A1=ctrl_mux_1_n A2=ctrl_reset Y=ctrl_next_1 B1=spare_9_high B2=spare_9_high``
   * - ``spare_3_aoi22x1_0``
     - 3
     - CTRL bit 0 read, inverted
     - ``A1=ctrl_selected A2=ctrl_no_predict Y=ctrl_read_0_n B1=spare_3_low B2=spare_3_low``
   * - ``spare_8_nand2x1_1``
     - 8
     - read data bit 0 with CTRL
     - ``A=_31220_ B=ctrl_read_0_n Y=ctrl_read_data_0``
   * - ``spare_9_aoi21x1_0``
     - 9
     - response bit 1 with CTRL, inverted
     - ``A1=ctrl_selected A2=ctrl_single_issue B=_31226_ Y=ctrl_response_1_n``
   * - ``spare_9_xor2x1_0``
     - 9
     - response bit 1 with CTRL
     - ``A=ctrl_response_1_n Y=ctrl_response_1 B=spare_9_high``
   * - ``spare_8_nor2x1_1``
     - 8
     - access to an address other than 0x05
     - ``A=net2057 B=ctrl_selected Y=ctrl_error_access``

.. list-table:: Moved pins of release 1.2 cells (eco/ctrl/moves.tsv)
   :header-rows: 1

   * - Cell and pin
     - From
     - To
     - Reason
   * - ``u_backend.gen_thread[2].u_window.head_masks_q[45]$_DFF_P_/SI``
     - ``_08845_``
     - ``ctrl_single_issue_n``
     - scan chain 5 continues after the two CTRL flops
   * - ``remap6157/B``
     - ``_13728_``
     - ``select_issue_blocked_0``
     - issue of thread 0
   * - ``remap8828/B``
     - ``_13728_``
     - ``select_issue_blocked_0``
     - window 0 head update on issue
   * - ``_45699_/A``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3
   * - ``_45888_/B``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3
   * - ``_70452_/B``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3
   * - ``_70453_/A1``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3
   * - ``_72704_/A3``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3
   * - ``rebuffer4575/A``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3, inverted copies
   * - ``remap6621/B``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3
   * - ``remap8879/B``
     - ``_14315_``
     - ``select_issue_3``
     - issue of thread 3
   * - ``remap6596/C``
     - ``_13855_``
     - ``select_issue_blocked_2``
     - issue of thread 2
   * - ``_45473_/C``
     - ``_13967_``
     - ``select_issue_blocked_1``
     - issue of thread 1
   * - ``_72731_/A``
     - ``_41521_``
     - ``select_dropped_1``
     - port 1 slot valid takes SINGLE_ISSUE
   * - ``u_frontend.bank[1].u_btb.lookup_done$_SDFF_PP0_/D``
     - ``_41519_``
     - ``btb_lookup_next_1``
     - bank 1 lookup takes NO_PREDICT
   * - ``u_frontend.bank[0].u_btb.lookup_done$_SDFF_PP0_/D``
     - ``_41518_``
     - ``btb_lookup_next_0``
     - bank 0 lookup takes NO_PREDICT
   * - ``_62514_/A1``
     - ``_31221_``
     - ``ctrl_read_data_0``
     - response bit 0 takes the new read data
   * - ``u_ring.u_regs.ack_data[1]$_DFFE_PP_/D``
     - ``_31226_``
     - ``ctrl_response_1``
     - response bit 1 takes CTRL
   * - ``_73985_/A2``
     - ``_14455_``
     - ``ctrl_error_access``
     - address 0x05 is mapped

Every row of the first table is what the spare list and the floorplan check hold the layout to, and ``make check-patch-plan`` holds both tables to a fresh run of the planner on ``eco/ctrl/logic.tsv``.

Layers and nets
---------------

From ``build/eco/patch/layers.rpt``, which compares every wire and via of
the patched DEF with the base's, a via counted on its cut layer and on the
metal of its enclosures. Removed shapes are the wires of nets that lost a
pin, and wires that the router split where a branch joins.

.. list-table:: Shapes added and removed, by layer
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - M1
     - 170
     - 138
   * - M2
     - 844
     - 500
   * - M3
     - 1027
     - 261
   * - M4
     - 494
     - 24
   * - M5
     - 28
     - 2
   * - M6
     - 11
     - 0
   * - M7
     - 9
     - 3
   * - V1
     - 170
     - 138
   * - V2
     - 339
     - 133
   * - V3
     - 314
     - 16
   * - V4
     - 10
     - 0
   * - V5
     - 4
     - 0
   * - V6
     - 3
     - 0
   * - M8, M9, V7, V8, Pad
     - 0
     - 0

77 nets changed: 33 are new, 22 lost a pin and were routed again whole, and
22 only gained a pin and kept their wires, taking a branch. New and
stripped nets are held to M2 to M4. M5 to M7 change where three nets that
already run on M7 take their branch: ``clknet_leaf_28_clk`` (the two CTRL
flops), ``net4517`` (a copy of ``rst_n``) and ``net688`` (ring address bit
2). The router's session held the other 51,548 nets as special wiring and
routed the changed ones in 7 s, with 0 violations and 0 wiring faults.

Sign-off's frozen check
-----------------------

Sign-off's ``frozen`` check compares the final DEF with the start that the
configuration names, the rebuilt base's ``final.def``, and passed 14 of 14
items in the release run:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   ports 0 changes, netlist 0 changes, clock_tree 0 changes, placement 0 changes,
   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
   layer/M8 0, layer/M9 0, layer/V7 0, layer/V8 0, layer/Pad 0 changes,
   listed: 0 frozen.except names that match no change
   note: netlist: frozen.except allows 54 changes
   note: clock_tree: frozen.except allows 2 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 77

The 54 excepted names are the 35 used spares and the 19 cells whose pins
move; every one of them matched a change, so the list holds nothing that
the patch did not need. The two clock-tree changes are the two spare flops
that join ``clknet_leaf_28_clk``. ``layers`` holds M8, M9, their vias and
the pad layer to the base shape by shape; ``base_layers`` holds the base
layers (the cells' own layers below M1). M1 to M7 are not held, since the
patch's wires run there.

Timing
------

Sign-off read the release at +38.1 ps of setup (func, SS), against
+41.8 ps for release 1.2, and +12.6 ps of hold (FF), as in 1.2. The worst
setup path now runs through the patch: from the scoreboard's
``gen_thread[0].busy_q[16]`` through the select's rank logic,
``spare_19_oai22x1_0`` (thread 2 not ready, or not first while
SINGLE_ISSUE, 37.3 ps) and thread 2's issue term ``remap6596`` to
``gen_thread[2].u_window.count_q[3]``. Hold is unchanged: the worst hold
path is the base's, in the window entries.

.. list-table:: Worst path per group in func mode (capture and mbist read the same), ps, from ``make paths`` on the release run's SPEF
   :header-rows: 1

   * - Group
     - Setup SS, 1.2
     - Setup SS, 1.3
     - Hold FF, 1.2
     - Hold FF, 1.3
   * - To clock gate enables
     - +150.9
     - +48.1
     - +97.8
     - +97.8
   * - Input to register
     - +40.7
     - +40.9
     - +15.0
     - +15.8
   * - Register to register
     - +66.2
     - +37.6
     - +12.5
     - +12.5
   * - Register to output
     - +200.6
     - +200.9
     - +30.8
     - +31.8
   * - Memory to register
     - +100.9
     - +100.9
     - +182.9
     - +182.9
   * - Register to memory
     - +131.7
     - +131.7
     - +13.7
     - +13.7

Two groups lose slack to the patch, both through ``spare_19_oai22x1_0``:
register to register (+66.2 to +37.6 ps) and the clock gate enables
(+150.9 to +48.1 ps), where thread 2's issue term also feeds the enable of
its scoreboard's busy gates through ``rebuffer3043`` (29 loads). The other
groups move by at most 1 ps. Shift mode keeps over 4.8 ns of setup.

The patch stage times its own result with the flow's extraction before the
final files are written (``build/eco/patch/eco_patch_paths.rpt``, one row a
patch net, worst of every path through it):

.. list-table:: Slack through the patch's nets at the patch stage (flow extraction, func), ps
   :header-rows: 1

   * - Net
     - Driver
     - Setup SS
     - Hold FF
   * - ``select_issue_blocked_2``
     - ``spare_19_oai22x1_0``
     - +25.4
     - +102.0
   * - ``select_issue_3``, ``select_issue_3_old_n``
     - ``spare_19_aoi21x1_0``, ``spare_19_xnor2x1_0``
     - +41.6
     - +117.6, +120.2
   * - ``select_issue_blocked_1``
     - ``spare_19_oai21x1_0``
     - +43.5
     - +93.8
   * - ``select_issue_blocked_0``, ``select_held_0_n``
     - ``spare_19_nand3x1_0``, ``spare_19_aoi22x1_0``
     - +49.6
     - +122.7
   * - ``select_valid_1_n``, ``select_dropped_1``
     - ``spare_26_nor2x1_0``, ``spare_26_xnor2x1_0``
     - +39.4
     - +129.1
   * - ``ctrl_single_issue_n``
     - ``spare_19_sdfhx1_0``
     - +349.5
     - +20.2
   * - ``ctrl_no_predict_n``
     - ``spare_19_sdfhx1_1``
     - +625.0
     - +27.9
   * - ``select_ready_1``
     - ``spare_19_xor2x1_0``
     - +134.4
     - +147.6
   * - ``ctrl_single_issue``, ``ctrl_no_predict``, ``ctrl_no_predict_fetch``
     - ``spare_19_invx2_0``, ``spare_19_invx2_1``, ``spare_14_bufx2_1``
     - +349.5, +625.0, +667.2
     - +96.0, +99.0, +106.4
   * - Bank 0 lookup: ``btb_lookup_0_n``, ``btb_lookup_next_0``
     - ``spare_12_xnor2x1_0``, ``spare_12_nor3x1_0``
     - +223.8
     - +67.4
   * - Bank 1 lookup: ``btb_lookup_1_n``, ``btb_lookup_next_1``
     - ``spare_11_xnor2x1_0``, ``spare_11_nor3x1_0``
     - +195.5
     - +98.7
   * - The 17 nets of the ring register's decode, next state and read
     - clusters 3, 8 and 9
     - +154.1 or more
     - +72.6 or more

The flow's extraction reads the issue path 13 ps worse than sign-off
(+25.4 against +38.1 ps), as it read the base (+38.4 ps against +41.8).
The least hold on a patch net is on ``ctrl_single_issue_n`` (+20.2 ps),
the second CTRL flop's ``QN``, which drives its INVx2 and, as the scan
chain's next link, the ``SI`` of ``head_masks_q[45]``. The patch stage read
0 slew and 0 load violations; sign-off's electrical check passed 25 of 25
items, with ``spare_8_nand3x1_0/A`` the worst slew at FF (0.131 ns of
0.32 ns).

Power and clocks
----------------

.. list-table:: Release 1.2 against release 1.3, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.2 (``a100146``)
     - 1.3 (``8934602``)
   * - Workload power (goal at most 48.0 mW)
     - 47.75 mW
     - 47.76 mW
   * - Clock network, sequential, combinational
     - 2.10, 3.68, 5.84 mW
     - 2.11, 3.68, 5.85 mW
   * - Clock skew, port skew at SS (clk)
     - 55.1 ps, 29.95 ps
     - 55.1 ps, 29.96 ps
   * - IR drop at the workload, VDD and VSS (limit 2.4%)
     - 0.80%, 0.91%
     - 0.80%, 0.91%
   * - Wire length, all layers
     - 482,704 um
     - 483,721 um (1,017 um more)

Workload power rose by 0.01 mW; the two CTRL flops sit on an ungated leaf
and clock in every cycle. The power goal is now met by 0.24 mW. The worst
clock-pin slew stays at 35.7 ps at TT (limit 60 ps). Port skew is the clocks
check's spread of the clock at the port registers, which the patch does not
touch: ``clknet_leaf_28_clk`` drives no port register. The project holds
it to 30 ps, stricter than the clocks check's own bar of 5% of the period
(55.6 ps for ``clk``, as the clocks item prints it); the records of release
1.2 called 30 ps the sign-off limit. IR drop under the MBIST load
(``make check-ir-mbist``) read 1.18% and 1.33%, as in 1.2.

DRC coverage
------------

Sign-off's drc check ran the deck on 73 of the die's 361 windows in the
release run and read 0 violations beyond the 13 rule classes that stock
blocks break too (86,419 such markers, against 85,880 in release 1.2).
Five more draws of windows (``signoff run signoff/mccall_ifu.toml --only
drc --seed N`` for N = 1 to 5, each with its own ``--out``, on the release
run's build) passed as well, each with 0 violations and 87,521 to 94,080
stock markers. ``make patch-drc-cover`` (``scripts/patch_drc_cover.py``)
reads each window's extent from its GDS and measures how much of the
patch's new metal lies inside the windows, along their union:

.. code-block:: text

   release run's draw alone
   COVER windows 73 of 73 GDS files read
   COVER nets 77 changed, 64 with new metal in a sampled window
   COVER wire 1240.2 um added, 598.5 um (48%) in the windows
   COVER vias 840 added, 554 in the windows; 41 metal patches (RECT) added, not placed

   release run's draw and seeds 1 to 5
   COVER windows 438 of 438 GDS files read
   COVER nets 77 changed, 74 with new metal in a sampled window
   COVER wire 1240.2 um added, 1101.0 um (89%) in the windows
   COVER vias 840 added, 775 in the windows; 41 metal patches (RECT) added, not placed

The other 11% of the new wire, 65 of the new vias and three nets were in
no window that the deck ran on. The router's session reported 0
violations on all 77 nets, sign-off's routing check (the router's checker
run afresh over the whole die) passed, and its lvs check traced every net
of the GDS with 0 shorts and 0 opens. An earlier count of this record,
which added the overlaps of neighbouring windows twice, gave 56% for the
release run's draw.

Picture
-------

.. image:: ctrl_patch.png
   :width: 600
   :alt: The used spares and the rerouted nets on the final layout

``scripts/patch_picture.tcl`` draws the used spares and the 77 rerouted
nets on the final layout, with other signal wires left out. The patch
stays in the south-west quarter by the ring registers and the issue select,
with one branch up the west side to the BTB flops.

Bench faults
------------

Sign-off's two mutant draws of the release run (30 in the main draw, 20
control mutants) took no mutant on a line that the CTRL change adds.
``make check-ctrl-bench-case`` therefore puts six faults of those lines,
one each, into copies of the release 1.3 sources
(``tests/cases/ctrl_bench_faults.tsv``) and runs sign-off's bench check
alone on each; the bench must fail with a ``BENCH FAIL`` line. Run on
commit ``5747051``, whose design files equal the release commit's:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench runs that failed
   * - ``single_issue_port1``: SINGLE_ISSUE leaves the port 1 slot's pick
       valid
     - ``random`` seeds 1 and 2 then ``ctrl_toggle``, ``reset_ring`` then
       ``ctrl_ring``, ``reset_tap`` then ``single_issue``
   * - ``single_issue_narrow``: SINGLE_ISSUE does not hold back the second
       pick's thread
     - the same four
   * - ``no_predict_lookup``: NO_PREDICT leaves BTB lookups on
     - ``random`` seeds 1 and 2 then ``ctrl_toggle``, ``redirect`` then
       ``no_predict``, ``reset_ring`` then ``ctrl_ring``
   * - ``ctrl_no_reset``: a core reset does not clear CTRL
     - ``reset_ring`` then ``ctrl_ring``
   * - ``ctrl_read_swapped``: a read of CTRL returns its bits swapped
     - ``reset_ring`` then ``ctrl_ring`` (``ring: read of 0x05 gave
       0x00000002, expected 0x00000001``)
   * - ``ctrl_alias``: CTRL also takes writes to addresses that end in 5
     - ``reset_ring`` then ``ctrl_ring``

.. code-block:: text

   BENCH CASE PASS: every fault of tests/cases/ctrl_bench_faults.tsv caught

On ``tests/cases/ctrl_bench_fault_none.tsv``, whose one edit changes a
comment, the bench passed and the case failed, as it must
(``MISSED comment_only: the bench passed with the fault``). Three of the
faults are caught by one run only, ``ctrl_ring``. The case takes about ten
minutes at eight threads and runs in ``make signoff``, not in CI. It passed
again, all six caught in the same runs, on commit ``3d1b722`` with the bench
checks of record ``mutant_draws.rst``.

Not checked and weak points
---------------------------

* SINGLE_ISSUE narrows each thread's issue with a term that the select forms
  about as late as its picks, so the patch sets the block's worst setup
  path, on thread 2's issue (design review row 34). Sign-off reads +38.1 ps
  against +41.8 ps for release 1.2.
* M5 to M7 and V4 to V6 change: the router joins the branches of the clock
  leaf, a copy of ``rst_n`` and ring address bit 2 to their M7 wires. Only
  M8, M9 and their vias are held.
* The patch stage stops on any setup, hold, slew or load miss of its own
  timing. A hold miss would be mended by a spare buffer, a row of
  ``logic.tsv`` that the planner places; the patch had none, so that path
  has not been used.
* The two CTRL flops sit on an ungated leaf and are clocked in every cycle;
  a clock gate would need an enable formed from the ring access and the
  reset, which no gate of the base has.
* ``make check-patch-logic`` compares the final netlist with the release
  1.3 RTL on 2,048 random states; it is no proof. Sign-off's equiv and rtl
  checks prove it.
* The patch's cells come from eight clusters. Cluster 19, by the issue
  select, keeps seven gates (two BUFx2, two NAND2, two NOR2 and a NOR3) and
  no AOI, OAI, XOR or flop; cluster 9, by the ring registers, keeps two
  INVx2, two BUFx2, an OAI21 and both flops. The nearest other sites,
  clusters 9 and 18 (control) and 20 and 25 (datapath), lie 23.4 to 23.5 um
  from cluster 19's; cluster 18 is untouched. A second change at the issue
  select would reach that far for its gates.
* DRC ran on sampled windows only: the release run's draw held 48% of the
  new wire, and with five more draws 89%; three nets and 11% of the wire
  lie in no window that the deck ran on.
* No mutant of sign-off's draws fell on the lines that the CTRL change
  adds to the RTL. ``make check-ctrl-bench-case`` shows the bench failing on
  six chosen faults of them; that is no measure of the bench against faults
  drawn at random there, and three of the six rest on the ``ctrl_ring`` run
  alone.


