McCall-IFU design review
========================

The plan was reviewed twice before design work, the clock-gate plan of
release 1.1 once before its RTL, the spare-cell and decap plan of
release 1.2 once before its layout, the CTRL metal-only change of
release 1.3 once on its patched layout, the planned clock tree of
release 1.4 once before its trial layouts were judged, and the 1.0 GHz
speed grade of release 1.5 once before its trials, and the 16 KB part once
before its RTL. Each review worked concrete
cases through it and kept only the faults that a case could show. Every fault
is listed below with its failing case, its severity, the fix now in
*McCall-IFU specification* and *McCall-IFU interface* (or the reason for
none), and the run that covers it. Bench runs are named by their plusargs and
layout runs by their make target. Their results are kept with the runs.

Severity is high for wrong results, a hang or a lost transfer in a case that
the block must handle, medium for a missed target, a lost cycle on a common
path or a gap that leaves the outcome open, and low for a corner that the
design tolerates.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A wrong-path ``mul a0`` selected in the redirect cycle kept a0 busy
       until it returned, so the corrected path's ``addi a0`` issued 10 to
       12 cycles after the redirect, or 40 and more behind a divide or a
       load miss.
     - High
     - Completion is in order within each thread. The cluster redirects with
       or after the causing op's return and discards every younger op
       without returning it. The flush clears the thread's busy bits and op
       count.
     - ``+test=redirect`` with wrong-path ops that write the corrected
       path's sources and long-latency wrong-path ops
   * - 2
     - With a two-bit epoch, a load that missed for 100 cycles outlived four
       unpredicted jumps and returned with an epoch equal to the current
       one, writing a wrong-path value.
     - High
     - As in 1, no old op survives a redirect in the cluster. Old-epoch ops
       reach the port at most three cycles after the redirect and new ones
       no earlier than eight, so one epoch bit per thread is enough.
     - ``+test=redirect`` with back-to-back redirects of one thread and a
       cluster-model assertion that no old-epoch op returns
   * - 3
     - A miss on line X was taken by L2, ``rst_n`` fell, the reset PC missed
       line Y in the same bank, and X's beats came back with the same id and
       were installed as Y.
     - High
     - The response carries the line address. Beats that match no
       outstanding miss of their bank are taken and dropped.
     - ``+test=reset_core`` with a refill outstanding at the reset and a
       miss to the same bank in the first cycle after it
   * - 4
     - With ``l2_req_ready`` registered, valid stayed high for a cycle after
       the request was taken, so an L2 that accepts back to back took the
       request twice and sent eight beats.
     - High
     - ``l2_req_ready`` acts on the request register's hold logic in the
       cycle in which it arrives, within the 555 ps refill budget. It is the
       one input not registered at the edge.
     - ``+test=miss`` with ready high back to back, toggling and held low,
       and an assertion on duplicate requests
   * - 5
     - The flush cycle emptied F0 and still used the old window count, so the
       new PC reached F0 a cycle late. The latency was nine cycles, and
       eleven with two closure registers.
     - Medium
     - In the flush cycle F0 takes the PC from the redirect register, with
       the thread ranked first and counted as empty.
     - ``+test=redirect``, which reports ``redirect_cycles`` against the
       limit of ten
   * - 6
     - The BTB macro has no write mask and the old counter and target were on
       no port, so training needed a read before the write or wrote a wrong
       word.
     - Medium
     - The issue port carries the BTB hit, counter and predicted target, and
       the redirect port returns them with the outcome. Training writes the
       whole entry in one cycle.
     - ``+test=random +seed=1``, ``+seed=2`` and ``+test=workload``, with
       taken, not-taken and aliasing branches of two threads
   * - 7
     - The busy bit cleared a cycle after the write was already in the macro,
       so no read ever matched the bypass, its mutants could not be caught,
       and each dependence cost an extra cycle.
     - Medium
     - A register whose return is in the writeback port register counts as
       free, the macros are written one edge later, and the bypass serves the
       read sampled at the write's edge.
     - ``+test=random`` with a directed case that hits the bypass on both
       ports, and the bypass mutants in ``signoff``
   * - 8
     - Eight register file macros in one row take 66.9 um of the 78.75 um
       notch edge, which leaves about 3 um per pin channel for 416 pins and
       the wrappers' muxes.
     - Medium
     - Two rows of two pairs, 47 x 62 um, with 6.78 um pin channels and a
       6 um row channel.
     - ``floorplan``, and routing congestion over the register file in
       ``place``
   * - 9
     - The IR budget used the block's average, but the south arm carries
       20 mW of register file in 29% of the area, about 3.9 W/mm2 with its
       logic, fed only from its own bumps and from the west.
     - Medium
     - The drop is budgeted per 50 um bump cell, each bump lands on a via
       array, M8 and M9 are widened over the south arm, the register file is
       spread over two rows, and the first grid is checked for static drop.
     - ``pdn`` (static drop on the first grid) and the IR check of
       ``signoff``
   * - 10
     - Done and the fail bits crossed to TCK separately, so a fail bit set at
       the edge that raised done could be captured as a pass.
     - Low
     - Done rises at least 64 core cycles after the last fail bit update.
     - ``+test=mbist_stuck`` with the stuck bit at the last address of the
       deepest macro
   * - 11
     - One active thread with independent ops issues one op per cycle, not
       two.
     - Low
     - None. The requirements describe issue as checking the four thread
       heads and picking two, so one op per thread and cycle is the design.
       The throughput figure is stated for four threads.
     - ``+test=workload`` (four threads, ``issue_ipc``). No run is assigned
       yet to the one-thread case.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A branch returns in cycle *w* and its redirect comes in *w* + 2. A
       younger wrong-path op that returns in *w* + 1 writes its rd, and the
       corrected path reads the wrong-path value.
     - High
     - From the return of a redirecting op up to and including the cycle of
       its redirect, the cluster returns no younger op of that thread. The
       bench's cluster model asserts it.
     - ``+test=redirect``, ``+test=review``
   * - 13
     - A BTB entry's partial tag matches a non-branch op at an aliasing
       address, fetch follows the stored target, and nothing corrects the
       thread.
     - High
     - The cluster redirects any non-branch op issued with predicted taken to
       the next word and trains it not taken.
     - ``+test=review`` with aliasing addresses
   * - 14
     - With TCK stopped and ``trst_n`` low at power-up, the TAP flip-flops
       start at random. A start bit that comes up high starts MBIST, and
       after a core reset the synchroniser sees it rise again and restarts
       the run. A TAP that comes up in Exit1-DR, Pause-DR, Exit2-DR or
       Update-DR with ``MBIST_CTRL`` selected and data bit 1 sets the start
       bit on the Update-DR of the first TMS-high walk after a core reset,
       and starts a run in functional use.
     - High
     - ``trst_n`` stays synchronous, as the requirements ask, a stated
       difference from IEEE 1149.1. The core counts updates of
       ``MBIST_CTRL`` from its own reset on: an update with the start bit 0
       arms the controller, one with 1 starts a run if armed, and updates
       during a run are ignored. A TMS-high walk from any state passes at
       most one Update-DR before Test-Logic-Reset, so no power-up state
       starts a run.
     - ``+test=reset_tap +then=tap_power_up``, and random start states on
       the netlists
   * - 15
     - A miss is outstanding at a core reset and the same line misses again
       after it. The old and new beats both match the new miss, and taken in
       arrival order they fill the line's rows wrongly.
     - High
     - The response carries its beat number (``l2_rsp_beat``) and beats are
       written by number. The L2 side also drops this port's requests on
       ``rst_n``.
     - ``+test=reset_core``, ``+test=review``
   * - 16
     - Fetch select did not check queue space, and flushed entries kept their
       slots. Four threads flushed close together overflow the 16-entry fetch
       queue.
     - High
     - Fetch select also requires room for all instructions in F1 and F2
       plus the new fetches, counting invalidated entries as occupied.
     - ``+test=review``, ``+test=random``
   * - 17
     - The plan did not say whether a core reset also resets the execution
       cluster. An op issued before the reset and returned after it would
       clear a busy bit or write a register of the restarted thread.
     - Medium
     - ``rst_n`` resets the cluster with the IFU (epochs and ops in flight),
       and no op issued before a core reset returns after it.
     - ``+test=reset_core``

