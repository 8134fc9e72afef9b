Whole sign-off run from an empty build folder
=============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit ``df761f2``, with ``build`` a new link to an empty folder. Make
rebuilt the flow from synthesis to the GDS in about eight minutes and then
ran the sign-off command on the final files, in 75 minutes on eight cores.
The layout differs from the first whole run's in its bump array and the
strap phase that follows it (record ``ir_bumps.rst``), and its abstract in
its pin slots (record ``pin_access.rst``).

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed      note: the design has 44211 of the 88600 cells planned
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      17 of 17 items passed
   PASS  crossings    12 of 12 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed      note: the deck ran on 73 of the die's 361 windows
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row mccall_ifu:record: remove the row
         note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mccall_ifu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed. The one failure is the pending row for ``record``,
which the run itself made stale by writing ``runs/signoff.csv``. The row is
removed and the file committed with this record. Because the sign-off
command exited with a failure, ``make signoff`` stopped before its own
steps, so ``make views`` and the project's own checks were run next, by
hand, on the same build folder. All passed:

.. code-block:: text

   ABSTRACT PASS
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations
   TIMING VIEWS PASS slow
   TIMING VIEWS PASS fast
   RESET SIM PASS: 16098 samples of 6 control outputs over 4 resets, none unknown   (RTL, synthesized, final)
   SCAN SIM PASS: 16 chains of up to 680 flops shifted 1000 cycles at 10000 ps, lengths, inversions and cells as described
   MBIST DESCRIPTION PASS: 4 instructions, 14 fail bits and 4 expected status words agree with doc/interface.rst; ...
   BUMP SOURCES PASS: 495 points on 2 rails agree with build/flow/bumps.toml
   SLVT PASS: 1124 of 52596 standard cells are SLVT (2.14%, limit 28%); RVT 50017, LVT 1455
   IR MBIST PASS: VDD worst drop 7.43 mV, 1.18% of 0.63 V at the slow corner (limit 3.0%), 61.60 mW from 11 bump sites
   IR MBIST PASS: VSS worst drop 8.40 mV, 1.33% of 0.63 V at the slow corner (limit 3.0%), 61.60 mW from 11 bump sites
   CLOCKS PASS: every clock has a tree at the slow corner
   CLOCKS PASS: every clock has a tree at the fast corner
   PASS utilization: 54.2% of the L core (25544.2 um2): cells and taps 8321.9 um2, macros 5520.0 um2, plan 53%
   PASS scan_chains: 16 chains of 679 to 680 flops
   FLOORPLAN CHECK PASS

The figures line of the run:

.. code-block:: text

   figures: bench_issue_ipc=2 bench_cycles=4013 bench_redirect_cycles=8 synth_cells=44313
   die_area_um2=35152 core_area_um2=33550 cell_area_um2=8197.4 wire_length_um=4.915e+05 power_mw=50.062
   period_ns=1.111 setup_slack_ns=0.061848 hold_slack_ns=0.013241 timed_endpoints=95484 exceptions=16

The DRC check runs the flow's deck on a sample of the die, 73 of its 361
windows of 10 um, as the sign-off command does for every ASAP7 block of this
size.

Worst paths
-----------

``make paths`` times the final database with this run's extracted
parasitics, one session per mode and corner, and reports the worst path of
each group: setup at SS, hold at FF. Capture and MBIST share the functional
constraints but for case values that no path of these groups crosses, and
their figures equal func's to the picosecond, so they are given once.

