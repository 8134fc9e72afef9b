Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12`` on a clean
checkout of commit ``4d521a3``, with ``build`` a new link to an empty
folder: the flow from synthesis to the GDS at eight threads, the sign-off
command with its release bars on twelve cores (63 minutes), the views and
the project's own checks, 70 minutes in all. Nothing was open: ``tb/pending`` and
``signoff/pending`` are absent, and the figures of the whole run
(``power_gating.rst``) are committed as ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed      note: the deck ran on 73 of the die's 361 windows
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       21 of 21 items passed
   figures: bench_issue_ipc=2 bench_redirect_cycles=8 synth_cells=42239 die_area_um2=35152
   cell_area_um2=7967.3 wire_length_um=4.7821e+05 power_mw=47.951 period_ns=1.111
   setup_slack_ns=0.089518 hold_slack_ns=0.012877 timed_endpoints=95734 exceptions=16
   SIGNOFF PASS mccall_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal the whole run's to the last digit, and the record check
found all 21 within 2%. The goals are the issue rate, the redirect latency,
the die area and the workload power of at most 48.0 mW.

The project's own checks and the views, from the same run:

.. code-block:: text

   ABSTRACT PASS
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations
   TIMING VIEWS PASS slow
   TIMING VIEWS PASS fast
   RESET SIM PASS: 16098 samples of 6 control outputs over 4 resets, none unknown   (RTL, synthesized, final)
   SCAN SIM PASS: 16 chains of up to 680 flops shifted 1000 cycles at 10000 ps, lengths, inversions and cells as described
   MBIST DESCRIPTION PASS: 4 instructions, 14 fail bits and 4 expected status words agree with doc/interface.rst; ...
   BUMP SOURCES PASS: 495 points on 2 rails agree with build/flow/bumps.toml
   SLVT PASS: 1621 of 50009 standard cells are SLVT (3.24%, limit 28%); RVT 46302, LVT 2086
   IR MBIST PASS: VDD worst drop 7.43 mV, 1.18% of 0.63 V at the slow corner (limit 3.0%), 61.70 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 8.40 mV, 1.33% of 0.63 V at the slow corner (limit 3.0%), 61.70 mW from 11 bump sites
   CLOCKS PASS: every clock has a tree at the slow corner
   CLOCKS PASS: every clock has a tree at the fast corner
   PASS utilization: 53.3% of the L core (25544.2 um2): cells and taps 8091.8 um2, macros 5520.0 um2, plan 53%
   PASS scan_chains: 16 chains of 679 to 680 flops
   FLOORPLAN CHECK PASS

The final netlist and DEF equal the whole run's byte for byte.

Not checked: DRC outside the sampled windows, and what the memory views
leave out (timing corners other than typical, the memories' layout and
power), as for release 1.0.