Review of the clock-gate plan (release 1.1)
-------------------------------------------

The review got the requirements, the specification with its new section
"Clock gates" and the interface, and worked enable timing at SS, hold at FF,
scan shift and capture, MBIST, reset, a flush in the cycle in which a gate
closes, and the power figures through the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The F1 PC bits were to be gated by "a fetch candidate in the bank",
       which misses the fetch that a flush starts. With one thread enabled
       and a flush into the other bank one cycle after its last fetch, no
       candidate opens the gate, F1 compares the new set's tags against the
       stale PC, hits, and fetches the stale instructions as new-epoch ops.
     - High
     - The F1 PC bits stay clocked in every cycle. No register that loaded
       in every cycle is gated under a valid bit, so that every register
       takes the same value in every cycle as in release 1.0.
     - ``make equivalence-1.0``: the synthesized 1.1 netlist proved equal to
       the release 1.0 RTL at every output and memory pin (seen to fail on
       a thread PC gate without its flush term);
       ``+test=redirect``
   * - 19
     - The 48.0 mW goal does not follow from the plan's own figures. About
       1,500 flops at 1.48 uW, with the pop and fetch groups open in at
       least half of the cycles at two ops a cycle, save about 1.5 mW and at
       best 1.9 mW, against the 2.06 mW needed.
     - Medium
     - The plan gives the estimate and says that the goal may be missed by a
       few tenths of a milliwatt. The LRU bits are gated too (see 23). The
       first layout read 48.19 mW. Gates on the scoreboard and delay cells
       for hold repair followed, and the whole run read 47.95 mW.
     - Sign-off power check with ``make power-breakdown``, and
       ``make gate-activity`` for each gate's open rate
   * - 20
     - The issue select's pop enables eight gates (head copy, read pointer)
       with no budget. At the gate it must arrive 70 to 140 ps earlier than
       at the hold muxes of release 1.0, on the path that the requirements
       name as the block's risk.
     - Medium
     - The plan states the budget, the enable paths are a group of their
       own in the path report, and a gate whose enable misses is taken off
       rather than constrained more loosely. In the whole run no pop-driven
       enable is the group's worst path, which is +125.8 ps at SS.
     - ``make paths`` (group ``to_clock_gate_enable``), sign-off ``slack``
   * - 21
     - The MBIST gate was unspecified. If "run active" ended with the last
       march read, the last two fail pulses and the 64-cycle done delay
       would be lost, and done would never rise.
     - Medium
     - The controller's gate is open from the start until done is set.
     - ``+test=mbist`` and ``+test=mbist_stuck`` on the RTL and, in sign-off
       ``gatesim``, on the final netlist
   * - 22
     - Enables from ports shorten the inside budgets: about 300 to 350 ps
       for ``l2_rsp_valid`` and 390 to 440 ps for ``redir_valid``, and the
       interface's statement that every input but ``l2_req_ready`` is
       registered at the edge no longer held.
     - Low
     - The interface and the integration notes say that these valid bits
       end at gate enables, and the plan gives their budgets.
     - ``make paths``, the timing views' input checks
   * - 23
     - The cost rule left out the gate's own leaf share (0.39 uW), so a
       group of four flops open in 90% of the cycles loses power. The LRU
       bits, excluded as loading in nearly every cycle, change in about half
       of them.
     - Low
     - The rule charges the gate 0.70 uW and asks for five flops. The LRU
       bits are gated per bank by a lookup or a fill, both from flip-flops.
     - ``make power-breakdown`` (per-gate power), ``make gate-activity``
   * - 24
     - The ring access response gate can never open in capture, since
       ``test_mode`` holds the ring crossing idle, so the ring read mux
       cannot be observed in capture.
     - Low
     - The gate also opens on ``test_mode``, and the fields keep the hold
       mux of release 1.0, so that they stay clocked and timed in capture
       (without it the placement gate found 66 unconstrained endpoints
       there). Capture then loads them with their own value, as release 1.0
       did, so the read mux is no more observable than before. Loading the
       read data in capture would add a crossing from the ring's address
       register, which capture must not depend on. No ATPG is run in this
       project, so the read mux's coverage is not measured.
     - ``make ci-flow`` (the capture mode's gate), sign-off ``constrained``
       and ``crossings``, ``make equivalence-1.0``

Review of the spare-cell and decap plan (release 1.2)
-----------------------------------------------------

The review got the requirements, the specification with its new section
"Spare cells and decaps", the flow scripts that carry it out and the routed
database of release 1.1. It rebuilt a layout with the spares from release
1.1's scan-swapped database and worked each case on it. The flow changed
while it worked, so some findings were already fixed when they came in.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The scan description counted the spare flops among those that the
       chains must hold and stopped (``the chains hold 10870 of 10943 scan
       flops``), so ``make views`` and scan-sim could not run.
     - High
     - The description leaves the ``spare_*`` flops out, and the plan says
       so.
     - ``make views`` and ``make scan-sim`` in the whole run of
       ``e392cd4`` and the release run
   * - 26
     - The plan counted only the spares' leakage (0.1 uW) against a goal
       met by 0.049 mW, while a moved layout had shifted release 1.1's
       power by 0.05 to 0.13 mW. The first whole layout with spares read
       48.30 mW.
     - Medium
     - Power is measured on every trial layout and on the whole run. The
       tree that cost 0.29 mW is now built without the data paths: 47.75 mW
       (record ``spares_decaps.rst``).
     - sign-off ``power`` and ``goals`` in the whole and release runs
   * - 27
     - The 20 um reach holds only for the kinds in both mixes. NAND3, NOR3,
       AOI21 and OAI21 sit in the 20 control clusters alone, and 28,707 of
       50,071 cells lie over 20 um from one (65.7 um at most). An RVT
       NAND2x1 detour costs about 77 ps at 20 um and 232 ps at 65 um at SS,
       more than the slack of 172 endpoints, ``return0_data_q`` among them.
     - Medium
     - Release 1.4 puts NAND3, NOR3, AOI21 and OAI21 into the datapath mix
       as well, so every cluster carries each gate kind (836 cells,
       105.7 um2). The spare list holds the reach of each kind to 20 um
       (``reach_by_kind``) and the room for another CTRL-sized change by
       the issue select and the ring registers (``capacity``).
     - The spare list after ``make final THREADS=4`` on commit ``d6fb55e``:
       17.56 um for every kind, and the CTRL change fits by both units
   * - 28
     - Using a spare breaks the project's own checks: moving a spare flop's
       clock onto a leaf fails ``spare_flops`` in the floorplan check and
       ``pins`` in the spare list, the disconnection first stops on the
       dont_touch tie net (ODB-0372), and a flop outside the chains
       contradicts the specification's Scan section.
     - Medium
     - The integration notes give the steps: clear dont_touch on the cell
       and the tie net, set it again on the tie net, and put a used flop on
       ``scan_en`` and into a chain, or list it as a scan coverage hole.
       The spare list and the floorplan check read the change's list of
       used spares (``eco/ctrl/spares.tsv``) and hold every listed spare to
       its listed wiring and every other spare to its ties.
     - ``make check-spare-used-case`` for gates. No case uses a flop, so
       that part is open until the first metal-only change
   * - 29
     - A new flop hung on the nearest leaf is clocked by a gated branch in
       33 of 50 clusters and by ``ring_clk`` in 2. The nearest ungated
       ``clk`` sink can be 37.3 um away, where the new flop's clock comes
       17 ps after the leaf's other sinks at FF.
     - Low
     - The integration notes require an ungated ``clk`` leaf, or the branch
       of the gate whose enable the new bit needs, and a hold check at FF
       with spare buffers for repair.
     - The first metal-only change's sign-off
   * - 30
     - Cells that later stages add fell outside the reach: 13 cells over 20
       um from every site, 22.3 um at most, at the redirect port's buffers.
     - Low
     - Sites are planned for 18 um, with every pin counted at its nearest
       free point (commit ``dfa1f75``).
     - The spare list's ``reach`` check: 18.06 um in the whole run
   * - 31
     - A site with no flop within 20 um takes the control mix (0 is at
       least 30% of 0), so cluster 46 in the empty east margin is a control
       cluster, and two clusters are the nearest site of only 2 and 18
       cells.
     - Low
     - Release 1.4 gives the control mix only to a site with at least 50
       control flops within 20 um that are at least 30% of the flops there.
       Eight sites that the old rule made control, those in the empty
       margins among them, now take the datapath mix (14 control and 38
       datapath clusters).
     - The placement log's count of flops for each site in
       ``make final THREADS=4`` on commit ``d6fb55e``
   * - 32
     - The plan's text disagreed with the flow: plain fillers go in before
       routing with the decaps, the tie nets route on M2 to M4 (up to 13.2
       um), and the flow made 52 or 53 clusters, not 50.
     - Low
     - The specification now states the fill order, the tie wiring and the
       measured clusters.
     - The spare list in the whole run (52 clusters, 784 cells)

Review of the CTRL metal-only change (release 1.3)
--------------------------------------------------

The review got the requirements, the specification with its new section
"Metal-only change: the CTRL register", the interface's section "Register
ring", the patch lists, the RTL patch, the sign-off configuration and the
built base and patched layouts. It worked the patch's setup at SS and hold at
FF, shift, a CTRL change under traffic, a core reset during a CTRL write,
scan, the frozen check and power, and read sign-off's equiv and rtl results
on the same final layout, which pass. Both layouts were timed
with the flow's constraints and extraction as the patch's load stage times
them, the base was rebuilt with four threads, and the bench, the scan
description, the shift simulation and sign-off's frozen, crossings and slack
checks were run on the release 1.3 sources and layout. Each fix below is
made in release 1.3, and the last column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The [frozen] table lists M1 to M7 and V1 to V6 under ``layers``,
       which the check holds unchanged. Sign-off's frozen check therefore
       fails on the layers that the patch must change (57 changes on M1, 66
       on M2, 65 on M3, 51 on M4 and 7, 3 and 3 on M5 to M7), while M8, M9,
       V7, V8 and Pad, which the plan holds, stand in no entry, so a change
       to the grid or the bump layers would pass. The ``spare_*`` exception
       only excused the cuts of tie nets (9 changes on M1 to M3, 3 on M4),
       and it would also pass a moved or removed unused spare. The patch's
       own layer report leaves M1 out of the changed layers, because it
       counts a via on its cut layer alone, although each of the 57 new
       VIA12 puts an M1 enclosure on a pin.
     - Medium
     - ``layers`` names M8, M9, V7, V8 and Pad. The table also keeps the
       netlist and the clock tree, so ``except`` names exactly the used
       spares and the cells whose pins move, and nothing else may change.
       The layer report counts each via on its cut layer and on the metal
       of its enclosures, which puts M1 among the changed layers.
     - Sign-off frozen in the release run (it failed as configured on
       commit ``dbb5518``); the patch stage's layer report
   * - 34
     - The plan gives 84 to 160 ps of slack through each thread's issue
       gate and 40 to 80 ps for a spare gate 10 to 20 um away, and concludes
       that SINGLE_ISSUE adds no gate after the late picks. At SS the worst
       moved pin of each thread falls from 157 to 235 ps of slack to 28 to
       44 ps (thread 2 from 157.4 to 27.5 ps at ``remap6596/C``, thread 0
       from 234.9 to 38.6 ps at ``remap6157/B``), and the port 1 valid from
       137.9 to 36.8 ps. Each spare gate with its detour costs 30 to 67 ps,
       within row 27's estimate (the OAI22 of thread 2, about 10 um each
       way, 37 ps). The rest comes from the first-pick term, which depends
       on the readiness of every other thread: ``_30607_`` arrives at 925 ps
       against 799 ps for the not-ready input that it joins. The patch now
       sets the block's worst setup path, 27.5 ps against 38.4 ps in the
       base with the flow's extraction.
     - Low
     - The plan gives the measured slacks and says that the first-pick
       terms are as late as the picks. The patch stays as it is, since
       every path keeps positive slack.
     - The patch stage's path report; sign-off slack in the release run.
       On commit ``dbb5518`` it passed at +39.8 ps setup, on the same
       thread 2 path, against +41.8 ps for release 1.2, and +12.6 ps hold
   * - 35
     - The patch leaves the testbench as it was, and ``+test=reset_ring``
       still expects address 0x05 to be unmapped. On the release 1.3 RTL
       it stops at cycle 4332 with ``ring: read of 0x05 answered with error
       0, expected 1``, so sign-off's bench check fails.
     - Medium
     - The patch also changes the bench: 0x05 reads as CTRL without error,
       and 0x06 takes the unmapped case.
     - ``+test=reset_ring +then=ctrl_ring`` in sign-off's bench
   * - 36
     - No bench run writes CTRL and the reference model has no CTRL, so
       both bits stay 0 in every run. What the interface promises for a
       change under traffic (effect from the next select or F0, no op lost,
       repeated or reordered, ``iss1_valid`` low, BTB fields as for a miss,
       read back, cleared by a core reset) is not checked, and any mutant
       that acts only with a bit set survives every run, for example
       ``issued`` keeping the port 1 pick or the port 1 slot's enable tied
       high.
     - Medium
     - Four tests join existing runs with ``+then``: ``ctrl_ring`` after
       ``reset_ring`` (reset value, reserved bits, read-back, kept by a ring
       reset, cleared by a core reset, a core reset overtaking a CTRL
       write), ``single_issue`` after ``reset_tap`` (the workload with the
       bit set), ``no_predict`` after ``redirect`` (the workload with
       predictions off, then on again) and ``ctrl_toggle`` after both random
       runs (each bit set and cleared while all four threads issue). The
       bench follows CTRL bit by bit between a write's request and its
       response and checks the ports in every run. The ISA reference model
       takes no CTRL, since CTRL changes no result.
     - Sign-off bench, coverage and mutants in the release run. CTRL faults
       planted in copies of the RTL (a bit ignored or stuck at 1, the port 1
       pick kept) each failed at least one run
   * - 37
     - The interface says that once the write's response has left on
       ``ring_out``, every op on the issue ports follows the new value. A
       predicted-taken branch whose F0 falls in the access cycle waits in
       its window behind a load that the cluster holds for 100 cycles. The
       response leaves two to three ring cycles (18 to 27 core cycles) after
       the access, and the branch issues about 75 cycles later with
       ``issN_btb_hit`` and ``issN_pred_taken`` set. The same paragraph puts
       ops selected up to the access cycle on their port at most two cycles
       later, while an op selected in cycle *s* is on its port in *s* + 3.
     - Medium
     - The interface now says that groups whose F0 came up to the access
       cycle keep their prediction and BTB fields until they issue, with no
       bound in cycles, and gives three cycles for ops already selected.
     - The bench's NO_PREDICT check, which reads the BTB fields per fetch
       group, in every run
   * - 38
     - The plan's table of parts gives each thread's issue 8 gates and 10
       moved pins and address 0x05 16 gates and 5 moved pins. The patch list
       has 7 gates and 12 pins, and 17 gates and 3 pins (the totals of 32
       and 19 agree). The 18 sinks of ``clknet_leaf_28_clk`` are 15 op count
       bits, bit 1 of the issue pointer, thread 0's head valid flop and bank
       1's cache read flag, not the op counts and the head valid alone.
     - Low
     - The plan's table and its list of the leaf's sinks are corrected.
     - None; the table is checked against the patch list by reading only
   * - 39
     - The checks of used spares are still seen to fail on gates only. The
       case list holds no flop, so a used flop off its listed clock, scan
       enable or chain has never been shown to fail the spare list or the
       floorplan check, which row 28 left open until the first metal-only
       change.
     - Low
     - The case lists a spare flop left on its ties. Both checks fail on it,
       and the floorplan check also on ``scan_flops`` and ``scan_chains``,
       since a used flop counts as a functional flop. A listed flop with one
       pin off its listed net has no case of its own; the gate case covers
       that rule.
     - ``make check-spare-used-case``

