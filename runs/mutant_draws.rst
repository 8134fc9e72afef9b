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
bench on a copy with each one. It caught both, each in the review run alone:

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

The four draws with the new checks, on this branch's RTL (unchanged from release 1.4) and
testbench (``signoff run signoff/mccall_ifu.toml -j 4 --only mutants --seed N``):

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

``make bench THREADS=4`` passed lock, design, bench (12 runs), coverage and mutants. Lines stay
at 100% (655 of 655) and branches at 98.3% (402 of 409). The miss run grew from 24 to 41 us of
simulated time with the two cache walks at its end, and the review run from 8 to 26 us with
the three MBIST runs, each under its watchdog.

Weak points of these checks:

* The fault windows are absolute times, chosen for the length of the review run. A change that
  makes that run much longer fails the check until the times are moved.
* Run 3 places its fault about 130 cycles after the last read of its word, with about 100
  cycles of margin either way. Reads after the March that stop short of word 40 of the register
  file copies would not be seen.
* The MBIST description's expected status words (``dft/mbist.json``) do not list the three
  runs of ``+then=mbist_windows``, since its description check takes only runs named
  ``+test=mbist``.
