Release 1.6: repairs of the flush, cache, MBIST and bump faults
===============================================================

Release 1.6 mends five functional faults of releases 1.4 and 1.5 and of the
16 KB part's first pass, and puts the bumps on a true 50 um array
(*McCall-IFU design review*, rows 14, 69 and 81 to 85). Both parts and both
grades share the RTL and the flow. Each repair has a bench case that fails
on the RTL before it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Bench case
   * - A second flush of a thread one to three cycles after the first
       gives an op of the discarded path the cluster's epoch
     - The flushed thread's ops in R1 and R2 are dropped in the flush
       cycle; a port 1 op whose port 0 partner was dropped moves to port 0
     - ``+test=redirect``, ``+test=random`` with second flushes
   * - Threads that loop on lines of one set starve each other
     - A line installed for a waiting thread is kept until that thread's
       next lookup in the bank, its flush or its disable; misses that cannot
       take the miss register take it in turn (``rtl/ifu_fe_allocation.v``)
     - ``+test=miss +then=one_set``
   * - A TAP that powered up in a DR state starts MBIST when TCK first runs
       with TMS high
     - The core counts updates of ``MBIST_CTRL`` from its reset: 0 arms, 1
       starts if armed
     - ``+test=reset_tap +then=tap_power_up``
   * - A start bit rise during a run starts a second run
     - Updates during a run are ignored
     - ``+test=review +then=mbist_restart``
   * - A core reset during a status read shows a failing run as passing
     - The fail bits are kept over a core reset, behind the cleared done
     - ``+test=review +then=mbist_reset_read``
   * - The bump array is twice as dense as a 50 um pitch
     - One array at a 50 um pitch, 12 sites on each L
     - record `bump pitch <bump_pitch.rst>`_

The bench of commit ``62a398e`` was run (``signoff run ... --only bench``)
on two copies of the RTL before the repairs. With the RTL of commit
``4951819`` 11 of 12 runs fail, all first on the flush checks; the redirect
run fails on the second flush (an op with the current epoch one cycle after
a redirect, before any op from the restart PC could arrive). With only the
flush repair added, three runs fail on the other faults:

.. code-block:: text

   miss,then=cache_ways,cross_thread,one_set: install race: 17 of 76 requests of X and Z came
      before their thread had fetched the line since its last request
   reset_tap,then=tap_power_up,single_issue: port 0: rs1 (x6) should be 0x0000054b ... rs1 0x00000000
   review,then=mbist_windows,mbist_restart,mbist_reset_read: MBIST_STATUS read done 0 ... 2719 cycles
      after the start, with the start bit written 0 and then 1 again 1009 cycles into the run

The review run stops at ``mbist_restart``, so the status read over a core
reset (``mbist_reset_read``) was not seen failing in the bench on the old
RTL; a directed simulation of the old RTL read 0x4000 there, and the bench
case was written to the same sequence.

Synthesis gave 43,844 cells at 900 MHz against release 1.4's 42,474 and
43,649 at 1,000 ps against release 1.5's 42,439. The new logic is 74 flops
and six clock gates in the cache banks, three flops in the MBIST start, the
port 0 move in the issue slots, and the R1 and R2 drops, but the windows,
whose RTL did not change, grew by about 670 cells: the drops load the flush
nets, and synthesis saw the flush-to-window paths at +1.5 ps of its estimate
where release 1.4 had +14 ps.

Power
-----

The first layout of the repaired RTL at 900 MHz (commit ``591e1e2``) took
48.56 mW on the workload against release 1.4's 47.96 mW and the goal of
48.0 mW: the clock network 2.67 mW against 2.43, sequential 3.77 against
3.69, combinational 5.99 against 5.72. The main tree had 804 leaf buffers,
304 of them BUFx12f, where the old RTL on the same flow had 876 leaves and
199 BUFx12f. Two changes went into the flow, each measured by the sign-off
power check on a layout of its own (``signoff run ... --only power``):

.. list-table::
   :header-rows: 1

   * - Layout, 900 MHz
     - Workload power
     - Clock network
     - Flow setup at SS
   * - Repaired RTL, leaves of at most 24 sinks
     - 48.56 mW
     - 2.67 mW
     - +81.0 ps
   * - Leaves of at most 20 sinks
     - 48.18 mW
     - 2.41 mW
     - +96.9 ps
   * - The same and 16 sinks
     - 48.09 mW
     - ..
     - +72.5 ps
   * - 20 sinks and a power round at the end of the ECO stage, 70 ps aim
     - 48.12 mW
     - 2.41 mW
     - +74.9 ps
   * - 20 sinks and the power round at a 60 ps aim (commit ``19a975c``)
     - 48.08 mW
     - 2.41 mW
     - +62.1 ps

