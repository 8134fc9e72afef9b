Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_THREADS=10`` on a
clean checkout of commit ``8934602``, with ``build`` a new link to an empty
folder: the release 1.2 base rebuilt from commit ``a100146`` and held to its
checksums, the patch stages of the CTRL change on it, the final files, the
sign-off command with its release bars, the views and the project's own
checks, about 73 minutes in all. Nothing was open: ``tb/pending`` and
``signoff/pending`` are absent, and the figures of the first whole run of
release 1.3 (commit ``633eccb``, ``ctrl_patch.rst``) are committed as
``runs/signoff.csv``.

.. code-block:: text

   BASE PASS: 3 files in build/base/src/build/flow as in eco/ctrl/base.sha256
   LAYERS changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   NETS 77 rerouted (0 special)
   CELLS PASS: every cell as in the start
   TIMING slow setup worst 25.4 ps, total 0.0 ps, 0 failing ends
   TIMING slow hold worst 28.8 ps, total 0.0 ps, 0 failing ends
   TIMING fast setup worst 265.4 ps, total 0.0 ps, 0 failing ends
   TIMING fast hold worst 14.5 ps, total 0.0 ps, 0 failing ends

The lines above are the patch stage's (flow extraction); sign-off's follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed
   figures: bench_issue_ipc=2 bench_redirect_cycles=8 bench_single_issue_ipc=1 synth_cells=42633
   die_area_um2=35152 cell_area_um2=8079.9 wire_length_um=4.8372e+05 power_mw=47.76
   period_ns=1.111 setup_slack_ns=0.038076 hold_slack_ns=0.012553 timed_endpoints=95750
   exceptions=16 excepted_endpoints=864
   SIGNOFF PASS mccall_ifu: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found all 22 recorded figures within 2% of the whole run's;
setup moved from +39.8 ps there to +38.1 ps here, since the release carries
the slew fix (two INVx2 and a BUFx2 on the CTRL outputs) that the whole run
lacked. The goals are the issue rate, the redirect latency, the die area and
the workload power of at most 48.0 mW (47.76 mW). Other sign-off figures of
this run: hold +28.7 ps at SS, setup +264.9 ps at FF, clock skew 55.1 ps,
port skew 29.96 ps (limit 55.6 ps), IR drop 0.80% (VDD) and 0.91% (VSS)
against 2.4%, lines 100% and branches 98.0% covered, mutants 30 of 30 and
control mutants 20 of 20 caught, the frozen check's cells added, removed,
resized and moved all 0 and 77 nets rerouted.

The project's own checks and the views, from the same run:

.. code-block:: text

   SPARES PASS   (plan 784 of 784, used 35 wired as listed, reach 18.06 um, 52 of 52 clusters with spares left)
   ABSTRACT PASS
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations
   TIMING VIEWS PASS slow
   TIMING VIEWS PASS fast
   RESET SIM PASS: 16098 samples of 6 control outputs over 4 resets, none unknown   (RTL, synthesized, final)
   SCAN SIM PASS: 16 chains of up to 682 flops shifted 1002 cycles at 10000 ps, lengths, inversions and cells as described
   MBIST DESCRIPTION PASS: 4 instructions, 14 fail bits and 4 expected status words agree with doc/interface.rst; ...
   BUMP SOURCES PASS: 495 points on 2 rails agree with build/flow/bumps.toml
   SLVT PASS: 975 of 50855 standard cells are SLVT (1.92%, limit 28%); RVT 48140, LVT 1740
   IR MBIST PASS: VDD worst drop 7.42 mV, 1.18% of 0.63 V at the slow corner (limit 3.0%), 61.20 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 8.39 mV, 1.33% of 0.63 V at the slow corner (limit 3.0%), 61.20 mW from 11 bump sites
   CLOCKS PASS: every clock has a tree at the slow corner
   CLOCKS PASS: every clock has a tree at the fast corner
   PASS utilization: 53.7% of the L core (25544.2 um2): ... with 99.1 um2 of spares ...; 53.3% without the spares
   PASS spare_flops: 70 spare flops, 0 pins off their cluster's tie-low
   PASS spare_gates: 575 spare gates, 0 pins off their cluster's ties or driving a net
   PASS spare_used: 35 spares listed as used (spares.tsv), 35 wired as listed
   PASS scan_chains: 16 chains of 679 to 682 flops
   FLOORPLAN CHECK PASS, not checked: routing_range
   PATCH PLAN PASS: plan: 35 spares used, 19 pins moved
   PATCH LOGIC PASS: 12928 points equal over 2048 random states
   Verdict: EQUIVALENT (equivalence-ctrl-off: release 1.3 with CTRL held at 0 against release 1.2, address 0x05 aside)

The floorplan check's routing_range item is not checked on a final
database, since a DEF keeps no routing layer range; its routing_layers item
found no signal pin or wire above M7.

Each project check with a failing case failed it, as it must, and so
passed: ``check-spare-case`` (a spare removed, a spare flop wired in),
``check-spare-used-case`` (an unlisted spare wired, and a list with wrong
rows), ``check-base-case`` (a wrong base checksum), ``check-patch-logic-case``
(a moved pin dropped from the patch: 6 points differ) and
``equivalence-ctrl-off-case`` (the same proof against release 1.2's RTL as
it stands, where address 0x05 answers with the error bit: NOT-EQUIVALENT).
The run's log ends with that last case's verdict, and make's exit status was
not kept; ``make equivalence-ctrl-off-case`` was run again on the same build
and returned 0 with the same verdict.

``make check-ctrl-bench-case``, which runs the bench on six faults of the
CTRL change, came after the release run; it ran on commit ``5747051``, whose
design files equal this commit's, and passed with all six faults caught
(``ctrl_patch.rst``, section "Bench faults"). From that commit on ``make
signoff`` runs it with the other cases.

The final netlist, DEF and GDS (the GDS with its two dates zeroed, as
``scripts/check_base.tcl`` reads it) equal those that the patch stages
gave in the working build after the slew fix, byte for byte:

.. code-block:: text

   e49d5072b1ef2d3bb0523bcf8e9bd21c97624184a2087608e8267c8f72ca0dd1  final.v
   0efb8abd2ddc7c99108ffde92fb2b36c9ec836d4ea1b2db220757073f00f1b27  final.def
   b90d3148a9a608f8a240b62546f0968b669074d08980cb17b215cad58eed3787  final.gds

Not checked: DRC outside the sampled windows (52% of the patch's new wire
lies outside this run's windows, and 11% outside these and five more draws
that passed too, ``ctrl_patch.rst``), what the memory views leave out
(timing corners other than typical, the memories' layout and power), and
the decaps' capacitance and leakage, which no view of the kit gives.