.. list-table:: func, capture and mbist: setup at SS (ps)
   :header-rows: 1

   * - Group
     - Slack
     - From, to
     - Largest stages
   * - Register to register
     - +61.2
     - ``bank[0].u_cache.lookup_set[0]`` to ``u_select.thread_pc[114]``
     - clock to QN 134.0, AND4x2 87.7, OR3x2 (tag match into next PC)
   * - Input to register
     - +64.8
     - ``wb1_valid`` to ``return1_data_q[31]``
     - hold buffer 73.3, AO32x1 72.0, input buffer 43.0
   * - Register to macro
     - +88.2
     - ``gen_thread[1].u_window.count_q[3]`` to the bank 0 tag macro
     - AO331x1 125.7, clock to QN 116.3, OA332x1
   * - Macro to register
     - +114.9
     - bank 0 tag macro to ``u_select.thread_pc[114]``
     - macro read 239.8, AND4x2 87.7, AND2x2 66.8
   * - Register to output
     - +175.8
     - ``u_slot1.issue_rs1_q[18]`` to ``iss1_rs1_data[18]``
     - clock to QN 149.0, two INVx1 of 109.9 and 91.6

.. list-table:: Every mode: hold at FF (ps)
   :header-rows: 1

   * - Group
     - Slack
     - From, to
     - Largest stages
   * - Register to macro
     - +13.3
     - ``u_redirect.branch_target[6]`` to the bank 1 BTB macro
     - clock to QN 37.5, AO21x2 27.9, INVx1 15.7
   * - Register to register
     - +13.5
     - ``gen_entry[3].entry_q[91]`` to ``gen_entry[1].entry_q[91]`` (thread 3 window)
     - clock to QN 38.2, a hold buffer
   * - Input to register
     - +15.1
     - ``ring_in_error`` to ``u_ring.u_node.in_error``
     - input buffer 13.3, two hold buffers of 12.5 and 11.5
   * - Register to output
     - +29.8
     - ``u_slot0.issue_payload_q[9]`` to ``iss0_funct[0]``
     - clock to QN 40.4, INVx2 19.6
   * - Macro to register
     - +189.1
     - bank 0 BTB macro to ``bank[0].u_align.f2_target[0]``
     - macro read 196.2, AO32x1 21.0

Shift runs all three clocks at 10 ns. Its hold paths are those above, with
the same slack, since hold does not depend on the period. Its worst setup
slack is +4,814.6 ps (register to register, ``u_scoreboard`` busy bit into
the lockup latch of chain 3), +4,911.0 ps from ``ring_rst_n``, +5,254.6 ps to
``ring_out_hop[2]`` and about 9,000 ps through the macros.

What limits each group, and what we would try next:

* Register to register is the tag compare of F1 feeding the next-PC select
  of F0, the one-cycle loop of a taken prediction. It is set by logic
  depth, not by wire. The next step would be to precompute the two way
  matches against the set's tags one stage earlier, which is an RTL change.
* Input to register is the writeback valid qualifying the return data
  register, behind 610 ps of input budget. Hold repair put a buffer of
  73 ps on it for the fast corner, which the slow corner pays for. Useful
  skew on the capture register would win back most of it.
* Register to macro and macro to register are the tag macro's address and
  data. The 240 ps of the macro read is the kit's typical view with a 10%
  derate. The window count that steers fetch select is the longest driver,
  and ranking the counts a cycle earlier, as the specification allows,
  would take the AO331 off it.
* Register to output is the operand bus to the notch edge, where two small
  inverters of about 100 ps each drive the route. Larger drivers would
  close more of it, but it has 176 ps to spare.
* Hold is closed by repair with 13 to 15 ps left at FF. The tightest are
  short paths into the BTB and cache macros, whose hold needs are the kit's
  typical figures, and window entry shifts. A hold margin of 20 ps in the
  route stage's repair would add buffers on a few hundred paths.

Clocks
------

The sign-off command's clock check judges every mode and corner; its figures
are the worst over them. The project's check gives insertion and skew per
clock at SS and FF, with wires estimated from placement.

.. code-block:: text

   clock_latency_ns=0.3257 clock_skew_ns=0.0403 port_skew_ns=0.0145 clock_slew_ps=32.8   (sign-off clocks)

