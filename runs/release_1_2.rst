Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_THREADS=12`` on a
clean checkout of commit ``a100146``, with ``build`` a new link to an empty
folder: the flow from synthesis to the GDS at eight threads, the sign-off
command with its release bars, the views and the project's own checks, about 70
minutes in all. Nothing was open: ``tb/pending`` and ``signoff/pending`` are
absent, and the figures of the whole run (``spares_decaps.rst``) are
committed as ``runs/signoff.csv``.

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
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        72 of 72 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   figures: bench_issue_ipc=2 bench_redirect_cycles=8 synth_cells=42239 die_area_um2=35152
   cell_area_um2=8079.9 wire_length_um=4.827e+05 power_mw=47.75 period_ns=1.111
   setup_slack_ns=0.041784 hold_slack_ns=0.012553 timed_endpoints=95734 exceptions=16
   SIGNOFF PASS mccall_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal the whole run's, and the record check found all 21 within
2%. The goals are the issue rate, the redirect latency, the die area and the
workload power of at most 48.0 mW.

The project's own checks and the views, from the same run:

.. code-block:: text

   SPARES PASS   (plan 784 of 784, farthest spare 2.83 um from its site, reach 18.06 um)
   ABSTRACT PASS
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations
   TIMING VIEWS PASS slow
   TIMING VIEWS PASS fast
   RESET SIM PASS: 16098 samples of 6 control outputs over 4 resets, none unknown   (RTL, synthesized, final)
   SCAN SIM PASS: 16 chains of up to 680 flops shifted 1000 cycles at 10000 ps, lengths, inversions and cells as described
   MBIST DESCRIPTION PASS: 4 instructions, 14 fail bits and 4 expected status words agree with doc/interface.rst; ...
   BUMP SOURCES PASS: 495 points on 2 rails agree with build/flow/bumps.toml
   SLVT PASS: 975 of 50855 standard cells are SLVT (1.92%, limit 28%); RVT 48140, LVT 1740
   IR MBIST PASS: VDD worst drop 7.42 mV, 1.18% of 0.63 V at the slow corner (limit 3.0%), 61.20 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 8.39 mV, 1.33% of 0.63 V at the slow corner (limit 3.0%), 61.20 mW from 11 bump sites
   CLOCKS PASS: every clock has a tree at the slow corner
   CLOCKS PASS: every clock has a tree at the fast corner
   PASS utilization: 53.7% of the L core (25544.2 um2): ... with 99.1 um2 of spares ...; 53.3% without the spares
   PASS spare_flops: 72 spare flops, 0 pins off their cluster's tie-low
   PASS scan_chains: 16 chains of 679 to 680 flops
   FLOORPLAN CHECK PASS

``make check-spare-case`` failed both checks on the copy with a spare
removed and a spare flop wired in, as it must, and so passed.

The final netlist and DEF equal the whole run's byte for byte.

Not checked: DRC outside the sampled windows, what the memory views leave
out (timing corners other than typical, the memories' layout and power),
and the decaps' capacitance and leakage, which no view of the kit gives.
