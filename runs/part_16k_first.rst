16 KB part: first full pass and RTL freeze
==========================================

``mccall_ifu_16k`` is the block with a 16 KB instruction cache (specification,
"16 KB part"): 18 macros, of which four 256x128 data macros and four 64x22 tag
macros, one of each a way and bank. This record covers its first pass from
synthesis to GDS at 900 MHz, the sign-off run on that layout, and the outline
that its RTL freeze fixes. A second whole run on the same layout, with the
part's testbench, gave SIGNOFF PASS with every own check passing; the part's
release run (``--release``, with goals of its own) is the closure's.

Runs
----

Every layout figure below comes from one flow, built twice from an empty
folder with ``make ... PART=16k THREADS=8``: once for the trials and once at
commit ``458bd4b`` (the RTL freeze, the outline typed into the floorplan
stage), which gave the same ``final.def`` byte for byte. The sign-off run is
``make signoff PART=16k SIGNOFF_FLAGS=--record SIGNOFF_THREADS=7`` on that
commit. The worst paths come from ``make paths PART=16k`` with the sign-off
run's parasitics, the track use from ``make congestion PART=16k``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 KB part (release 1.4 RTL)
     - 16 KB part
     - Plan
   * - Standard cells
     - 42,474
     - 44,962
     - about 45,500
   * - Flip-flops
     - 10,872
     - 11,038
     - 192 more valid and LRU bits
   * - Standard cell area
     - 8,308 um2
     - 8,532 um2
     -
   * - Macro area
     - 5,520 um2
     - 8,457 um2
     - 8,457 um2

The flip-flops grow by 166: 192 valid and LRU bits, 4 set and hit-way bits, 8
in the new wrappers and 4 fail bits, less the 42 bits of the 8 KB bank's kept
tag, which the install no longer needs. The cells grow by 2,488, twice the
plan's estimate. Synthesized alone, the two banks of the 16 KB part take 1,560
cells more than the 8 KB part's; the rest was not traced. The synthesized
netlist is proved equal to its RTL (``make equivalence-synth PART=16k``,
EQUIVALENT).

Floorplan and placement
-----------------------