Review of the planned clock tree (release 1.4)
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - Each macro's buffer is fed from the nearest leaf buffer, and the plan's
       sink table counts leaves below gates and on the port tree among them. A
       macro fed below a gate stops whenever the gate closes: a BTB macro fed
       below a BTB valid gate fails March C- in MBIST, where fetch is idle, and a
       cache data macro fed below an align gate misses its refill writes while
       its bank waits on a miss. In the first trial layout six macros were fed
       beside leaves of the port tree.
     - High
     - The macro buffers are placed right after the main tree is built, before
       the port tree exists, and the search for a leaf passes buffers only, never
       a gate. The specification says so.
     - The clock tree stage's log names each macro's feed (``clkbuf_leaf_*_clk``
       only); ``+test=mbist`` and ``+test=workload`` on the final netlist in
       sign-off ``gatesim``
   * - 41
     - With the 5% derates on about 140 to 250 ps of clock path below the port
       tree's root, a skew measured from the latest late arrival to the earliest
       early arrival reaches 32 to 43 ps at SS, over the 30 ps target and the 25
       ps aim, and the plan did not say which measure the targets apply to.
     - Medium
     - The targets apply to the clocks check's figure: the farthest arrival of
       a register on a port path from the mean arrival of all registers, each
       taken midway between early and late, at each corner. The derates move
       early and late apart by the same share on every register and leave
       that figure as it is. The check counts every register on a port path,
       ``rst_n``'s included (2,226 registers), not only the port tree's 703,
       which the first whole run showed (row 52). The release record gives the
       check's figure at SS and FF.
     - Sign-off ``clocks`` (``port_skew_ns``) in the release run; ``make
       check-clocks``
   * - 42
     - Input delay 0 at the minimum, capture register on the port tree, common
       clock path only the root: about 17 ps of OCV at FF, and a short input path
       needs about 16 to 36 ps of hold delay there. A delay cell costs about three
       times that at SS, so the writeback path's 435 ps inside the block shrinks to
       265 to 330 ps, and the plan's budgets carried neither term. Balancing the
       port tree for the smallest offset at either corner left it late at FF,
       where each picosecond costs about three at SS.
     - Medium
     - The port root's size is chosen for the fast offset counted twice and the
       slow one once, and the root is padded only when the tree is early at FF.
       The flow's hold margins fall from 15 to 10 ps (8 ps at the route stage),
       since the flow's hold stood within 2.5 ps of sign-off's in release 1.3. The
       budgets carry both terms, and the release record names every hold delay
       cell on a writeback, redirect or refill input path with its setup slack.
     - ``make input-hold-cells`` and ``make paths`` on the release run
   * - 43
     - The budget reference differs by corner (about 360 ps at SS and 190 ps at
       FF); one latency for both would time FF hold 170 ps late or SS setup 170 ps
       early.
     - Low
     - None needed in the constraints, which take the reference at each corner
       from the clock pin of the register nearest the mean
       (``-reference_pin``). The specification now says so.
     - Sign-off ``sdc`` and ``slack`` at SS and FF
   * - 44
     - Paths between the port tree and the main tree share only the root, so
       the derates take 25 to 33 ps of their setup at SS (the writeback capture
       registers to the issue select, the macros to the issue registers) and add
       hold need to the short transfers at FF. A port tree fed through its own
       padding chain shares nothing below the pin.
     - Medium
     - The port tree hangs on the main root buffer's output, beside it, with no
       padding in the trial layouts; the root buffer's delay is common to every
       path between the trees.
     - ``make paths`` (in-to-reg, reg-to-reg, macro-to-reg) at SS and FF in the
       release run
   * - 45
     - The port tree's root, padding and about 45 buffers clock in every cycle,
       about 0.1 mW over the plan's 2.4 mW of clock network, which puts the
       workload over the 48.0 mW goal from release 1.1's 47.95 mW.
     - Medium
     - No padding in the trial layouts (row 44), and the main tree's leaf bound
       keeps it at about 824 buffers. The clock network's power is measured in the
       release run against releases 1.2 and 1.3 (2.10 and 2.11 mW).
     - Sign-off ``power`` and ``goals``; ``make power-breakdown``
   * - 46
     - The skew bound's reason named 5% of the period (55.6 ps), while the
       targets are 30 ps and 25 ps.
     - Low
     - The reason now states the bound as the builder's own for each tree and
       gives the port tree's trial spread against the 25 ps aim.
     - None; text
   * - 47
     - The ring clock and TCK roots are padded to the mean arrival of ``clk``
       (about 290 ps of BUFx4 each), although every scan hop between domains has
       a lockup latch.
     - Low
     - No change. In shift the three clocks are timed together, and the
       functional paths between the domains (the ring handshake and the MBIST
       start and status) are timed too, not only the scan hops; the padding keeps
       hold buffers off them. The ring and TAP ports count from their own clocks'
       mean arrival.
     - Sign-off ``slack`` in shift at FF
   * - 48
     - Scan hops between a port-tree flop and a main-tree flop share only the
       root, so at FF each needs about 40 ps of hold delay that the plan does not
       count.
     - Low
     - No lockup latch, since both flops are on ``clk``. Hold repair in the
       flow times shift paths (``scan_en`` is left free there) and pads the hops
       that need it.
     - Sign-off ``slack`` in shift at FF; ``make scan-sim``
   * - 49
     - Whether both corners stay near the mean depends on how much later the
       port tree runs at FF than at SS, which the plan left as "a few
       picoseconds".
     - Low
     - The release record gives the port registers' mean against all
       registers' at each corner after routing.
     - Release record, from ``make check-clocks`` and sign-off ``clocks``
   * - 50
     - The enable window of the port valid gates was given as 300 to 440 ps,
       leaving out the gate's own delay, the tree below it and the OCV: about 235
       ps for ``l2_rsp_valid`` and 290 ps for ``redir_valid``.
     - Low
     - The specification gives the corrected windows. No path fails.
     - ``make paths``, gate enable group
   * - 51
     - The buffer count did not add up (825 + 45 + 25 left 5 for the ring
       clock, TCK and 14 macro buffers), and the port root may be a BUFx16f, which
       the builder's list does not hold.
     - Low
     - The expected count is about 930 by group. The port root is sized by the
       stage itself, not by the builder.
     - Clock buffer count in the release record
   * - 52
     - Found by the first whole run of the planned tree, not by the review:
       the clocks check counts every register that ``rst_n`` reaches through
       logic as a port register, and bank 0's ``miss_busy``, ``miss_error``
       and ``tag_write`` on the main tree sat 25.5 ps after the registers'
       mean at SS, over the 25 ps goal. Their leaf's siblings' input net also
       carried the 54 to 71 um wires to three west-arm macros' clock buffers.
     - Medium
     - A macro farther than 20 um from every ungated leaf is fed through a
       BUFx6f beside the leaf, which drives the long wire.
     - Sign-off ``clocks`` and ``goals`` in the release run

