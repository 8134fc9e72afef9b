Spare cells and decaps (release 1.2)
====================================

Release 1.1 (commit ``4d521a3``) had no spare cells, so a functional fix
needed a full rebuild, and its fill was plain filler. Release 1.2 adds 784
spare cells in 52 clusters and decap cells in the fill, as the
specification's section "Spare cells and decaps" plans, with no change of
RTL, outline, floorplan, pins or bump array. The bench gains a second core
reset that catches the two control mutants that release 1.1 left alive.
This record keeps the trials that decided the flow and the whole run that
signs it off.

Trial layouts
-------------

Each trial rebuilt the flow at eight threads. Figures are the sign-off
command's where a check was run on the trial, and the flow's own ECO report
otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares
     - Clock tree (buffers at CTS, ungated part)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Power (mW)
     - Outcome
   * - 1: reach of 20 um over the placed cells
     - 796 in 53 clusters
     - 733, 170
     - +129.3 (flow)
     - +15.1 (flow)
     - 47.78
     - 10 port buffers 21.9 um from every site
   * - 2: reach planned at 18 um, pins counted, commit ``dfa1f75``
     - 784 in 52 clusters
     - 1,272, 313
     - +125.4
     - +7.9
     - 48.30
     - every check but the power goal passed
   * - 3: as 2, tree without useful skew
     - as 2
     - 1,272, 313
     - as 2
     - as 2
     - not run
     - the same tree as trial 2
   * - 4: as 2, leaf clusters of 24 or 32 sinks within 20 um
     - as 2
     - 1,922 and 1,940
     - not run
     - not run
     - not run
     - dropped at the tree stage
   * - 5: as 2, tree without the data paths, commit ``e392cd4``
     - as 2
     - 1,060, 130
     - +38.4 (flow)
     - +15.1 (flow)
     - 47.75
     - taken; slack and electrical passed
   * - 6: as 5, with the scan stitch's trial tree also without the data paths
     - as 2
     - 1,106, 173
     - +91.7 (flow)
     - +15.0 (flow)
     - not run
     - not taken

**Trial 1.** The spares script put 796 cells in 53 clusters with every
placed cell within 20 um of a site. The spare list then failed its reach
check on the final database: the ten input buffers of the redirect port,
which the scan stitch stage adds at the notch's west edge after the spares
exist, lay 20.3 to 21.9 um from the nearest site.

.. code-block:: text

   FAIL reach: farthest of 49662 standard cells 21.91 um from a cluster site (input6930), limit 20.0 um, 10 beyond

The script now plans the sites for 18 um and counts every pin as a cell at
the free point nearest to it, where its buffer will stand. A first try of
that stopped on a pin of the refill port, whose nearest free point lay 21 um
away behind the data macros' halo, and on a cell that global placement had
left on a blockage. Both now count at their nearest free point. The route
stage of the first trial also stopped with DPL-0002, since decap cells alone
cannot close a gap of two sites, so decaps and plain fillers now go in
together, largest first, before detailed routing.

**Trial 2.** All sign-off checks that were run passed (placement, size,
structure, grid, LVS, crossings, parasitics, electrical, slack in 72 of 72,
corners, equiv, power, rtl, routing, macros, gatesim, IR, DRC, constrained,
sdc), except the power goal:

.. code-block:: text

   FAIL  goals        1 of 4 items passed, 0 s
           fail power_mw: 48.304 (at most 48)
   figures: ... cell_area_um2=8084.3 ... power_mw=48.304 setup_slack_ns=0.12539 hold_slack_ns=0.007931

The spares and the ties add 0.004 mW of leakage. The rest came from the
clock network, 2.65 mW against 2.36 mW in release 1.1. The trees differed
most above the gates: the branches to the 1,434 ungated flops and to the 143
gates held 313 buffers against 180, 127 of them driving a single pin,
against 37. Those buffers clock in every cycle. The spares had moved cells
by up to 3 um around each cluster, and the timing-driven tree builder
answered with a different tree. Setup had 125 ps to spare at SS, so the tree
did not need to serve the data paths.

**Trials 3 to 6.** Without useful skew the builder made the same tree, so
the padding did not come from skew spent on paths. Fixed leaf clusters of
24 or 32 sinks within 20 um gave trees of over 1,900 buffers and were
dropped at the tree stage. Built without the data paths, the tree had 1,060
buffers and 130 above the gates, and the workload took 47.75 mW. Setup fell
to +38.4 ps in the flow's report, still closed, and the sign-off command's
slack and electrical checks passed on that layout. The same setting in the
scan stitch's trial tree as well (trial 6) gave 173 buffers above the gates
and was not measured further. The flow builds the clock trees without the
data paths from commit ``e392cd4`` on, and the stitch keeps its trial tree
as before.