The outline is the smallest square box on the site and row grids whose L
holds the area budget at 53% (the 8 KB part's formula): 206.928 x 207.360 um
with a notch of 93.312 x 103.680 um (0.451 W, 0.500 H). The cache pairs stand
by the west edge, bank 0 north and bank 1 south, way 0 with its pins east and
way 1 facing it across a 10.8 um channel, behind a 10.8 um refill strip. The
tag macros stand east of each pair at its address end, the BTB pair on the
north edge between bank 0's tags and the notch, and the register file in its
two rows of two pairs under the notch's south edge.

.. image:: part_16k_final.png
   :width: 420
   :alt: Routed 16 KB part on its L outline

The first placement had the refill beat register, which feeds all four data
macros, pulled towards the north pair. Started between the two pairs after
global placement, as the plan puts it, the routed layout took 831 fewer cells
(354 fewer hold delay cells) for 1.6% more wire, and the flow's worst setup
went from +96.6 to +76.2 ps at SS, still above the 55 ps aim.

Placed timing at SS, with scan, clock gates, derates and uncertainty, read
+135.9 ps worst setup, with no endpoint under +55 ps in any mode, so no path
was taken back to the RTL. The F0 path from the fetch select to bank 1's BTB
address, which the review named, read +153.5 ps, and the refill and issue
ports at least +139 ps.

Sign-off run
------------

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   FAIL  bench        10 of 17 items passed
   PASS  slack        72 of 72 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  macros       19 of 19 items passed
   FAIL  gatesim      10 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL mccall_ifu_16k (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

The run used the testbench of commit ``458bd4b``, which had no case of the
16 KB part yet: it expected the 8 KB part's ``ID``, ``IDCODE``, 15-bit
``MBIST_STATUS`` and 40 refills in a set that the larger cache no longer
shares, so ``+test=miss``, the reset runs and the MBIST runs failed, and with
them the same runs on the netlists, and coverage and mutants, which need every
run to pass. Every other check passed.

With the 16 KB part's testbench merged (commit ``7680290``), those four
checks ran again on the same layout (``signoff run signoff/mccall_ifu_16k.toml
-j 8 --only bench,gatesim,coverage,mutants --record``) and passed::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL mccall_ifu_16k (not signed off): 4 passed

Coverage reached 100% of lines (655) and 98.5% of branches (401 of 407),
and the default mutant draw caught 30 of 30 and 19 of 20 in control logic.
The workload gave an issue rate of 2.000 and the redirect test 8 cycles, as
in the 8 KB part.

The whole run was then made again on commit ``b4ff70d``, the same layout
with the part's testbench (``make signoff PART=16k SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=8``). Every check passed, with the same figures as the first
run, and the views and every own check passed after it::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       44 of 44 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS mccall_ifu_16k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - 16 KB part
     - 8 KB part, release 1.4
   * - Setup, SS (func, capture, mbist)
     - +80.0 ps
     - +93.1 ps
   * - Hold, FF
     - +8.3 ps
     - +2.1 ps
   * - Port skew (SS)
     - 18.5 ps
     - 16.5 ps
   * - Workload power
     - 60.52 mW, 48.13 mW of it the memories' figures (estimate)
     - 47.96 mW
   * - Clock network power
     - 2.52 mW
     - 2.43 mW
   * - Static IR drop, workload
     - 1.01% (estimate)
     - 0.89%
   * - Placed standard cells
     - 52,934 (979 spares)
     - 51,034
   * - Wire length
     - 521,855 um
     - 494,870 um
   * - Die (bounding box)
     - 42,908.6 um2
     - 35,152 um2
   * - DRC
     - 0 on 89 of 441 windows
     - 0 on 73 of 361

Worst path of each group
------------------------

The worst path of each group in func, setup at SS and hold at FF. Capture and
mbist read the same but for register to register in capture (+80.0 ps);
shift has at least +4,738 ps of setup and the same hold paths.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup (SS)
     - Path
     - Hold (FF)
     - Path
   * - Clock gate enable
     - +150.4 ps
     - ``rst_n`` to a window's read pointer gate
     - +68.5 ps
     - ``l2_rsp_valid`` to the beat gate
   * - Input to register
     - +105.4 ps
     - ``wb0_we`` to ``return0_data_q[29]``, through a hold cell of 105 ps
     - +9.6 ps
     - ``redir_pc[4]`` to ``flush_pc[4]``
   * - Register to register
     - +79.5 ps
     - ``ev_miss`` to the ring counter ``misses[31]``
     - +9.0 ps
     - fetch queue entry 2 to entry 5
   * - Register to output
     - +191.2 ps
     - ``issue_rs1_q[10]`` to ``iss1_rs1_data[10]``
     - +37.1 ps
     - ``issue_payload_q[63]`` to ``iss0_pc[18]``
   * - Macro to register
     - +114.3 ps
     - bank 0 way 1 tag macro to ``thread_pc[11]``
     - +198.1 ps
     - register file copy a3 to ``issue_rs2_q[27]``
   * - Register to macro
     - +142.9 ps
     - ``f1_thread[0]`` to bank 0's BTB macro
     - +9.0 ps
     - ``miss_line_bits[15]`` to bank 0 way 0 tag macro

Routing and congestion
----------------------

Both global routes had no overflow and the router left no violation. The
busiest 2.16 um tile uses 61% of the M2 to M7 tracks on average (M7 87%), at
(30.2, 103.7) um, in the column of the refill beat register between the two
pairs, where its 128 bits fan out to four macros. The register file block's
busiest tile uses 38%.

::

   (30.2, 103.7) to (32.4, 105.8): mean 61% of M2 to M7 tracks, M2 29%, M3 71%, M4 55%, M5 66%, M6 58%, M7 87%
   (30.2, 101.5) to (32.4, 103.7): mean 58% of M2 to M7 tracks, M2 27%, M3 68%, M4 62%, M5 65%, M6 44%, M7 84%
   (30.2, 86.4) to (32.4, 88.6): mean 58% of M2 to M7 tracks, M2 29%, M3 79%, M4 57%, M5 62%, M6 39%, M7 81%

Clock trees
-----------

.. image:: part_16k_clock_tree.png
   :width: 420
   :alt: Clock trees of the 16 KB part

The main tree has 124 buffers and the port tree 64 cells with 43 leaves over
703 port registers. The six north macros (bank 0's data and tags and both
BTB macros) hang on feed buffers beside one leaf, 32 to 78 um from their
pins, and the main tree's spread over all registers reads 88.9 ps at SS in
the flow.

Own checks
----------

On the same files: ``reset-sim`` and ``scan-sim`` passed (16 chains of 689 to
690 flops, 2 lockups), ``check-floorplan-final``, ``check-bump-sources`` (540
points), ``check-slvt`` (842 of 52,934 cells, 1.59%), ``check-ir-mbist``
(77.10 mW at 1.25 times: VDD 1.20%, VSS 1.53%, limit 3%), ``check-clocks``,
the spare list with its cases (979 spares in 61 clusters, farthest cell
18.10 um), the pin access check (863 of 863 pins), the abstract and timing
view checks, and ``input-hold-cells`` with its case (356 cells, the worst
setup through one +100.8 ps). ``check-mbist-description`` failed at first:
the 16 KB part's testbench codes were not yet what ``dft/mbist_16k.json``
gives. With the testbench merged and the description naming its all-macro
stuck run, the check, its case at 1,250 ps and the MBIST view passed (18 fail
bits, done in 2,695 cycles, status read 7.5% later).

RTL freeze
----------

The RTL of the 16 KB part is frozen with this pass, since its placed timing
was within 5% of the period with no RTL change. Its outline is the one
above, which the floorplan stage now holds, and
``signoff/mccall_ifu_16k.toml`` has a goal of at most 42,909 um2 on
``die_area_um2``. Measured on the routed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells and taps, routed
     - 8,518 um2
   * - Macros (18)
     - 8,457 um2
   * - Bounding box W x H
     - 206.928 x 207.360 um
   * - Notch (north-east, cluster)
     - 93.312 x 103.680 um (0.451 W, 0.500 H)
   * - Die (L) area
     - 33,234 um2
   * - Core (L) area
     - 31,463 um2
   * - Utilization of the L core
     - 52.9% placed, 54.0% routed with spares (53.6% without)

What the closure must fix
-------------------------

* Release: a run with ``--release`` and goals of the part's own (power,
  setup margin, port skew), none of which the part carries yet.
* Hold: +8.3 ps at FF, on a par with the 8 KB part's 2.1 ps; 356 hold cells on
  the input paths, the worst setup through one +100.8 ps.
* Clock: the macro clock feeds of the north macros, and the main tree's
  spread; port skew is 18.5 ps against the 8 KB part's 25 ps goal, which this
  part does not yet carry.
* Power: 60.52 mW, with no goal for this part yet.
* Routing: the beat register's column is the busiest (61%); no overflow.
* Not run: DRC outside the sampled windows, a second RC set, and the
  memories' views are typical only, so timing through them, IR and power are
  estimates.
