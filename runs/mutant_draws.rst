Mutant draws beyond the default
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic, and the release 1.3 run caught all 50. The draw depends only on the
RTL's text, so a passing default draw says little about the mutants that it
did not take. We ran four more draws on the release 1.3 sources
(``signoff run signoff/mccall_ifu.toml --only mutants --seed N``, N = 1 to
4, each with its own ``--out``), on the release 1.3 sources: the design and
testbench files of the release commit ``8934602``. All four passed the check's bars
(26 of 30 and 14 of 20), but 17 mutants survived. Two of the draws stood at
26 of 30, right at the bar. One draw (seed 3) took a mutant on a line of the
CTRL change (``'!no_predict'`` stuck at 1 in the BTB's lookup), and the
bench caught it.

Each survivor was then worked from the specification: a new check where the
mutant changes behaviour that the specification or the interface defines,
and otherwise the reason why no bench at the ports can see it. The RTL and
the draws are unchanged. The new checks are in the testbench part of
``eco/ctrl/rtl.patch`` since commit ``3d1b722``.

Results
-------

From ``signoff run ... --only mutants [--seed N]``, before on the release
sources and after on commit ``3d1b722``:

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - Default (the release run's)
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
   * - Seed 1
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20
   * - Seed 2
     - 26 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20
   * - Seed 3
     - 26 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20
   * - Seed 4
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20

The default draw with the new checks (``--only bench,coverage,mutants,gatesim``
on commit ``3d1b722``) passed bench 17 of 17, gate-level simulation 24 of 24
on the synthesized and final netlists, and mutants 30 of 30 and 20 of 20.
The workload run and its figures are unchanged (4,013 cycles, issue rate
2.000, redirect 8 cycles). Lines stay at 100% and branches rose from 98.0%
to 98.3% (402 of 409). The runs together took 3.7 s of simulation, against
the 40 s that sign-off allows.

New checks
----------

* Ring counters (``+test=reset_ring +then=ctrl_ring``): ``ISSUED``,
  ``FLUSHES`` and ``MISSES`` are written with the complement of the earlier
  test value, so that every bit is written both ways, and each read must
  lie within the events that the bench counted since the write.
* Ring answer under test_mode (same run): test_mode rises after the core has
  taken a ring access and before its acknowledge can be sampled. The
  crossing back is held idle in the test modes (*McCall-IFU specification*,
  section "Crossings"), so the answer must carry the error bit. The check
  depends on the phase between the core and ring clocks, so it counts the
  rounds that it could aim and fails below six.
* Fetch tie order (end of ``+test=miss``): four pairs of threads walk the
  same lines and are released by one refill with equal rank keys. Every
  winner must fit one tie pointer that advances by one every cycle, as
  *McCall-IFU specification*, section "Fetch select", states.
* Line requests (every run): a line is not asked of L2 again straight after
  its own last request in that set and bank, error lines aside, and every
  FETCH_FAULT op has its own L2 request since the last core reset.
* Kept lines (end of ``+test=miss``): one thread reuses two lines of one set
  of bank 1 while other lines of the bank miss around them, and another
  faults again and again on an error line of bank 1.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - Outcome
   * - Seed 1, 114 (control)
     - Fetch tie pointer, bit 0 of its increment inverted
     - Caught: fetch tie order
   * - Seed 2, 0
     - Fetch tie pointer, bit 1 of its increment stuck at 0
     - Caught: fetch tie order
   * - Seed 2, 25
     - Tie between threads 1 and 2, a constant bit inverted
     - Caught: fetch tie order
   * - Seed 2, 93 (control)
     - Bank 1 error line not invalidated on a hit
     - Caught: line requests
   * - Seed 3, 12
     - Thread 3's PC bit 29 lost on port 1
     - Caught: kept lines (an op above 0x4000_0000)
   * - Seed 3, 30
     - One valid bit of bank 1, way 1, lost
     - Caught: line requests, in the kept-lines phase
   * - Seed 3, 0
     - Bit 12 of a ``FLUSHES`` write stuck at 0
     - Caught: ring counters
   * - Seed 4, 98 (control)
     - The core's ring acknowledge ignores test_mode
     - Caught: ring answer under test_mode
   * - Seed 1, 11
     - ``ring_out_write`` changed while ``ring_out_valid`` is low
     - Not caught: the interface leaves the fields of an idle ring free
   * - Seed 2, 3
     - The node's request address bit 7 changed while idle
     - Not caught: the core reads it only while a request waits, so no port
       changes at the specified clocks
   * - Seed 2, 13
     - MBIST keeps reading after the last element
     - Not caught: the extra reads repeat reads that the march has just
       made, and the memory models hold one stuck bit for the whole run
   * - Seed 2, 107 (control)
     - Thread 2's window head not cleared at the first reset edge
     - Not caught: visible only with a core reset of one edge; the
       interface asks for at least four cycles
   * - Seed 3, 25
     - Next PC written on a fetch from an error line
     - Not caught: the thread is halted and takes the redirect PC at its
       flush; only ``THREAD_PC`` of a halted thread differs, which is not
       specified
   * - Seed 3, 103 (control)
     - Port 0's fields reloaded while idle
     - Not caught: they change only while ``iss0_valid`` is low, which the
       interface leaves free
   * - Seed 3, 104 (control)
     - A register-file MBIST read beyond the macro's depth not suppressed
     - Not caught: the extra reads are never compared and reach no output,
       only the macro's pins
   * - Seed 3, 107 (control)
     - The ring node's wait after an abort shortened
     - Not caught: the error answer leaves up to two ring cycles sooner, and
       the interface gives no latency for it
   * - Seed 4, 32
     - MBIST fail bits not cleared at a new run
     - Not caught: the memory models fix their stuck bits for the whole
       simulation, so every run fails the same bits

The reasons for seeds 1/11, 2/3 and 3/107 were backed by a separate
simulation of the ring with random traffic, resets and clock phases (2.4
million ring cycles), which is not part of the repository. The traces of
seeds 3/25 and 3/103 matched the unchanged design's on three bench runs.

Not checked and weak points
---------------------------

* Nine survivors stay. Four would be caught if the interface defined what
  it leaves free: the ring and issue port fields while their valid is low
  (the RTL drives the ring's to 0 and holds the issue ports'), ``THREAD_PC``
  of a halted thread, and the answer latency after an abort.
* The memory models hold one stuck bit for the whole simulation, so no run
  can show a fault that a second read or a second MBIST run exposes.
* *McCall-IFU interface* does not say that ``MBIST_STATUS`` reads its fail
  bits as 0 while done is clear, though the TAP does so.
* The test_mode check and the fetch tie check rely on timing that the bench
  aims for, and each fails when it aims too few times, rather than passing
  unseen.
* Only four extra draws were run; other draws may find other survivors.

Draws on the RTL of record of release 1.4
-----------------------------------------

The same four draws (``signoff run signoff/mccall_ifu.toml -j 4 --only
mutants --seed N --out build/mut_seedN``, N = 1 to 4) on commit
``80528d2``, whose RTL holds the CTRL lines and the clock gate on the two
``ctrl_q`` flops. The testbench in ``tb/`` is locked and was not changed.
The default draw (``make bench``) caught 30 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
   * - Seed 1
     - 29 of 30
     - 20 of 20
   * - Seed 2
     - 28 of 30
     - 19 of 20
   * - Seed 3
     - 29 of 30
     - 17 of 20
   * - Seed 4
     - 29 of 30
     - 20 of 20

The gate moved no draw. The same four seeds on the RTL of record before it
(commit ``12b1b70``) drew the same mutants with the same verdicts, and only
four caught mutants on the ring counters name a line of
``ifu_ring_regs.v`` six numbers higher there, since the CTRL block moved
below the counters. No mutant fell on the gate or on
``ctrl_q``; seed 3 again took ``'!no_predict'`` in the BTB's lookup
(``ifu_fe_btb.v:72``), and the bench caught it. The nine survivors are
those of release 1.3, at the same lines:

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Line and mutation
     - Why the locked bench cannot see it
   * - Seed 1, 11
     - ``ifu_ring_node.v:173``, ``respond`` stuck at 1 in the logic of
       ``ring_out_write``
     - ``ring_out_write`` changes only while ``ring_out_valid`` is low,
       and the interface leaves the fields of an idle ring free
   * - Seed 2, 3
     - ``ifu_ring_node.v:105``, ``req_addr[7]`` stuck at 1 on the hold
       input of its mux
     - The address changes only while the node is idle; the core reads it
       only while a request waits
   * - Seed 2, 13
     - ``ifu_mbist.v:137``, ``mbist_ce`` stays set after the last element
     - The extra reads repeat reads that the march has just made, and the
       memory models hold one stuck bit for the whole run
   * - Seed 2, 107 (control)
     - ``ifu_be_window.v:150``, ``rst_n`` stuck at 1 in thread 2's
       ``head_valid_q``
     - Visible only with a core reset of one edge; the interface asks for
       at least four cycles
   * - Seed 3, 25
     - ``ifu_fe_align.v:50``, ``error`` stuck at 0 in ``pc_write``
     - The thread halts on the error line and takes the redirect PC at its
       flush; only ``THREAD_PC`` of a halted thread differs, which is not
       specified
   * - Seed 3, 103 (control)
     - ``ifu_be_operand_stage.v:192``, ``r2_valid_q`` stuck at 1 as the
       load condition of port 0's fields
     - The fields change only while ``iss0_valid`` is low, which the
       interface leaves free
   * - Seed 3, 104 (control)
     - ``ifu_regfile_64x64.v:31``, ``mbist_in_range`` stuck at 1 in
       ``macro_ren``
     - The reads beyond the macro's depth are never compared and reach
       only the macro's pins
   * - Seed 3, 107 (control)
     - ``ifu_ring_node.v:124``, bit 1 of a constant inverted in
       ``step_count`` after an abort
     - The error answer leaves up to two ring cycles sooner, and the
       interface gives no latency for it
   * - Seed 4, 32
     - ``ifu_mbist.v:169``, ``clear_result`` stuck at 0
     - The memory models fix their stuck bits for the whole simulation, so
       every run fails the same bits

The bench is locked, so no check is added for them, and the nine survivors
stay listed.

Survivors of release 1.4 at the ports
-------------------------------------

With the testbench open again for the 16 KB part, we took each of the nine survivors against
*McCall-IFU interface*. Two change what the interface defines for MBIST, and each now has a
check. The other seven change nothing that the interface defines at the ports or in the
registers, and they stay.

Both new checks need a fault that is not there for the whole simulation. The memory model
takes a start and an end time with each stuck bit (``+stuck_inst=TEXT:WORD:BIT:FROM:UNTIL``
in ns, an end of 0 for none), and the review run goes on with ``+then=mbist_windows``, three
MBIST runs without a core reset between them:

* Runs 1 and 2 each meet one stuck bit that holds over that run alone, in the cache data macro
  of bank 1 and then in the tag macro of bank 0. Each run must report exactly its own macro.
  A fail bit of run 1 that is still set after run 2 has started breaks the rule that the fail
  bits are sticky until the next run or core reset (section "TAP").
* Run 3 meets a bit of register file copy A3, word 40, that goes bad about 130 cycles after
  the last March element has read that word and about 120 cycles before done. March C- reads
  no word after its last element, so the run must read clean (section "TAP", the March
  elements and the done rule).

The times are absolute, so the bench fails rather than passes when a run does not lie inside
its fault's window, or when the late fault does not fall between the last read of its word and
done. ``tests/cases/mbist_bench_faults.tsv`` holds both mutants as edits of the RTL, and
``make check-ctrl-bench-case BENCH_FAULTS=tests/cases/mbist_bench_faults.tsv`` runs the
bench on a copy with each one. It caught both, each in the review run alone, on commit
``0221302``:

.. code-block:: text

   CAUGHT read_after_march in 1 run(s): BENCH FAIL: cycle 23076 (25637700): MBIST run 3 gave
     fail bits 00001000000000, although its only fault came after the last March read of its word
   CAUGHT fail_bits_kept in 1 run(s): BENCH FAIL: cycle 18396 (20437700): MBIST run 2 with one
     bit stuck in bank[0].u_cache.u_tags gave fail bits 00000000000110, expected 00000000000100,
     with a fail bit of the previous run left over

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - *McCall-IFU interface*
     - Outcome
   * - Seed 2, 13
     - ``mbist_ce`` stays set after the last element
     - "TAP": March C- and its elements, done after the last fail bit update
     - Caught by run 3 of ``+then=mbist_windows``
   * - Seed 4, 32
     - ``clear_result`` stuck at 0
     - "TAP": the fail bits are sticky until the next run or core reset
     - Caught by run 2 of ``+then=mbist_windows``
   * - Seed 1, 11
     - ``ring_out_write`` changed while ``ring_out_valid`` is low
     - "Register ring": a message is a ``ring_clk`` cycle with valid high, and the fields of
       other cycles are not given
     - Left free
   * - Seed 2, 3
     - ``req_addr[7]`` set while the node is idle
     - "Register ring": a response carries its request's address, which the node loads at the
       request and holds until the response has left
     - No port or register changes
   * - Seed 2, 107 (control)
     - Thread 2's window head not cleared at the first reset edge
     - "Clocks and resets": each reset is held low for at least four cycles
     - Left free
   * - Seed 3, 25
     - Next PC written on a fetch from an error line
     - "Register ring": ``THREAD_PC`` is the thread's next fetch, which for a thread halted on
       an error line is the redirect PC that its handler's redirect brings
     - Left free
   * - Seed 3, 103 (control)
     - Port 0's fields reloaded while idle
     - "Issue ports": the fields describe the op presented with ``iss0_valid``
     - Left free
   * - Seed 3, 104 (control)
     - A register file MBIST read beyond the macro's depth not suppressed
     - "TAP": the reads are not compared, write nothing and reach no port or status bit
     - No port or register changes
   * - Seed 3, 107 (control)
     - The ring node's wait after an abort shortened
     - "Register ring": no latency is given for an answer with the error bit
     - Left free

The four draws with all the checks of this branch, on its merge of the 16 KB RTL, whose 8 KB
part is release 1.4's (``signoff run signoff/mccall_ifu.toml -j 4 --only mutants --seed N``
on commit ``0221302``), drew the same mutants with the same survivors as before the 16 KB
checks were added:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - Default (``make bench``)
     - 30 of 30
     - 20 of 20
     - none
   * - Seed 1
     - 29 of 30
     - 20 of 20
     - 11
   * - Seed 2
     - 29 of 30
     - 19 of 20
     - 3, 107
   * - Seed 3
     - 29 of 30
     - 17 of 20
     - 25, 103, 104, 107
   * - Seed 4
     - 30 of 30
     - 20 of 20
     - none

``make bench THREADS=4`` on that commit passed lock, design, bench (12 runs), coverage and
mutants, with lines at 100% (657 of 657) and branches at 98.5% (403 of 409), and 2.8 s of
simulation for the twelve runs. The miss run grew from 24 to 75 us of simulated time with the
cache and thread tests chained after it (below), and the review run from 8 to 26 us with the
three MBIST runs, each under its watchdog of 120 us.

Mutant draws of the 16 KB part
------------------------------

The same draws on ``mccall_ifu_16k`` (``signoff run signoff/mccall_ifu_16k.toml -j 4 --only
mutants [--seed N] --out build/s16_mut_N``). The first runs had the cache walks, the fault
windows and the ring request overtaken by a core reset; the survivors then got the checks in
the table below, and the last runs are on commit ``0221302``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, first
     - Control, first
     - All, last
     - Control, last
     - Survivors, last
   * - Default
     - 29 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20
     - 92
   * - Seed 1
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20
     - 5
   * - Seed 2
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 20 of 20
     - 10
   * - Seed 3
     - 26 of 30
     - 20 of 20
     - 27 of 30
     - 20 of 20
     - 4, 22, 28
   * - Seed 4
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20
     - 2, 5, 30, 105

The 16 KB part's bench run (``--only lock,design,bench,coverage,mutants --out
build/s16_bench``) passed all five checks on that commit: 12 runs in 2.7 s of simulation,
lines at 100% (655 of 655), branches at 98.5% (401 of 407).