.. list-table:: Insertion delay and skew, ``make check-clocks`` on this run's final database (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion
     - Skew
     - Port registers
     - Skew at port registers
   * - clk
     - SS
     - 10,690
     - 337.1 to 365.1 (mean 351.5)
     - 28.0
     - 703
     - 16.0
   * - clk
     - FF
     - 10,690
     - 172.3 to 194.7 (mean 181.6)
     - 22.4
     - 703
     - 14.4
   * - ring_clk
     - SS
     - 148
     - 328.8 to 341.4 (mean 340.7)
     - 12.7
     - 96
     - 1.2
   * - ring_clk
     - FF
     - 148
     - 169.5 to 177.0 (mean 176.2)
     - 7.4
     - 96
     - 1.4
   * - tck
     - SS
     - 48
     - 331.8 to 332.5 (mean 332.1)
     - 0.6
     - 9
     - 0.4
   * - tck
     - FF
     - 48
     - 170.7 to 174.7 (mean 171.1)
     - 4.0
     - 9
     - 0.5

The sign-off command's arrival figures, from the extracted parasitics, are
325.7, 313.1 and 307.6 ps at SS and 168.5, 162.7 and 159.1 ps at FF for clk,
ring_clk and tck.

Congestion
----------

Global routing ended with no overflow on any layer (M2 11.5%, M3 28.2%, M4
23.5%, M5 15.2%, M6 17.3%, M7 21.2% of resources), and detailed routing
with no violation. The global router reported its tightest area at (18.2,
77.5) to (20.5, 79.8) um, at 116% of what detailed routing can fill, with
0.7% of the die above 100%.

The router's tightest gcell lies beside the bank 1 data macro, where the
refill bus turns east. Over the register file we measured routed track use
from the final database with ``make congestion`` (tiles of 2.16 um, routed
signal wire over the tracks of each layer, power straps not subtracted):

.. code-block:: text

   Busiest tiles of the die:
     (95.0, 86.4) to (97.2, 88.6): mean 54% of M2 to M7 tracks, M2 30%, M3 56%, M4 57%, M5 53%, M6 67%, M7 59%
     (86.4, 84.2) to (88.6, 86.4): mean 53% of M2 to M7 tracks, M2 31%, M3 56%, M4 45%, M5 59%, M6 47%, M7 80%
   Busiest tiles of the register file block (121.1, 2.2) to (168.7, 64.2) and its margin:
     (155.5, 34.6) to (157.7, 36.7): mean 44% of M2 to M7 tracks, M2 28%, M3 47%, M4 38%, M5 61%, M6 11%, M7 82%
     (155.5, 36.7) to (157.7, 38.9): mean 41% of M2 to M7 tracks, M2 27%, M3 51%, M4 14%, M5 60%, M6 4%, M7 88%

The register file's hot spot is the crossing of the channel between copy 2
and copy 3 of the two banks (x 153.6 to 160.4 um) with the gap between the
two rows of macros (y 30 to 36 um). The operand buses of read ports 2 and
3 run up it on M7 and M5 to the issue pins, and the live-value muxes sit in
it, so M7 is 70 to 88% used there over about 10 um. The busiest tiles of the
die are at the inner corner of the L, where the fetch and issue logic meet
the notch's west edge.

.. image:: hotspot.png
   :width: 480
   :alt: Register file channel between copies 2 and 3, rows crossing

.. image:: final.png
   :width: 480
   :alt: Final layout

Not covered
-----------

* DRC is sampled: the deck ran on 73 of the 361 windows of the die. Three
  other draws (``--only drc --seed 2`` to ``4``) on this layout passed too
  (record ``release.rst``).
* The mutant that survived (``rtl/ifu_be_window.v`` line 121, ``~any_write``
  stuck at 0) changes only what the window's head register copy loads while
  the head is empty. Every reader of that copy, the scoreboard's operand
  check and its busy set, is qualified by the head's valid bit
  (``ifu_be_issue_select.v``, ``ready``), so we hold it to be equivalent and
  no test can catch it. This is our reading of the RTL, not a proof.
* Paths through the memories and the drop and power figures rest on
  typical-only memory views and on the requirements' memory power, so they
  are estimates. The SS and FF parasitics come from one set of RC rules.
