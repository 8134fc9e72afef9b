Release 1.5: the 1.0 GHz grade
===============================

``make signoff GRADE=1000 SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_THREADS=12`` on a clean checkout of commit ``ff25c84``, with
``build`` a new link to an empty folder: the flow from synthesis to the GDS
at 1,000 ps and eight threads, the sign-off command on ``mccall_ifu_1000``
with its release bars, the views and the project's own checks, 58 minutes
in all. Nothing was open: ``tb/pending`` and ``signoff/pending`` are
absent, and ``runs/signoff.csv`` holds, under ``mccall_ifu_1000``, the
figures of the grade's first whole run (commit ``53f39c9``, record `trial
layouts <grade_1000_trials.rst>`_). Release 1.5 is release 1.4's RTL of
record, macros, outline, pins, bumps, grid, scan, MBIST and spare mix,
laid out again from synthesis for ``clk`` at 1,000 ps (specification,
"1.0 GHz speed grade"); release 1.4 stays the 900 MHz part. Its layout is
trial T7 of the record, byte for byte: the spare plan holds release 1.4's
855 spares, and the port tree, which the grade's placement left late at
the tree stage, hangs on the clock port's net.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    13 of 13 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed
   figures: bench_workload_start_ns=1514 bench_workload_end_ns=4014 bench_issue_ipc=2 bench_cycles=4013
      bench_redirect_cycles=8 bench_single_issue_ipc=1 bench_single_thread_ipc=0.853 synth_cells=42439
      die_area_um2=35152 core_area_um2=33550 cell_area_um2=8064.7 wire_length_um=4.8271e+05
      power_mw=49.427 period_ns=1 setup_slack_ns=0.07546 hold_slack_ns=0.007706 timed_endpoints=95754
      exceptions=16 excepted_endpoints=996 max_delays_ns=1
   SIGNOFF PASS mccall_ifu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the issue rate, the redirect latency, the die area, the
period of at most 1.000 ns, setup of at least 50 ps (+75.5 ps at SS in
func, capture and mbist), the workload power of at most 54.0 mW (49.43 mW)
and port skew of at most 25 ps (22.1 ps). The record check found all 22
recorded figures within 2% of the first whole run's: setup +74.5 to +75.5
ps, hold +9.1 to +7.7 ps, power 49.35 to 49.43 mW.

.. code-block:: text

   port_skew/func/SS/clk 0.022097 ns (at most 0.05), u_backend.u_register_file.gen_live_thread[3].gen_live_register[21].bank_q$_SDFFE_PP0P_/CLK at 0.3438, mean 0.3217; 0 of 2227 port registers over
   port_skew/func/TT/clk 0.020606 ns (at most 0.05), u_backend.u_register_file.gen_live_thread[3].gen_live_register[21].bank_q$_SDFFE_PP0P_/CLK at 0.243, mean 0.2224; 0 of 2227 port registers over
   port_skew/func/FF/clk 0.019797 ns (at most 0.05), u_backend.u_register_file.gen_live_thread[3].gen_live_register[21].bank_q$_SDFFE_PP0P_/CLK at 0.1874, mean 0.1676; 0 of 2227 port registers over
   slew/func/TT 33.896 ps (at most 60), u_backend.gen_thread[3].u_window.gen_entry[6].entry_q[4]$_DFF_P_/CLK; 0 of 10874 pins over
   ir drop/VDD 0.83929 % (at most 2.4), 5.87 mV at u_backend.u_register_file.landed0_data_q[30]$_DFFE_PP_ (158.463, 46.71)
   ir drop/VSS 0.90643 % (at most 2.4), 6.34 mV at u_backend.u_register_file.u_rf_b2.u_macro (164.546, 16.119)
   power total 49.43 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (at least 90), 655 of 655 covered
   coverage branches 98.289 % (at least 90), 402 of 409 covered
   mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

Against release 1.4
-------------------

Worst path of each group in func mode (``PATHS_VT=1 make paths GRADE=1000``
on the release run's parasitics), setup at SS and hold at FF, in ps.
Capture and mbist give the same paths but for setup into registers, where
capture's worst is ``wb0_valid`` to ``return0_data_q[9]`` (+85.3 ps).
Release 1.4's figures are those of its release run at 1,111 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup 1.4 (1,111 ps)
     - Setup 1.5 (1,000 ps)
     - Hold 1.4
     - Hold 1.5
     - Release 1.5's worst path
   * - Clock gate enable
     - +153.9
     - +99.2
     - +76.5
     - +77.6
     - setup: ``rst_n`` to thread 2's PC gate; hold: ``rst_n`` to the CTRL gate
   * - Input to register
     - +92.7
     - +82.4
     - +2.9
     - +7.0
     - setup: ``rst_n`` to the MBIST address register; hold: ``redir_pc[24]``
       to ``flush_pc[24]`` through one HB1xp67 (35 ps at FF)
   * - Register to register
     - +110.1
     - +75.3
     - +8.6
     - +8.1
     - setup: the refill miss event to the ring's miss counter; hold: a
       window entry to a redirect branch PC register
   * - Register to output
     - +191.9
     - +106.3
     - +28.3
     - +24.8
     - setup: the refill request address to ``l2_req_id``
   * - Macro to register
     - +124.1
     - +101.9
     - +179.9
     - +178.3
     - setup: bank 1's BTB targets to the thread PCs
   * - Register to macro
     - +118.7
     - +104.7
     - +8.1
     - +7.7
     - setup: a fetch select thread register to bank 0's BTB targets;
       hold: a miss line register to bank 0's data macro

``make paths`` reads the worst setup path within 0.2 ps of sign-off's
``slack`` check on the same parasitics (+75.3 against +75.5 ps). Every
group keeps more than the 50 ps goal, and the plan's shortfalls at
1,000 ps (specification, "1.0 GHz speed grade": -18.3 ps on the writeback
capture registers, -0.9 ps on register paths) are closed by the layout of
the grade's own synthesis and repair, with no RTL change.

Threshold flavour of the cells on each endpoint's worst setup path, counted
once a group (func at SS):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Cells
     - LVT / SLVT
     - SLVT share
   * - Clock gate enable
     - 144
     - 628
     - 160 / 133
     - 21.2%
   * - Input to register
     - 2,388
     - 5,702
     - 541 / 250
     - 4.4%
   * - Register to register
     - 21,577
     - 32,487
     - 1,894 / 1,208
     - 3.7%
   * - Register to output
     - 448
     - 1,087
     - 130 / 75
     - 6.9%
   * - Macro to register
     - 1,076
     - 3,090
     - 296 / 108
     - 3.5%
   * - Register to macro
     - 1,602
     - 1,204
     - 153 / 89
     - 7.4%

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - 1.4 at 900 MHz (``ff90026``)
     - 1.5 at 1.0 GHz (``ff25c84``)
   * - Workload power (goal at most 48.0 mW in 1.4, 54.0 mW in 1.5)
     - 47.96 mW
     - 49.43 mW
   * - Clock network, sequential, combinational
     - 2.43, 3.69, 5.72 mW
     - 2.63, 4.11, 6.55 mW
   * - Memories (the specification's fixed figures, not scaled with the clock)
     - 36.0 mW
     - 36.0 mW
   * - Leakage at the power check's typical corner
     - 0.03 mW
     - 0.04 mW
   * - Port skew at SS, TT, FF (goal at most 25 ps)
     - 16.5, 12.1, 10.1 ps
     - 22.1, 20.6, 19.8 ps
   * - Mean arrival of ``clk`` at SS, TT, FF
     - 317.9, 219.2, 165.5 ps
     - 321.7, 222.4, 167.6 ps
   * - Clock skew at SS
     - 54.6 ps
     - 54.2 ps
   * - Clock slew at TT (limit 60 ps)
     - 34.5 ps
     - 33.9 ps
   * - IR drop at the workload, VDD and VSS (limit 2.4%)
     - 0.80%, 0.89%
     - 0.84%, 0.91%
   * - IR drop under MBIST at 1.25 times, VDD and VSS (limit 3%)
     - 1.19%, 1.33% (61.80 mW)
     - 1.18%, 1.33% (64.10 mW)
   * - Synthesized cells
     - 42,474
     - 42,439
   * - Standard cells placed, cell area
     - 50,455, 8,048 um2
     - 51,034, 8,065 um2
   * - Utilization of the L core
     - 53.6%
     - 53.7% (53.2% without the spares)
   * - SLVT share, LVT cells
     - 2.05% (1,034), 1,500
     - 4.39% (2,238), 3,324
   * - Hold delay cells on writeback, redirect and refill input paths
     - 79, 78 and 203 (worst setup through one +92.7, +205.6 and +262.3 ps)
     - 98, 77 and 170 (worst setup through one +85.3, +163.7 and +111.6 ps)
   * - Spares
     - 855 in 53 clusters, farthest cell 17.28 um
     - 855 in 53 clusters, farthest cell 17.83 um
   * - Clock trees (clock tree picture)
     - 135 main tree buffers, 63 port tree cells, 45 port-path leaves
     - 107 main tree buffers, 84 port tree cells, 58 port-path leaves; the
       port root on the clock port's net beside the main root

At 1,000 ps the cells' power grows with the clock: 13.3 mW against
11.8 mW, 12%, of which 11% is the shorter period and the rest the 580
more cells placed and the faster flavours. The clock network takes
2.63 mW, 0.20 mW more than release 1.4's 2.43 mW and 0.07 mW under that
figure scaled to 1 GHz (2.70 mW); the leakage of the 2,238 SLVT cells
keeps the block's leakage at 0.04 mW at the power check's typical corner,
about 0.3 mW at SS by the kit's ratio of about seven. The memories are held
at the specification's figures; scaled with the clock they would add
4.0 mW, 53.4 mW in all, still under the 54.0 mW goal.

Port skew is 5.6 ps above release 1.4's at SS and 9.7 ps at FF. The worst
register is a register file write register on the main tree, 22.1 ps
after the mean at SS; the 703 registers of the port tree lie within 3.4 ps
of each other at SS (``make check-clocks``, wires estimated from
placement). The grade's main tree is shorter than release 1.4's in its
number of buffers (107 against 135) and spreads more about its mean, and
the port tree now hangs on the clock port's net, where it shares no root
buffer with the main tree (specification, "Clock tree").

No hold delay cell stands on an input path with under +50 ps of setup
slack (the closest is +85.3 ps, on a writeback capture register), so the
record names none with its need. There are 345 of them against release
1.4's 360. ``runs/release_1_5_input_hold_cells.tsv`` names each with the
setup slack through it.

Project checks and views
------------------------

From the same run:

.. code-block:: text

   SPARES PASS   (855 of 855 planned spares, 53 clusters, farthest cell 17.83 um, every kind in all 53 clusters; capacity for the CTRL change at both units)
   CLOCK TREE PICTURE 107 main tree buffers, 84 port tree cells, 58 port-path leaves, 703 port registers
   ABSTRACT PASS (865 pins, 187.056 x 187.920 um, as release 1.4)
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations
   TIMING VIEWS PASS slow
   TIMING VIEWS PASS fast
   RESET SIM PASS: 16098 samples of 6 control outputs over 4 resets, none unknown   (RTL, synthesized, final)
   SCAN SIM PASS: 16 chains of up to 680 flops shifted 1000 cycles at 10000 ps, lengths, inversions and cells as described
   MBIST DESCRIPTION PASS: ... done in 2695 cycles (2695 ns) (the grade's view, at 1000 ps)
   BUMP SOURCES PASS: 495 points on 2 rails agree with build/grade_1000/flow/bumps.toml
   SLVT PASS: 2238 of 51034 standard cells are SLVT (4.39%, limit 28%); RVT 45472, LVT 3324
   IR MBIST PASS: VDD worst drop 7.46 mV, 1.18% of 0.63 V at the slow corner (limit 3.0%), 64.10 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 8.40 mV, 1.33% of 0.63 V at the slow corner (limit 3.0%), 64.10 mW from 11 bump sites
   CLOCKS clk slow port registers: 703, insertion 335.9 to 339.4 ps (mean 337.6), skew 3.4 ps
   CLOCKS clk fast port registers: 703, insertion 175.3 to 189.1 ps (mean 180.7), skew 13.9 ps
   CLOCKS PASS: every clock has a tree at the slow corner
   CLOCKS PASS: every clock has a tree at the fast corner
   PASS utilization: 53.7% of the L core (25544.2 um2): cells and taps 8189.1 um2 with 107.9 um2 of spares, ...; 53.2% without the spares
   PASS scan_chains: 16 chains of 679 to 680 flops (2 lockup latches in the scan description)
   FLOORPLAN CHECK PASS
   INPUT HOLD CELLS DONE: 345 cells listed
   equivalence-release-13: Verdict: EQUIVALENT (exit 0)   (its case against release 1.2's RTL: NOT-EQUIVALENT, as it must)
   equivalence-ctrl-off:   Verdict: EQUIVALENT (exit 0)   (its case: NOT-EQUIVALENT, as it must)
   BENCH CASE PASS: every fault of tests/cases/ctrl_bench_faults.tsv caught (six faults)

``make check-spare-case`` and ``make check-spare-used-case`` failed the
spare list and the floorplan check on their bad inputs, as they must, and
passed them with an empty list of used spares. ``make
check-mbist-description`` checks the description against the interface
document at release 1.4's 1,111 ps, so its own line gives 2,994 ns for the
same 2,695 cycles; the grade's view carries the 1,000 ps figure.

The grade's final files are the base of its metal-only changes: their
checksums are in ``eco/release_1_5.sha256`` (``scripts/check_base.tcl
-write`` on this run's build). At the same commit the 900 MHz build
(``make final THREADS=8``) gave release 1.4's final netlist, DEF and GDS
byte for byte (``scripts/check_base.tcl eco/release_1_4.sha256``: BASE
PASS), so release 1.4 needs no run of its own.

Pictures
--------

.. image:: final_1000.png
   :width: 480
   :alt: Routed layout of release 1.5

.. image:: clock_tree_1000.png
   :width: 480
   :alt: Clock trees of release 1.5 with the port-path leaves circled and the port registers marked

Not checked
-----------

DRC outside the sampled windows (73 of 361), what the memory views leave
out (timing corners other than typical, the memories' layout and power,
which stay the specification's 900 MHz figures), the decaps' capacitance
and leakage, which no view of the kit gives, and a whole sign-off run of a
metal-only change on the grade, which has none.

Addendum: memories at the grade's clock
---------------------------------------

The release run gave each memory the specification's figure, which holds at
900 MHz, in the workload power and in the MBIST load. Both are now also
judged with the memories scaled to ``clk``'s period. The layout is
unchanged: at commit ``18d8d76`` ``make final GRADE=1000 THREADS=4`` gave
``eco/release_1_5.sha256`` byte for byte and ``make final THREADS=4``
gave ``eco/release_1_4.sha256`` (``scripts/check_base.tcl``: BASE PASS on
the netlist, DEF and GDS of both).

The power check's ``macro_power_mw`` is 36.141 mW: the specification's
36.0 mW and 0.141 mW of switching on the nets that the memories drive (the
memory rows of the check's ``instances.tsv``). No figure of the run holds
the 36.0 mW alone, so the goal ``power_scaled_memories_mw`` scales the
whole of ``macro_power_mw`` by the 900 MHz part's period over ``clk``'s:

.. code-block:: text

   power_mw + macro_power_mw * (1.111 / period_clk_ns - 1)     at most 54.0 mW

The factor is 1.111 at 1,000 ps, 0.01% under 1000/900, and the net share,
already at the grade's clock, is counted 0.016 mW high. ``signoff run
signoff/mccall_ifu_1000.toml -j 4 --only
bench,placement,slack,power,clocks,goals --out build/signoff_grade_goals``
on commit ``489766f`` (the configuration of the head) gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 20 s
   PASS  bench        17 of 17 items passed, 226 s
   PASS  power        5 of 5 items passed, 352 s
   PASS  slack        72 of 72 items passed, 730 s
   PASS  clocks       44 of 44 items passed, 5439 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=49.427 period_ns=1 setup_slack_ns=0.07546 hold_slack_ns=0.007706 power_scaled_memories_mw=53.439
   SIGNOFF PARTIAL mccall_ifu_1000 (not signed off): 6 passed; not run: lock, design, ...
     power_mw                   49.427 (at most 54)
     port_skew_ns               0.022097 (at most 0.025)
     power_scaled_memories_mw   53.439 (at most 54)

The formula's figure is recorded, so ``runs/signoff.csv`` holds it from
this run (53.439 mW) for the record check of the next whole run.

``make check-ir-mbist`` now scales the memories' figures by 1,111 ps over
the period that its constraints give ``clk``, so the grade's run takes the
memories at 1,000 ps and the 900 MHz part's run is unchanged (61.80 mW,
1.19% and 1.33%). On the head's grade build:

.. code-block:: text

   IR MBIST load at 1.25 times: macros 49.99 mW (1.1110 times the spec's figures, clk at 1000 ps), logic 19.10 mW (67 flops at activity 0.5), in all 69.10 mW
   IR MBIST PASS: VDD worst drop 8.26 mV, 1.31% of 0.63 V at the slow corner (limit 3.0%), 69.10 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 9.32 mV, 1.48% of 0.63 V at the slow corner (limit 3.0%), 69.10 mW from 11 bump sites

.. list-table::
   :header-rows: 1

   * - Figure
     - Memories at the specification's figures (release run)
     - Memories scaled to 1,000 ps
   * - Workload power (goal at most 54.0 mW)
     - 49.43 mW
     - 53.44 mW
   * - MBIST load at 1.25 times
     - 64.10 mW
     - 69.10 mW
   * - IR drop under MBIST, VDD and VSS (limit 3%)
     - 1.18%, 1.33%
     - 1.31%, 1.48%

Both stay inside their limits, with 0.56 mW to spare on the power goal.

Checks added after the release
------------------------------

On the same build and the parasitics of ``build/signoff_grade_goals``:

.. code-block:: text

   MBIST DESCRIPTION PASS: ... done in 2695 cycles (2695 ns), sampled 161 TCK (3220 ns, 19.4% margin) after the start
   MBIST DESCRIPTION FAIL: the status read samples done 3220 ns after the start, before the 3370 ns that a run can take   (check-mbist-description-case, at 1,250 ps)
   INPUT HOLD CELLS PASS: 345 cells listed in .../input_hold_cells.tsv, bar +50.0 ps of setup, 0 named under it
   INPUT HOLD CELLS FAIL: 7 faults; 345 cells listed in ..., bar +85.8 ps of setup, 1 named under it   (check-input-hold-case)

``make check-mbist-description`` now checks the description at the
build's core period, 1,000 ps for the grade, where the release run's line
gave 2,994 ns at 1,111 ps. ``make input-hold-cells`` fails on a hold delay
cell on an input path with less than +50 ps of setup through it unless
``flow/input_hold_named.tsv`` names it with its need (no row). Its case
moves the bar just over the five worst cells (+85.3 to +85.7 ps, all on
writeback paths) and names three cells, and the check failed on the
four unnamed cells under the bar, on the named cell over it and on the named
cell that does not exist, and passed the named one.

The clock tree picture showed none of the main tree buffers that its legend
names: they were drawn in the GUI's red highlight group under a yellow
legend, a pixel or two each. They now carry a yellow mark each and the port
tree cells a magenta one. ``clock_tree_1000.png`` and release 1.4's
``clock_tree.png`` were drawn again from the rebuilds above (107 main tree
buffers, 84 port tree cells, 58 port-path leaves, and 135, 63 and 45 for
release 1.4), and the older pictures had the same fault.

Not run: the whole sign-off run on the head, which would also run the
record check, and ``make input-hold-cells`` on the 900 MHz build, for want
of release 1.4's parasitics in this build folder.