New checks, each in both parts:

* Counters after a core reset (end of ``ctrl_ring``): ``ISSUED``, ``FLUSHES`` and ``MISSES``
  read right after a core reset in mid-traffic must hold only the events since its release.
* Ring request overtaken by a core reset (end of ``reset_busy``): a core reset of four or five
  cycles, aimed at the first core edges after the node raises a request to the core, must
  give an answer with the error bit. The aim follows the node's own timing, which the
  interface does not give; a reset that came before the request or after the access would
  let a correct block answer without the error bit, so a wrong aim fails the check.
* Beats before the request is taken (``+test=miss``): L2 sends a beat for the line of a
  request that it holds with ready low, which no outstanding miss matches, so it must be
  dropped (section "Refill and request").
* Cache tests chained after ``+test=miss`` (``+then=cache_ways``): the alias walk, both ways
  filled, an error line in each way, an error line at every set of both banks in each way,
  a hit that makes its line the most recently used, and three threads in one set.
* Threads apart (``+then=cross_thread``): four threads at PCs whose upper bits differ, and
  four threads that divide into the same registers at the same time.

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - *McCall-IFU interface*
     - Outcome
   * - Default, 9
     - ``req_seen`` stuck at 0 in the core's release of ``down`` after a reset
     - "Register ring": a request that an ``rst_n`` assertion overtakes is answered with the
       error bit
     - Caught by the overtaken ring requests
   * - Seed 1, 90 (control)
     - Bank 0's LRU bits clocked only at an install
     - "The 16 KB part": a hit makes its way the most recently used
     - Caught by the hit test (line A asked twice)
   * - Seed 2, 106 (control)
     - ``ack_q`` toggles while the core side is down after a reset
     - "Register ring", as for default 9
     - Caught by the overtaken ring requests, once the reset length alternates
   * - Seed 2, 110 (control)
     - ``MISSES`` not cleared by a core reset behind its clock gate
     - "Register ring": the registers are reset by ``rst_n``
     - Caught by the counters after a core reset
   * - Seed 3, 0
     - Queue entry 10 takes PC bit 20 of source 0 whatever its source
     - "Issue ports": ``issN_pc``
     - Caught by the threads at far-apart PCs (thread 0 at 0xaaea8860 for 0xaaaa8860)
   * - Seed 4, 1
     - The valid bit of set 34, way 0, bank 1 never cleared
     - "Refill and request": a fetch after the fault asks L2 again
     - Caught by the error line sweep (a third fault of line 0x0003045 with two requests, also
       seen in a scratch copy with the fault)
   * - Seed 4, 110 (control)
     - Bank 0's miss taken as outstanding while its request waits for ready
     - "Refill and request": a beat that matches no outstanding miss is dropped
     - Caught by the early beats (an early beat with the error bit made a line fault)
   * - Default, 92 (control)
     - Port 1's fields reloaded while idle
     - "Issue ports": the fields describe the op presented with ``iss1_valid``
     - Left free
   * - Seed 1, 5
     - A thread never halts on an error line
     - "Refill and request": after the ``FETCH_FAULT`` op the thread's ops of that epoch are
       discarded by the cluster, and the requests for the line before the handler's fetch are
       not bounded
     - Left free
   * - Seed 2, 10
     - Way 1 tag macro of bank 1 read in every cycle
     - None: the extra reads' data is never used
     - No port or register changes
   * - Seed 3, 4
     - Window entry 4 of thread 3 clocked on the falling edge
     - None: in zero-delay simulation the entry takes the same value half a cycle early, and
       no reader uses it in the cycle in which it is written
     - No port or register changes in simulation
   * - Seed 3, 22
     - A data wrapper compares its read data while MBIST is off
     - "TAP": outside a run the fail bits do not change, and the extra compares in a run see
       the word that the last read returned
     - No port or status changes
   * - Seed 3, 28
     - Thread 1 not set waiting on a bank 0 miss, so it fetches again every other cycle
     - None: it takes fetch slots of bank 0 until the refill ends, and the interface gives no
       order of fetch between threads nor a refill latency
     - Left free
   * - Seed 4, 2
     - Thread 1's head masks take rs1 bit 11 inverted when the head is written from the
       second decode slot alone
     - "Issue ports": operand values after older writes of the thread
     - Not reached: needs a reader of x12 written alone into an empty head while x12 is busy
   * - Seed 4, 5
     - Any thread's port 0 return of x23 clears thread 3's x23 in a cycle in which thread 3's
       busy group is clocked
     - "Issue ports", as for seed 4, 2
     - Not reached: the scoreboard kernel divides into groups of eight registers, but a
       return of x23 of another thread never met an open group of thread 3 with x23 busy
   * - Seed 4, 30
     - The fetch queue rule counts one entry less of room
     - None: only whether a second thread fetches in a cycle changes, and the workload's issue
       rate stays at 2.0
     - Left free
   * - Seed 4, 105 (control)
     - The ring node leaves its wait after an abort at once
     - "Register ring": no latency is given for an answer with the error bit; the acknowledge
       of a dropped request that the wait guards against needs a core access and a core reset
       in the same few cycles, which the bench does not aim at
     - Not reached