The last row was the flow of commit ``19a975c``. Sixteen sinks gave
0.03 mW more for 50 more buffers and was not kept. The 900 MHz part stayed
0.08 mW over its goal.

900 MHz part
------------

Port skew. On the layout of commit ``19a975c`` the sign-off clocks check put
``u_frontend.bank[0].u_cache.u_allocation.refused[1]`` 27.7 ps before the
mean of the port registers at SS. The register has a synchronous reset, so
it lies on ``rst_n``'s port path, and it sits on the main tree, not the port
tree. The arrivals of all 10,754 ``clk`` registers on that layout ran from
-28.7 to +25.1 ps about the mean (flow's extraction of the final database).
Grouped by the buffer or gate that drives their clock pins, the early ones
were whole gated branches of 3 to 12 flops: the allocation marks' and owner
gates, four scoreboard quarters, one thread's PC gate and the ring's
acknowledge gate, each 18 to 26 ps early already at the tree stage. The
builder hangs a gate high enough to balance a deep branch, and a small
branch (gate, BUFx12f root, flops) is shorter. The late end was two plain
leaves of 13 and 18 flops, +23 to +25 ps.

The tree stage of the 900 MHz part now balances them with the trees
estimated on placement: a gated branch more than 15 ps before the mean gets
a BUFx2 in front of its gate (ten gates), a plain leaf more than 15 ps after
it is sized up (seven leaves). On the routed layouts that followed, the
registers lay within -17.8 and +20.1 ps of the mean.

Power. Three further changes, and three that were not kept, were laid out
and measured by the sign-off power check (``signoff run signoff/mccall_ifu.toml
--only power``); the breakdowns come from ``make power-breakdown``. All but
the last share one netlist, and the first three one placement.

.. list-table::
   :header-rows: 1

   * - Layout, 900 MHz
     - Workload power
     - Clock network
     - Combinational
     - Flow setup at SS
   * - Leaf balance (flow of ``386c666`` without the two rows below)
     - 48.12 mW
     - 2.44 mW
     - 5.80 mW
     - +61.3 ps
   * - And BUFx4 roots on the 41 gated branches that drive flops alone
     - 48.19 mW
     - 2.41 mW
     - 5.90 mW
     - +72.5 ps
   * - And the power round tried again when taken back (commit ``386c666``)
     - 48.06 mW
     - 2.41 mW
     - 5.77 mW
     - +72.5 ps
   * - Not kept: the same with a placement density of 0.7 in place of 0.6
     - 48.08 mW
     - ..
     - ..
     - +61.8 ps
   * - Not kept: the same with the slack beyond the aim given to area and power in timing-driven placement and setup repair
     - 48.29 mW
     - ..
     - ..
     - +58.7 ps
   * - Not kept: the flow of record on a netlist whose register enables synthesis built as clock gates
     - 49.11 mW
     - 3.40 mW
     - 5.89 mW
     - +62.2 ps

In the second layout the repair took the ECO stage's power round back whole
(its 5,229 size changes left three endpoints under the 60 ps aim), so the logic kept every upsize of the repair rounds and took 0.09 mW
more; the smaller roots had still cut the clock network by 0.03 mW. The ECO
stage now tries such a round again 10 ps higher, which on the same routed
design kept 5,841 size and threshold changes at a 70 ps aim. The denser
placement shortened the routed wire by about 5% without a gain in power.
Synthesis was also tried with a power weight and the workload's port
activity: it came out 96 to 111 ps short of the clock at synthesis, and was
not laid out; higher synthesis effort gave the same netlist.

The last row took on the largest ungated load, about 600 flops on ``clk``
whose enable is a data mux in front of the scan flop (0.94 mW of clock pin
and leaf power on the workload). Synthesis turned every register enable
into an ICGx1 gate (168 gates over 938 flops, about 1,940 fewer cells), and
the scan swap joined each new gate's test enable to ``scan_en``. The layout
met the flow's aims, and the scan shift and four-state reset simulations
passed on it, but the workload took 1.05 mW more. Of the 168 gates, 128
pass more than 90% of the clock edges that reach them: the issue payload
and operands, the thread PCs, the register file's write and landed data,
the return data and the fetch queue head load in nearly every cycle. The
clock pin power of the ungated flops fell by 0.64 mW and that of the gated
flops rose by 0.62 mW, while the gates and about 160 more tree buffers
added 0.99 mW to the clock network. Only 22 gates stay closed: the refill
request address and the miss beat counters on ``clk`` (36 flops, at most
about 0.05 mW) and ring and TAP registers on their slow clocks; 18 more
sit behind RTL gates that the workload does not open. Groups that load in
nearly every cycle are what the specification leaves ungated ("Clock
gates"), so the setting was not kept. This layout was built by ``make
final THREADS=8`` from commit ``78ba10f`` with those two changes
uncommitted, and measured by ``signoff run signoff/mccall_ifu.toml --only
power,slack,clocks``, which passed its three checks:

.. code-block:: text

   PASS  clocks       44 of 44 items passed
   figures: power_mw=49.108 period_ns=1.111 setup_slack_ns=0.068069 hold_slack_ns=0.008226
   port_skew/func/SS/clk 0.023816 ns (at most 0.05555), u_backend.u_slot0.r1_reads_q[0]$_SDFF_PP0_/CLK at 0.3203, mean 0.3441

The flow of commit ``386c666`` is the flow of record for the 900 MHz part; its 1.0 GHz
grade (and that of commit ``ed96c01``) rebuilds byte for byte as release 1.6's (the grade's base checksums,
``tclsh scripts/check_base.tcl eco/release_1_6_1000.sha256
build/grade_1000/flow``: BASE PASS), since the new tree steps are the
900 MHz part's settings alone and its power round was not taken back.

The workload power goal stays missed by 0.06 mW, after the three attempts
that ``signoff/pending`` names and the trials that were not kept. Against release 1.4 (47.96 mW) the repairs
cost about 0.08 mW in the flops (77 new flops and six gates, among them the
allocation order gate that opens in half the cycles) and about 0.05 mW in
the logic, mostly the windows' flush paths.

16 KB part
----------

The floorplan stage stopped on the repaired netlist because it planned the
budget of the netlist (cells, 8% for repair, the scan flops' growth, taps)
at 53% of the L and found 31,560 um2 against the 31,463 um2 that the part's
RTL freeze fixed. The requirements fix the outline at RTL freeze, not the
utilization of later netlists, and the final floorplan check holds 50 to
56%. The stage now plans the budget on the frozen L (53.2% for this
netlist) and stops only past 55%. The part's layout is on its frozen
outline, pins and the 50 um bump array: 54.1% of the L with the spares,
53.7% without, at the final floorplan check.

Runs
----

1.0 GHz grade. ``make signoff GRADE=1000 SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=7`` on a clean checkout of commit ``19a975c`` with an empty
build folder gave SIGNOFF PASS on ``mccall_ifu_1000`` (28 passed; record
not applicable in a recording run, whose figures are now those of
``runs/signoff.csv``):

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  goals        8 of 8 items passed
   figures: synth_cells=43649 power_mw=49.701 period_ns=1 setup_slack_ns=0.061317
      hold_slack_ns=0.007757 power_scaled_memories_mw=53.713
   drop/VDD 1.2287 % (at most 2.4), drop/VSS 1.5469 % (at most 2.4)
   port_skew/func/SS/clk 0.016092 ns, u_frontend.bank[0].u_cache.request_pending at 0.3494, mean 0.3333
   SIGNOFF PASS mccall_ifu_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

900 MHz part, first layout. On the layout of commit ``19a975c`` (``make
final THREADS=8`` on a clean checkout), ``signoff run
signoff/mccall_ifu.toml --only power,slack,clocks`` passed its three checks
but missed two goals of the configuration:

.. code-block:: text

   figures: power_mw=48.078 period_ns=1.111 setup_slack_ns=0.067238 hold_slack_ns=0.007852
   port_skew/func/SS/clk 0.027722 ns (at most 0.05555), u_frontend.bank[0].u_cache.u_allocation.refused[1] at 0.2947, mean 0.3224

900 MHz part, whole run. On a clean checkout of commit ``5d3115b`` with
an empty build folder, ``make final THREADS=8`` built the layout; the
checkout then took commit ``4a4633f``, which adds ``signoff/pending`` and
changes no input of the flow, and ``make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_THREADS=7`` (flow of ``386c666``) reused the layout and
gave SIGNOFF OPEN on ``mccall_ifu``: 27 checks passed and the
goals check is open on the workload power alone, which ``signoff/pending``
lists. The views and every own check passed on the same files; the figures
are now those of ``runs/signoff.csv``. Commit ``ed96c01`` rebuilds its final
netlist, DEF and GDS byte for byte (``eco/release_1_6_900.sha256``, BASE
PASS).

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       44 of 44 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        5 of 6 items passed
   goals power_mw fail | 48.06 (at most 48)
   goals setup_slack_ns pass | 0.065723 (at least 0.055)
   goals port_skew_ns pass | 0.019845 (at most 0.025)
   port_skew/func/SS/clk 0.019845 ns, u_ring.u_regs.thread_en_q[0] at 0.3422, mean 0.3224; 0 of 2299 port registers over
   port_skew/func/FF/clk 0.017759 ns, u_frontend.u_refill.beat_data[66] at 0.1843, mean 0.1666
   drop/VDD 1.2549 % (at most 2.4), drop/VSS 1.4374 % (at most 2.4)
   figures: synth_cells=43830 power_mw=48.06 period_ns=1.111 setup_slack_ns=0.065723 hold_slack_ns=0.008577
   SIGNOFF OPEN mccall_ifu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
   SLVT PASS: 530 of 52351 standard cells are SLVT (1.01%, limit 28%)
   IR MBIST PASS: VSS worst drop 12.60 mV, 2.00% of 0.63 V at the slow corner (limit 3.0%), 62.30 mW from 6 bump sites
   PASS utilization: 53.8% of the L core (25544.2 um2) ... 53.4% without the spares
   INPUT HOLD CELLS PASS: 708 cells listed, bar +50.0 ps of setup, 0 named under it

The power figure is that of the trial layout with the same flow (48.06 mW),
so the layout of record is the best of the attempts above.

16 KB part. ``make signoff PART=16k SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=6`` on a clean checkout of commit ``b0f88d4`` with an empty
build folder gave SIGNOFF PASS on ``mccall_ifu_16k`` (28 passed), and the
views and every own check passed; its figures are now those of
``runs/signoff.csv``. Commits ``4a4633f`` and ``ed96c01`` rebuild its final
netlist, DEF and GDS byte for byte (``eco/release_1_6_16k.sha256``, BASE PASS).

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  mutants      2 of 2 items passed
         survivor 2 (all), 27 (all), 97 (control): rtl/ifu_fe_allocation.v, bank_16k[1]
   PASS  clocks       44 of 44 items passed
   PASS  goals        3 of 3 items passed
   figures: synth_cells=45805 die_area_um2=42909 power_mw=60.715 period_ns=1.111
      setup_slack_ns=0.070078 hold_slack_ns=0.008268
   drop/VDD 0.98829 % (at most 2.4), drop/VSS 1.5946 % (at most 2.4)
   port_skew/func/SS/clk 0.023147 ns, u_ifu.u_frontend.bank_16k[1].u_cache.request_pending at 0.3583, mean 0.3351
   SIGNOFF PASS mccall_ifu_16k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   IR MBIST PASS: VSS worst drop 14.90 mV, 2.37% of 0.63 V at the slow corner (limit 3.0%), 77.50 mW from 6 bump sites
   PASS utilization: 54.1% of the L core (31462.9 um2): cells and taps 8559.2 um2 with 121.3 um2 of spares,
      macros 8456.7 um2, plan 53%; 53.7% without the spares
   INPUT HOLD CELLS PASS: 427 cells listed, bar +50.0 ps of setup, 0 named under it

The final floorplan check prints the 53% of its own plan; the stage planned
this netlist at 53.2% of the frozen L.

16 KB part, release run. ``make signoff PART=16k SIGNOFF_FLAGS=--release
THREADS=8 SIGNOFF_THREADS=6`` on a clean checkout of commit ``4e7a47c`` with
an empty build folder rebuilt the same final files (BASE PASS against
``eco/release_1_6_16k.sha256``) and gave SIGNOFF PASS, with the record
check against ``runs/signoff.csv`` passing (22 of 22); the views and every
own check passed. It took 124 minutes.

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 6839 s
   PASS  sdc          40 of 40 items passed, 6841 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mccall_ifu_16k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not met
------------------

* The 900 MHz part is not signed off: its workload power is 48.06 mW
  against the 48.0 mW goal after three attempts (``signoff/pending``).
* No run with ``--release`` on the 1.0 GHz grade or the 900 MHz part: each
  recording run renews ``runs/signoff.csv``, and only the 16 KB part had a
  release run on top of it.
* The trials that were not kept ran on settings that are not committed;
  the section "900 MHz part" describes each. The trial with clock gates
  from synthesis ran the power, slack and clocks checks of the sign-off
  command, the scan shift and reset simulations and the equivalence proof
  of its synthesized netlist, and no other check.