Whole run from an empty build folder
------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=10`` on a
clean checkout of commit ``e392cd4``, with ``build`` a new link to an empty
folder. The sign-off command passed every check (78 minutes):

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, lvs, crossings (12 of 12), rtl, equiv,
         bench (17 of 17), coverage, macros, power, parasitics, electrical, slack (72 of 72),
         corners, routing, gatesim, ir, drc, mutants, exceptions, constrained (33 of 33),
         clocks (44 of 44), sdc, goals (4 of 4)
   N/A   rebuilt, frozen, antenna, levels, faults, record (19 figures written to runs/signoff.csv)
   SIGNOFF PASS mccall_ifu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views then stopped at the scan description, which counted the 72 spare
flops among the flops that the chains must hold:

.. code-block:: text

   Error: scan_description.tcl, 210 scan description: the chains hold 10870 of 10942 scan flops

The script now leaves the spare flops out (commit ``3193c6c``, which changes
no layout stage), and ``make views`` and the project's own checks then
passed on the same build: spare list, abstract, pin access (863 of 863
pins, 0 router violations), timing views at both corners, reset-sim on the
three netlists, scan-sim on all 16 chains, MBIST description, bump
sources, SLVT (1.92%), IR under MBIST (VDD 1.18%, VSS 1.33% at 1.25 times),
clocks, the floorplan check and the spare case.

.. code-block:: text

   PASS plan: 784 of 784 planned spares found, 0 with another master, 0 unplaced (LOCKED 784), 0 unplanned spare_* instances
   PASS site_distance: farthest spare 2.83 um from its site (spare_33_tie_low), limit 5.0 um, 0 beyond
   PASS pins: 1616 of 1616 inputs on their own cluster's tie nets, 680 of 680 outputs open
   PASS tie_nets: 104 tie nets with 1616 loads, 0 driven wrongly or loading another cluster
   PASS dont_touch: 816 spare cells and tie nets dont_touch, 0 set wrongly
   PASS reach: farthest of 50071 standard cells 18.06 um from a cluster site (hold9749), limit 20.0 um, 0 beyond
   SPARES PASS
   PASS utilization: 53.7% of the L core (25544.2 um2): cells and taps 8204.3 um2 with 99.1 um2 of spares, macros 5520.0 um2, plan 53%; 53.3% without the spares
   PASS spare_flops: 72 spare flops, 0 pins off their cluster's tie-low
   PASS scan_flops: 10870 scan flops, 0 plain flops, 0 with SE not on scan_en
   PASS scan_chains: 16 chains of 679 to 680 flops

The spare case (``make check-spare-case``) takes out ``spare_12_nand2x1_0``
and wires the data pin of ``spare_5_sdfhx1_0`` to a functional net in a
copy of the database, and both checks fail on exactly those:

.. code-block:: text

   FAIL plan: 783 of 784 planned spares found, ...; missing spare_12_nand2x1_0
   FAIL pins: 1613 of 1614 inputs on their own cluster's tie nets, 679 of 679 outputs open; spare_5_sdfhx1_0/D on _39183_
   SPARES FAIL
   FAIL spare_flops: 72 spare flops, 1 pins off their cluster's tie-low; spare_5_sdfhx1_0/D
   FLOORPLAN CHECK FAIL: spare_flops

Spares and decaps
-----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - Spare gates (INVx2 104, BUFx2 72, NAND2x1 72, NOR2x1 72, NAND3x1 20,
       NOR3x1 20, AOI21x1 20, OAI21x1 20, AOI22x1 52, OAI22x1 52, XOR2x1 52,
       XNOR2x1 52)
     - 608
     - 68.4
   * - Spare flip-flops (SDFHx1)
     - 72
     - 26.2
   * - Tie cells (TIEHIx1 and TIELOx1, one each a cluster)
     - 104
     - 4.5
   * - Decap cells (DECAPx10 to DECAPx1)
     - 48,024
     - 10,305
   * - Plain fillers
     - 30,428
     - 633

Of the 52 clusters (20 control, 32 datapath), 48 come from the grid of the
plan. Grid points on a macro moved to the nearest free point: the west
column to x = 21.7 um beside the data macros, two points into the gap
between them, and others by 1 to 4 um. The reach added four sites along the
notch's west edge, where the redirect port's buffers stand.
``runs/spares.png`` marks the clusters, and the spare list in the views
gives each cluster's cells, place and free tracks.

.. image:: spares.png
   :width: 480
   :alt: Final layout with the 52 spare clusters marked, control in magenta and datapath in cyan

Against release 1.1
-------------------