Three threads in one set (``install race``) give the figures of the two install rules: the
8 KB part asked L2 again for 17 of 76 refills of X and Z before their thread had fetched from
the line, the 16 KB part for none of 71. The bench fails the 16 KB part above one in ten,
which a scratch copy of the 16 KB RTL with the 8 KB part's rule (the hit's LRU write over the
install) met with 15 of 78. That bound is a figure of this stimulus, not a rule of the
interface: an earlier version of the kernel, in which all three lines' jumps shared a BTB
entry, showed one such refill in the 16 KB part (cycle 36657 of the miss run, line 0x0002418):
thread 1 hit Y in the cycle after X's install, so the next miss of thread 2 took X before
thread 0 had fetched it. The install rule keeps the new line only against a hit in its own
cycle.

Weak points of these checks:

* The fault windows of ``+then=mbist_windows`` are absolute times, chosen for the length of
  the review run. A change that makes that run much longer fails the check until the times
  are moved.
* Run 3 of the fault windows places its fault about 130 cycles after the last read of its
  word, with about 100 cycles of margin either way. Reads after the March that stop short of
  word 40 of the register file copies would not be seen.
* The MBIST description's expected status words (``dft/mbist.json``) do not list the runs of
  ``+then=mbist_windows``, since its description check takes only runs named
  ``+test=mbist``.
* The ring request overtaken by a core reset is aimed by the node's own timing. The install
  race bound of one in ten is a figure of this stimulus.
* The miss run now takes 75 us (8 KB) and 89 us (16 KB) of simulated time, against a watchdog
  of 120 us for runs with ``+then=cache_ways``.
* Three 16 KB survivors of seed 4 (2, 5 and 105) change an outcome that the interface defines,
  and no run reaches it. Only four extra draws were run on each part.