Review of the 1.0 GHz speed grade (release 1.5)
-----------------------------------------------

The review got the requirements, the specification with its new section
"1.0 GHz speed grade" and the interface document, and nothing else. It
worked the port budgets against the mean arrival at 1,000 ps, hold at FF
with the faster clock (the MBIST paths into the macros and the macros' own
pins included), the SLVT share and its leakage at the power corner, IR at
the larger loads, capture at speed through the scan flops, and the ring and
TAP crossings with the MBIST done timing. These held: same-edge hold, the
MBIST paths and the macro pins do not depend on the period; capture at
speed already times the scan mux inside every flop; the crossings' bound of
one core period stays safe behind two-flop synchronisers; and done, 64 core
cycles (64 ns) after the last fail-bit update, still comes more than three
TCK periods later. Each fix below is made in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - Hold repair that keeps 50 ps of setup can leave a hold miss with no
       outcome: an endpoint that setup repair leaves at +60 ps and that reads
       0 ps of hold at FF needs 10 ps there, about 30 ps at SS, so the delay
       is refused, the repair only warns and the stage goes on.
     - Medium
     - A second pass repairs the endpoints left short at any setup cost, and
       the ECO stage stops on any hold miss at FF. The flow logs the hold
       left after the first pass.
     - Flow log of each trial (``HOLD`` lines); sign-off ``slack`` at FF
       in the grade's release run; ``make input-hold-cells GRADE=1000``
   * - 54
     - The hold aim of 10 ps against the flow's optimism of up to 9.6 ps on
       input hold leaves 0.4 ps at sign-off, and the slow corner's reference
       register that sets the gap is picked again on the new layout.
     - Medium
     - The aim stays. The gap is measured on every trial layout of the
       grade (the flow's last hold against sign-off's) and kept in the trial
       record.
     - Trial record of the grade; sign-off ``slack`` at FF
   * - 55
     - The power window of release 1.4 (1,681 to 4,459 ns) would cover
       other cycles at 1,000 ps, and a window past the workload's end would
       read the cells about 2 mW low.
     - Medium
     - No fault: the window is the pair of times that the workload run
       prints, so it follows the period (1,514 to 4,013.5 ns in the grade's
       first trial). The specification says so.
     - Sign-off ``power`` note in the grade's runs
   * - 56
     - The diagnosis of the writeback over-repair did not add up: 25 ps of
       derates against the 17 ps in "Budgets", and 100 ps at SS against the
       192 ps of delay cells on the worst path.
     - Medium
     - The specification gives the measured need per writeback register
       (24.2 ps of derates, the shared root included), the inserted delay
       and the causes of the excess.
     - Record on flow and sign-off slack; ``make input-hold-cells
       GRADE=1000``
   * - 57
     - The grade's port budgets were not derived at 1,000 ps, the port tree
       offset was left out, and no document gave the minimum port delays.
     - Low
     - The specification gives the time inside the block for each group at
       1,000 ps, and the interface states minimum delays of 0 ps.
     - Sign-off ``slack``; ``make paths GRADE=1000``
   * - 58
     - ``rst_n`` falls from 444 to 400 ps under the 40% rule, against the
       plan's own reason for keeping the other budgets absolute.
     - Low
     - No change of the constraint, since the specification gives every port
       without a stated budget 40% of its clock. The interface and the
       integration notes state 400 ps for the grade.
     - Sign-off ``slack`` (``rst_n`` paths)
   * - 59
     - The plan carried release 1.4's hold figure over to a new layout and
       did not mark the macro paths as estimates.
     - Low
     - Hold is measured on the grade's layout, and the macro figures are
       marked as estimates of the typical-only views.
     - Release record of the grade
   * - 60
     - The memories take 36.0 mW, not 36.1; the power check reads the
       typical corner, not SS; and the plan kept the memories' power fixed at
       1 GHz without saying so.
     - Low
     - Corrected, and the assumption is stated with the scaled case (about
       53.3 mW, under the goal).
     - Sign-off ``power``; ``make power-breakdown GRADE=1000``
   * - 61
     - The IR statement covered only the workload, though MBIST at core
       speed stays the larger load (about 63.6 mW at 1.25 times).
     - Low
     - Both loads are stated, and ``make check-ir-mbist`` reads the
       grade's constraints.
     - Sign-off ``ir``; ``make check-ir-mbist GRADE=1000``
   * - 62
     - "The same scan chains and spare clusters" cannot hold for a layout
       built again from synthesis.
     - Low
     - The grade builds its chains and spares by the same rules and hands
       off its own scan description and spare list.
     - ``make check-floorplan-final``, ``make scan-sim`` and the spare list
       in ``make views``, all with ``GRADE=1000``
   * - 63
     - The port skew goal's reason did not apply, and there was no expected
       figure.
     - Low
     - The goal is release 1.4's 25 ps with its basis, and the expected
       figures have a row for it.
     - Sign-off ``clocks`` and ``goals``
   * - 64
     - The plan gave no utilization for the grade on the frozen outline.
     - Low
     - About 54% is expected and stated in the release record.
     - ``make check-floorplan-final GRADE=1000``
   * - 65
     - Found by the grade's first whole run, not by the review: the CTRL
       gate was the only load of its leaf buffer and clocked its two flops
       with no buffer between, so its own delay came on top of the leaf's.
       The CTRL flops, which ``rst_n`` reaches, sat 26.1 ps after all
       registers' mean at SS, over the 25 ps port skew goal.
     - Medium
     - In the grade, a clock gate that is the only load of its leaf and
       drives its flops directly takes the leaf buffer's input, and the
       buffer is removed.
     - Sign-off ``clocks`` and ``goals`` in the grade's release run
   * - 66
     - Found by the grade's first release run, not by the review: sign-off
       passed, but the spare list failed its room check. The grade's
       placement left two sites, both of the datapath mix, within reach of
       the issue select, with 2 AOI22 and 5 NAND2 or their stand-ins free
       against the CTRL change's 3 and 6.
     - Medium
     - The spare plan keeps three sites within reach of the issue select
       and of the ring registers, adding a control site at the unit's centre
       where a placement leaves fewer.
     - Spare list in ``make views`` of the grade's release run
   * - 67
     - Found by the grade's second release run, not by the review: every
       check passed, but the spare plan gave 847 spares, eight under
       release 1.4's 855 that the grade's targets name, since the grade's
       placement put 13 control sites of 53 against 15.
     - Low
     - The plan holds at least 855 spares: where the sites' own mixes give
       fewer, the datapath sites with the most control flops take the
       control mix.
     - Spare list in ``make views`` of the grade's release run
   * - 68
     - Found by the trial of row 67, not by the review: with two more
       control sites the builder made the main tree shorter, the port tree
       came 26.1 ps late at the tree stage with no delay buffer to remove,
       and a refill register stood 27.6 ps from the mean at sign-off,
       over the 25 ps goal. The tree stage could only delay the port tree.
     - Medium
     - A port tree still more than 10 ps late at the slow corner with no
       delay buffer and its best root hangs on the clock port's net beside
       the main root and is balanced again (specification, "Clock tree").
     - Sign-off ``clocks`` and ``goals`` in the grade's release run