Release 1.1 figures are from its whole run (commit ``2046a41``), whose
final database equals the release run's. ``make paths``, ``make
congestion`` and ``make power-breakdown`` ran on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed standard cells (with ties)
     - 50,009
     - 50,855, 784 of them spares
   * - Cell area
     - 7,967 um2
     - 8,080 um2, 99 um2 of it spares
   * - Utilization of the L
     - 53.3%
     - 53.7% with the spares, 53.3% without
   * - Hold cells (named ``hold*``)
     - 1,564, 107.8 um2
     - 1,594, 112.7 um2
   * - Clock tree buffers at CTS (clk), above the gates
     - 1,119, 180
     - 1,060, 130
   * - Workload power
     - 47.95 mW
     - 47.75 mW
   * - Clock network
     - 2.36 mW
     - 2.10 mW
   * - Sequential
     - 3.68 mW
     - 3.68 mW
   * - Combinational
     - 5.80 mW
     - 5.84 mW
   * - Leakage
     - 0.028 mW
     - 0.022 mW
   * - Setup, worst of every mode, SS
     - +89.5 ps
     - +41.8 ps
   * - Hold, worst of every mode, FF
     - +12.9 ps
     - +12.6 ps
   * - Clock skew and port skew (sign-off figures)
     - 36.0 ps and 19.0 ps
     - 55.1 ps and 29.95 ps (target 30 ps; the clocks check's bar is 55.6 ps)
   * - Wire length M2, M3, M4, M5, M6, M7 (um)
     - 63,923, 122,795, 86,627, 94,018, 51,844, 59,003
     - 64,590, 122,221, 85,237, 94,743, 54,487, 61,427
   * - Busiest 2.16 um tile of the die, M2 to M7
     - 57%
     - 57%
   * - Busiest tile of the register file block, M2 to M7 (M7 alone)
     - 44% (84%)
     - 41% (60%)
   * - IR drop at the workload, VDD and VSS
     - 0.80% and 0.91%
     - 0.80% and 0.91%
   * - IR drop under MBIST at 1.25 times
     - 1.18% and 1.33%
     - 1.18% and 1.33%
   * - DRC on the sampled windows (73 of 361)
     - 0, 85,196 stock markers
     - 0, 85,880 stock markers

.. list-table:: Worst path per group in func mode (capture and mbist read the same), ps
   :header-rows: 1

   * - Group
     - Setup SS, 1.1
     - Setup SS, 1.2
     - Hold FF, 1.1
     - Hold FF, 1.2
   * - To clock gate enables
     - +125.8
     - +150.9
     - +74.7
     - +97.8
   * - Input to register
     - +89.7
     - +40.7
     - +16.2
     - +15.0
   * - Register to register
     - +101.8
     - +66.2
     - +12.9
     - +12.5
   * - Register to output
     - +189.6
     - +200.6
     - +28.1
     - +30.8
   * - Memory to register
     - +160.1
     - +100.9
     - +179.7
     - +182.9
   * - Register to memory
     - +152.6
     - +131.7
     - +14.8
     - +13.7

The tree built without the data paths is more skewed (55 ps at the flops,
against 36), and hold repair answered with delay cells on the writeback
port's input paths: the worst setup path now runs from ``wb0_we`` through
two of them (81.4 and 64.4 ps) to ``return0_data_q[28]``. Shift timing has
over 4.8 ns of setup to spare in every group.

Mutants
-------

The bench's second core reset (``+test=reset_core +then=reset_busy``)
catches both control mutants that the whole run of release 1.1 left alive.
From this run's ``mutants/mutants.csv``:

.. code-block:: text

   94,control,caught,"test=reset_core,then=reset_busy","rtl/ifu_be_scoreboard.v:69: u_backend.gen_thread[0].u_window.rst_n stuck at 1 in '!rst_n', in the logic of u_backend.u_scoreboard.gen_thread[3].gen_quarter[0].u_busy_gate.enable"
   103,control,caught,"test=reset_core,then=reset_busy","rtl/ifu_be_register_file.v:131: '~rst_n' stuck at 0 in '~rst_n | write0_hit', in the logic of u_backend.u_register_file.gen_live_thread[1].gen_live_group[0].u_live_gate.enable"

The main draw caught 30 of 30 and the control draw 20 of 20 (3 more proved
equivalent). Coverage stayed at 100% of lines and 97.8% of branches. The
live-value mutant changes only what a register reads after a core reset
before it is written, which the specification had left undefined. The
specification now defines it (the bank A copy), and the bench checks it.

Not checked and weak points
---------------------------

* Port skew reads 29.95 ps against the project's target of 30 ps. The
  clocks check's own bar is 5% of the period (55.6 ps); this record first
  called 30 ps the sign-off limit. The release run rebuilds the same
  layout, but any change of the tree can cross the target.
* The power goal is met by 0.25 mW, and trial 2 showed that the tree alone
  moves the figure by 0.3 mW or more between layouts.
* The kit's Liberty has no decap cells, so neither their capacitance nor
  their leakage is in any figure, and nothing here shows what they do for
  the supply's noise.
* No metal-only change has used a spare yet. Pin access to the spares is
  read from the track use around each cluster, not routed. Rows 27, 28 and
  31 of the design review stay open: four gate kinds only in the control
  clusters, no list of used spares in the checks, and control mixes on
  sites without logic.
* DRC runs on 73 of 361 windows. The memories are empty cells in the GDS and
  typical-only timing views, so timing through them, IR and power are
  estimates. Both SPEF corners use the kit's one set of RC rules.
