Release 1.4
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_THREADS=12`` on a
clean checkout of commit ``ff90026``, with ``build`` a new link to an empty
folder: the flow from synthesis to the GDS at eight threads, the sign-off
command with its release bars, the views and the project's own checks,
about 75 minutes in all. Nothing was open: ``tb/pending`` and
``signoff/pending`` are absent, and ``runs/signoff.csv`` holds the figures
of release 1.4's first whole run (commit ``6a83165``, record `clock tree
trials <clock_tree_1_4.rst>`_). Release 1.4 is release 1.3's function
built on every layer from the RTL of record, with the CTRL flops behind a
clock gate, the planned clock tree and the new spare mix.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        72 of 72 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed
   figures: bench_issue_ipc=2 bench_redirect_cycles=8 bench_single_issue_ipc=1 synth_cells=42474
   die_area_um2=35152 cell_area_um2=8048.3 wire_length_um=4.9487e+05 power_mw=47.959
   period_ns=1.111 setup_slack_ns=0.093133 hold_slack_ns=0.002061 timed_endpoints=95754
   exceptions=16 excepted_endpoints=996
   SIGNOFF PASS mccall_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the issue rate, the redirect latency, the die area, the
workload power of at most 48.0 mW (47.959 mW), setup of at least 55 ps
(+93.1 ps at SS in func, capture and mbist) and port skew of at most 25 ps
(16.5 ps). The record check found all 22 recorded figures within 2% of the
first whole run's; setup moved from +85.6 to +93.1 ps and hold from +9.1 to
+2.1 ps with the two tree changes since (far macros' feed buffers, the port
tree's leaf bound).

.. code-block:: text

   port_skew/func/SS/clk 0.016472 ns (at most 0.05555), ...gen_live_register[24].bank_q.../CLK at 0.3014, mean 0.3179; 0 of 2226 port registers over
   port_skew/func/TT/clk 0.012076 ns (at most 0.05555), ...gen_live_register[24].bank_q.../CLK at 0.2071, mean 0.2192; 0 of 2226 port registers over
   port_skew/func/FF/clk 0.010058 ns (at most 0.05555), u_frontend.u_select.thread_pc[29]...CLK at 0.1755, mean 0.1655; 0 of 2226 port registers over
   slew/func/TT 34.495 ps (at most 60)
   ir drop/VDD 0.79957 % (at most 2.4), 5.6 mV at u_backend.u_register_file.u_rf_a3.u_macro
   ir drop/VSS 0.89243 % (at most 2.4), 6.25 mV at u_backend.u_register_file.u_rf_b2.u_macro
   coverage lines 100 % (at least 90), 655 of 655 covered
   coverage branches 98.289 % (at least 90), 402 of 409 covered
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

Against release 1.3
-------------------

Worst path of each group in func mode (``make paths`` on the sign-off
run's parasitics; capture and mbist give the same paths), setup at SS and
hold at FF, in ps. Release 1.3's figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup 1.3
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
     - Release 1.4's worst path
   * - Clock gate enable
     - +48.1
     - +153.9
     - +97.8
     - +76.5
     - setup: ``rst_n`` to the ring's flush counter gate
   * - Input to register
     - +40.9
     - +92.7
     - +15.8
     - +2.9
     - setup: ``wb1_valid`` to ``return1_data_q[5]`` through two hold delay cells (an HB1xp67 of 112 ps and an HB3xp67); hold: ``wb1_thread[1]`` to ``return1_thread_q[1]``
   * - Register to register
     - +37.6
     - +110.1
     - +12.5
     - +8.6
     - setup: thread 1's window read pointer to its head masks
   * - Register to output
     - +200.9
     - +191.9
     - +31.8
     - +28.3
     - setup: the refill request address to ``l2_req_id``
   * - Macro to register
     - +100.9
     - +124.1
     - +182.9
     - +179.9
     - setup: bank 1's BTB to the thread PCs
   * - Register to macro
     - +131.7
     - +118.7
     - +13.7
     - +8.1
     - hold: a refill beat register to bank 0's data macro

Setup gained 55 ps on the block's worst path (+38.1 to +93.1 ps); hold lost
10.5 ps (+12.6 to +2.1 ps), since the flow's hold aims fell from 15 to 10 ps
(8 at the route stage). The worst hold path is a writeback capture register
on the port tree; the flow's extraction read it at +10.1 ps, sign-off's at
+2.1 ps.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - 1.3 (``8934602``)
     - 1.4 (``ff90026``)
   * - Workload power (goal at most 48.0 mW)
     - 47.76 mW
     - 47.96 mW
   * - Clock network, sequential, combinational
     - 2.11, 3.68, 5.85 mW
     - 2.43, 3.69, 5.72 mW
   * - Port skew at SS (limit 25 ps in release 1.4)
     - 29.96 ps
     - 16.5 ps (FF 10.1 ps)
   * - Clock skew at SS
     - 55.1 ps
     - 54.6 ps
   * - IR drop at the workload, VDD and VSS (limit 2.4%)
     - 0.80%, 0.91%
     - 0.80%, 0.89%
   * - Synthesized cells
     - 42,633
     - 42,474
   * - SLVT share
     - 1.92%
     - 2.05% (1,034 of 50,455)
   * - Hold delay cells on writeback, redirect and refill input paths
     - not counted
     - 79, 78 and 203 (worst setup through one +92.7, +205.6 and +262.3 ps)

The clock network splits into the main tree's 126 ungated buffers
(1.04 mW), the port tree's 35 buffers and root (0.34 mW), 723 buffers below
the gates (0.60 mW), 14 macro buffers and 4 feed buffers (0.34 mW), 144
gates (0.09 mW) and the ring clock and TCK trees (0.02 mW). Release 1.3's
main tree, which clocked the port registers too, took 1.13 mW with 116
ungated buffers. ``runs/release_1_4_input_hold_cells.tsv`` names every hold
delay cell on a writeback, redirect or refill input path with the setup
slack through it (``make input-hold-cells``).

Project checks and views
------------------------

From the same run:

.. code-block:: text

   SPARES PASS   (855 of 855 planned spares, 53 clusters, farthest cell 17.28 um, every kind in all 53 clusters)
   CLOCK TREE PICTURE 135 main tree buffers, 63 port tree cells, 45 port-path leaves, 703 port registers
   ABSTRACT PASS
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations
   TIMING VIEWS PASS slow
   TIMING VIEWS PASS fast
   RESET SIM PASS: 16098 samples of 6 control outputs over 4 resets, none unknown   (RTL, synthesized, final)
   SCAN SIM PASS: 16 chains of up to 680 flops shifted 1000 cycles at 10000 ps, lengths, inversions and cells as described
   MBIST DESCRIPTION PASS: 4 instructions, 14 fail bits and 4 expected status words agree with doc/interface.rst; ...
   BUMP SOURCES PASS: 495 points on 2 rails agree with build/flow/bumps.toml
   SLVT PASS: 1034 of 50455 standard cells are SLVT (2.05%, limit 28%); RVT 47921, LVT 1500
   IR MBIST PASS: VDD worst drop 7.47 mV, 1.19% of 0.63 V at the slow corner (limit 3.0%), 61.80 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 8.37 mV, 1.33% of 0.63 V at the slow corner (limit 3.0%), 61.80 mW from 11 bump sites
   CLOCKS clk slow port registers: 703, insertion 333.9 to 345.3 ps (mean 341.5), skew 11.4 ps
   CLOCKS clk fast port registers: 703, insertion 172.5 to 189.9 ps (mean 181.8), skew 17.4 ps
   CLOCKS PASS: every clock has a tree at the slow corner
   CLOCKS PASS: every clock has a tree at the fast corner
   PASS utilization: 53.6% of the L core (25544.2 um2): cells and taps 8172.8 um2 with 107.9 um2 of spares, ...; 53.2% without the spares
   PASS scan_chains: 16 chains of 679 to 680 flops
   FLOORPLAN CHECK PASS
   INPUT HOLD CELLS DONE: 360 cells listed
   equivalence-release-13: Verdict: EQUIVALENT (exit 0)   (its case against release 1.2's RTL: NOT-EQUIVALENT, as it must)
   equivalence-ctrl-off:   Verdict: EQUIVALENT (exit 0)   (its case: NOT-EQUIVALENT, as it must)
   BENCH CASE PASS: every fault of tests/cases/ctrl_bench_faults.tsv caught (six faults)

``make check-spare-case`` and ``make check-spare-used-case`` failed the
spare list and the floorplan check on their bad inputs, as they must, and
passed them with an empty list of used spares.

Pictures
--------

.. image:: final.png
   :width: 480
   :alt: Routed layout of release 1.4

.. image:: clock_tree.png
   :width: 480
   :alt: Clock trees with the port-path leaves circled and the port registers marked

In the clock tree picture the port-path leaves are circled in red, the
port registers are cyan, the port tree's buffers and gates magenta and the
main tree's buffers yellow (``make views``).

Not checked
-----------

DRC outside the sampled windows (73 of 361), what the memory views leave
out (timing corners other than typical, the memories' layout and power),
the decaps' capacitance and leakage, which no view of the kit gives, and
the metal-only method's whole sign-off run on release 1.3's change, which
was not run for this release.