Review of the 16 KB part
------------------------

One review worked the plan for ``mccall_ifu_16k`` (specification, "16 KB
part") before its RTL, with the requirements, the specification and the
interface document. It worked two threads missing in one set during an
install, a flush and a redirect during a refill of each way, a hit in one
way during a beat write, an error line in each way, MBIST with a stuck bit in
each macro kind, IR under MBIST with 18 macros at 1.25 times, the test muxes
against the access time, and the notch and west edges' pin density. The
address split, the reset PCs, the refill and flush cases, MBIST's run time
and depth handling, the access time and the notch edge density showed no
fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 69
     - An F1 hit on the other way of a set and the install of a new line in that set
       fall in one cycle, and the hit's LRU write makes the new line the
       victim. A thread that waited on the set misses, evicts the new line
       before the first thread fetched it, and with a third thread hitting in
       each install cycle two threads could evict each other's line without
       end. A hit on the other way in any later cycle before the thread's
       fetch does the same.
     - High
     - In both parts a line installed for a thread is kept from being the
       victim until that thread's next lookup in the bank, its flush or its
       disable, and misses that find both ways kept take the miss register
       in turn (specification, "Misses").
     - ``+test=miss +then=one_set`` in both parts
   * - 70
     - Both parts answered the same ``IDCODE`` while ``MBIST_STATUS`` is 15 bits in
       one and 19 in the other. A tester that knows the core by ``IDCODE``
       reads bit 14 of the 16 KB part (a fail bit) as done and never sees bits
       15 to 17.
     - Medium
     - The 16 KB part's ``IDCODE`` is 0x1C0A_2001 (*McCall-IFU interface*, "The 16 KB
       part").
     - 16 KB bench: ``IDCODE`` and ``MBIST_STATUS`` length read through the TAP
   * - 71
     - The interface gave no property by which a bench could tell a 16 KB cache from
       an 8 KB one: ways, victim choice and the install rule were unstated, so
       the requests to L2 could not be predicted.
     - Medium
     - The interface states the two ways, the LRU victim, the install as most
       recently used, the error line as next victim, and that a loop over a
       contiguous 16 KB range requests each of its 256 lines once in the 16 KB
       part.
     - 16 KB bench: aliasing program with the refill count after warm-up, on both
       parts
   * - 72
     - Every instance of the 16 KB part lies under ``u_ifu``, so queries anchored at
       ``u_backend.u_issue_select.*`` or ``u_ring.u_regs.*`` (the spare list's
       room check) find nothing and pass or fail by accident.
     - Medium
     - Scripts and sign-off entries that name instances take the ``u_ifu.`` prefix in
       the 16 KB part; the constraints name only ports and clocks.
     - ``make views PART=16k`` (spare list with its counted cells), sign-off
       ``crossings`` on ``mccall_ifu_16k``
   * - 73
     - The plan said that a hit updates the LRU bit, so a fault hit on an error line
       would make its own, now invalid, way the most recently used, and the
       refill after the handler would evict the good line in the other way.
     - Low
     - The specification states what the RTL of both parts does: a hit on an error
       line makes its own way the next victim.
     - 16 KB bench: error line in each way (``+test=miss``)
   * - 74
     - The IR estimate scaled the whole MBIST load at the 8 KB part's bump count
       (1.64%), which contradicts the larger die's added bumps; per bump cell
       the load is unchanged and the worst node stays at the register file.
     - Low
     - The estimate was made per bump cell, with the register file as the
       worst node. With the array of row 85 the larger L holds the same 12
       sites as the 8 KB part, so each site carries more current, and the
       drop is taken from the layout's own analysis (specification, "16 KB
       part").
     - ``make check-ir-mbist PART=16k`` and sign-off ``ir`` on the first routed
       database
   * - 75
     - The floorplan paragraph kept the BTB pair above the data macros, but two pairs
       of 84 um and a BTB of 42 um exceed the core height; it gave no channel
       width and no place for the refill beat register and port registers.
     - Low
     - The BTB pair moves east along the north edge; the pair channel is about 10 um;
       the beat register stands between the pairs; a 10 um refill strip stays
       along the west edge.
     - ``make check-floorplan PART=16k`` and global route overflow at the first
       placement
   * - 76
     - West edge pins in front of the way 0 macros cannot use M4 (inside the macros'
       obstruction) or M5 and M7 (along the edge).
     - Low
     - West edge pins in front of a macro are on M6, elsewhere on M4 and M6.
     - ``make check-floorplan PART=16k`` (pin sides and layers), pin access in ``make
       views PART=16k``
   * - 77
     - The timing paragraph left out the F0 path from the fetch select's counts to
       the tag and BTB addresses, the 8 KB part's worst path into a macro,
       which in this part drives two tag wrappers per bank at a greater
       distance.
     - Low
     - The path is named with the refill and issue ports as the first to check at
       placement.
     - ``make paths PART=16k`` on the first placement (runs/part_16k_first.rst)
   * - 78
     - The claim that the 8 KB part's netlists do not change rested on the loop
       bounds alone, while widths, the ring ID and the ``MBIST_STATUS`` length
       also take the parameter.
     - Low
     - Release 1.4's and 1.5's final files were rebuilt from the parameterised
       RTL and compared with their checksums, up to the repairs of rows 81 to
       85, which change the 8 KB part's netlist.
     - ``make final THREADS=8`` against ``eco/release_1_4.sha256`` and ``make final
       GRADE=1000 THREADS=8`` against ``eco/release_1_5.sha256``
       (``scripts/check_base.tcl``) on commit ``716d043``
   * - 79
     - The plan had no verification or CI plan for the part: MBIST stuck bits only at
       the deepest macro's last address never reach a 64x22 wrapper's depth
       check at address 63, and CI would not see a fault that breaks only the
       16 KB loop.
     - Low
     - The specification lists the 16 KB runs (a bit stuck at address 63 of a way 1
       tag macro among them) and CI runs both parts' lock, design, bench,
       coverage and mutant checks.
     - ``design_16k.json`` bench runs, ``make ci``
   * - 80
     - The plan listed no 16 KB wrapper or signal widths, set no power goal, and gave
       the 64x22 tag macro's power as if the requirements stated it.
     - Low
     - The wrapper ``ifu_sram_64x22`` and the 18-bit fail vectors are stated; no
       power goal is set before closure (about 60.5 mW expected); the 1.0 mW
       is marked as taken from the 32x46 tag macro.
     - Sign-off ``power`` on ``mccall_ifu_16k``

Faults found after the 16 KB part's first pass
----------------------------------------------

These faults were found in the RTL and the power grid of releases 1.4 and
1.5 and of the 16 KB part, with legal input, after their sign-off. Each is
mended in the RTL or the flow of both parts and both grades, and each has a
bench case that fails on the RTL before the mend. Rows 14 and 69 above carry
two more of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 81
     - A thread is flushed, and flushed again one to three cycles later for
       the same op. Its ops selected before the first flush cycle reach a
       port with the epoch that the cluster holds after both flips, and the
       cluster executes a wrong-path op.
     - High
     - In the flush cycle the thread's ops in R1 and R2 are dropped, and a
       port 1 op whose port 0 partner was dropped moves to port 0. Only the
       op already in the issue register reaches a port with the old epoch,
       one cycle after the redirect cycle, where the cluster discards it by
       its epoch, or with a second flush of the thread sent in that cycle.
     - ``+test=redirect``, ``+test=random`` with second flushes 1 to 3
       cycles apart
   * - 82
     - Two threads miss in turn after each refill and the same thread wins
       the miss register every time, so a third thread looping in the bank
       never gets its line.
     - High
     - A miss that finds the register free but cannot take it is recorded,
       and while any miss is recorded they take the register in turn from a
       pointer.
     - ``+test=miss +then=one_set`` in both parts
   * - 83
     - A DR scan of 0 and then 1 into ``MBIST_CTRL`` while a run is active
       launches a second run as soon as the first ends, and a status read
       at the first run's end finds done clear.
     - Medium
     - Updates of ``MBIST_CTRL`` during a run neither arm nor start the
       controller.
     - ``+test=review +then=mbist_restart``
   * - 84
     - A core reset lands between the Select-DR and capture edges of an
       ``MBIST_STATUS`` read after a failing run. The reset clears the fail
       bits while the synchronised done is still high, and the read shows
       done with every macro passing.
     - High
     - The fail bits are kept over a core reset and cleared inside the next
       run. Done, cleared by the reset, masks them.
     - ``+test=review +then=mbist_reset_read``
   * - 85
     - The power grid put a VDD and a VSS bump 25 um apart in every 50 um
       cell, twice the density of an array at a 50 um pitch, and the drop
       analysis and the bump map rested on it.
     - Medium
     - The bumps form one array at a 50 um pitch with the rails alternating
       in both directions, 12 sites on each part's L, and the drop is
       analysed on it.
     - Sign-off ``ir``, ``make check-ir-mbist`` and ``make
       check-bump-sources``

