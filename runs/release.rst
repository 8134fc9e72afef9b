Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
commit ``9501330`` (tag ``v1.0``), with ``build`` a new link to an empty
folder, in 103 minutes on eight cores: the flow from synthesis to the GDS,
the sign-off command with its release bars, the views and the project's own
checks. Nothing was open: ``signoff/pending`` is gone and the run record of
the whole run (``closure.rst``) is committed as ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      17 of 17 items passed
   PASS  crossings    12 of 12 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed      note: the deck ran on 73 of the die's 361 windows
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       21 of 21 items passed
   figures: bench_issue_ipc=2 bench_redirect_cycles=8 synth_cells=44313 die_area_um2=35152
   cell_area_um2=8197.4 wire_length_um=4.915e+05 power_mw=50.062 period_ns=1.111
   setup_slack_ns=0.061848 hold_slack_ns=0.013241 timed_endpoints=95484 exceptions=16
   SIGNOFF PASS mccall_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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
   SLVT PASS: 1124 of 52596 standard cells are SLVT (2.14%, limit 28%)
   IR MBIST PASS: VDD worst drop 7.43 mV, 1.18% of 0.63 V at the slow corner (limit 3.0%), 61.60 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 8.40 mV, 1.33% of 0.63 V at the slow corner (limit 3.0%), 61.60 mW from 11 bump sites
   CLOCKS PASS: every clock has a tree at the slow corner
   CLOCKS PASS: every clock has a tree at the fast corner
   FLOORPLAN CHECK PASS

Every figure equals the whole run's on commit ``df761f2``, whose layout
inputs are the same. The final netlists of the two runs are equal byte for
byte. The two GDS files are not; we did not compare their shapes.

The hand-off is ``build/views`` of this run: ``mccall_ifu.gds``,
``mccall_ifu.v``, ``mccall_ifu.lef``, ``mccall_ifu_slow.lib`` and
``_fast.lib``, ``mccall_ifu_slow.spef`` and ``_fast.spef``, the SDC of the
four modes, ``mccall_ifu_scan.json`` and ``mccall_ifu_mbist.json``.

DRC draws
---------

The DRC check samples the die. Beside the release run's draw, three more
draws (``--only drc --seed 2``, ``3`` and ``4``) ran on the final layout of
the whole run, 73 windows each, and each passed with no marker outside the
rules that stock blocks break. The windows that no draw covered were not
checked.

Left as they are
----------------

* Timing through the memories, IR and power rest on typical-only memory
  views and the specification's memory power, and the two SPEF corners
  share one set of RC rules, so those figures are estimates.
* The memories are empty cells in the GDS, for the chip's merge to fill.
* One mutant survives in every run (``ifu_be_window.v`` line 121), held
  equivalent by reading the RTL (record ``closure.rst``), not by proof.
