McCall-IFU specification
========================

McCall-IFU is the fetch, decode and issue block of a four-thread, dual-issue,
in-order RV32IM core. It holds the instruction cache, the branch target buffer
(BTB), one fetch queue shared by the threads, two decoders, an in-order window
per thread, the issue select with its scoreboards, and the register file with
its live-value table. The block is cut at the issue ports. The execution
cluster behind them executes the ops, returns them on two writeback ports and
sends redirects. We build the block as one flat level, ``mccall_ifu``, in
ASAP7 for 900 MHz at the slow corner, with 14 SRAM macros, scan and MBIST.

What is seen at the ports and in the ring and TAP registers is specified in
*McCall-IFU interface*. This note cites it by section and does not repeat its
tables. Program counters are word addresses (bits 31:2 of the byte address).
In a PC, bit 0 is the slot within an aligned pair of instructions, bits 3:2
select the 16-byte row within a line, bit 4 is the cache bank and bits 9:5
are the set.

The fetch and issue priorities follow *Optimization of a SMT (Simultaneous
Multi-Threading Architecture) with In-order Completion*, section IV. Two
threads fetch in each cycle, the thread with the fewest instructions in the
fetch queue and window is preferred for fetch, and the thread with the fewest
ops in the execution units is preferred for issue. Completion is in order
within each thread, so a mispredict or an exception flushes only the thread
that caused it (section III of the same paper).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``mccall_ifu``
     - Top level. Connects the units and reserves the scan pins, which are
       stitched after placement. ``CACHE_KB`` (8 or 16) sets the cache size
   * - ``mccall_ifu_16k``
     - Top level of the 16 KB part: ``mccall_ifu`` with ``CACHE_KB`` at 16
   * - ``ifu_frontend``
     - Thread PCs and state, fetch select, cache tags and data, BTB, miss and
       refill logic, redirect port register and BTB training, fetch queue
   * - ``ifu_backend``
     - Decoders, windows, scoreboards, op counts and epochs, issue select,
       register file, live-value table, bypass, writeback and issue port
       registers
   * - ``ifu_ring``
     - Ring node on ``ring_clk`` and the ring registers on ``clk``, joined by
       a request and acknowledge handshake
   * - ``ifu_tap``
     - TAP controller, instruction register and the IDCODE, MBIST control and
       MBIST status registers
   * - ``ifu_mbist``
     - March C- controller with the sticky fail bits and the done delay

Every macro, clock gate and synchroniser is reached through one of the shared
wrappers below, and nowhere else.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Holds
   * - ``ifu_sram_256x128``, ``ifu_sram_32x46``, ``ifu_sram_64x22``,
       ``ifu_sram_256x32``
     - The cache data, cache tag (32x46 in the 8 KB part, 64x22 in the 16 KB
       part) and BTB macro (``u_macro``), its MBIST input mux and its fail
       compare
   * - ``ifu_regfile_64x64``
     - One register file copy (``u_macro``) with its MBIST input mux and fail
       compare
   * - ``ifu_sync``
     - Two-flop synchroniser, output reset to 0 by the receiving domain's
       reset
   * - ``ifu_clock_gate``
     - An ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``

A wrapper's read data is valid in the cycle after the read and is not used in
any later cycle. A write returns no data. When a register file copy reads and
writes one row at the same edge, the read returns the old data.

The RTL is plain Verilog-2005, one module per file named after the module, with
synchronous active-low resets and rising-edge flip-flops only. Two parameters
size the storage:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Note
   * - ``WINDOW_DEPTH``
     - 12 (6 to 12)
     - Entries per thread window, set from the first synthesis: depth 12
       gives the cell count nearest the planned 50,000 (see the runs
       record of the window depth)
   * - ``FQ_DEPTH``
     - 16
     - Fetch queue entries

Signals between units
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``dec0_*``, ``dec1_*``
     - frontend, backend
     - The two oldest fetch queue entries (thread, PC, instruction, BTB hit,
       counter, predicted taken and target, fault). ``dec0`` is the older
   * - ``flush_valid``, ``flush_thread``
     - frontend, backend
     - High in the flush cycle, with the flushed thread
   * - ``win_count[15:0]``
     - backend, frontend
     - Registered window occupancy, thread *t* in bits 4t+3:4t
   * - ``thread_en[3:0]``
     - ring, frontend
     - The ``THREAD_EN`` register
   * - ``thread_pc[119:0]``
     - frontend, ring
     - Next fetch PC of each thread, thread *t* in bits 30t+29:30t
   * - ``ev_issue[1:0]``, ``ev_redirect``, ``ev_miss``
     - backend and frontend, ring
     - Ops leaving R2 for the issue registers in the cycle (0 to 2), a
       flush taken, a line request taken by L2
   * - ``mbist_start_tck``
     - tap, mbist
     - The MBIST start bit, in the TCK domain
   * - ``mbist_update_tck``
     - tap, mbist
     - High for the TCK period after each Update-DR of ``MBIST_CTRL``, in
       the TCK domain
   * - ``mbist_done``, ``mbist_result[13:0]`` (``[17:0]`` in the 16 KB
       part)
     - mbist, tap
     - Status in the core domain
   * - ``mbist_active``
     - mbist, frontend and backend
     - Stops fetch select and issue select
   * - ``mbist_en``, ``mbist_ce``, ``mbist_we``, ``mbist_addr[7:0]``,
       ``mbist_data``, ``mbist_expect``
     - mbist, all wrappers
     - The march operation
   * - ``mbist_fail[13:0]`` (``[17:0]`` in the 16 KB part)
     - wrappers, mbist
     - Fail pulse of each macro, in the order of the fail bits in *McCall-IFU
       interface*, section "TAP"

Pipeline
--------

Each instruction carries its thread (2 bits) from fetch to the issue port, and
each stage takes one core cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - Fetch select picks up to two threads in different banks and drives
       their tag and BTB addresses
   * - F1
     - Tag compare of both ways, BTB hit and prediction, next PC, data macro
       address, miss detection
   * - F2
     - Data macro output, one or two instructions per fetch written into the
       fetch queue
   * - D
     - The two oldest queue entries are decoded and written into their
       windows
   * - I
     - Issue select picks up to two ready window heads, sets their rd busy
       and pops the windows
   * - R1
     - The selected ops are registered and drive the register file read
       addresses, which the macros sample at the end of the cycle
   * - R2
     - Macro data, live-value select and bypass. The issue output registers
       load at the end of the cycle

An op selected in cycle *s* is on its issue port in cycle *s* + 3.

Fetch
-----

Each thread keeps the state below. All of it is cleared or set to its reset
value by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - State
     - Set by
     - Cleared or changed by
   * - PC (30 bits)
     - Reset PC, next PC at the end of F1, redirect PC in the flush cycle
     - ..
   * - Waiting on a miss, with its bank
     - A miss in F1
     - A wake of that bank (see "Misses"), a flush
   * - Halted
     - A fetch that hits a line with the error mark
     - The thread's next flush
   * - Fetch in flight
     - Selection in F0
     - The end of F2, a flush

Whether the thread is enabled comes from ``THREAD_EN``. A disabled thread
fetches nothing more, and what it has already fetched goes on to issue.

Fetch select
~~~~~~~~~~~~

In F0 a thread *t* is eligible when all of these hold:

* It is enabled, not waiting on a miss and not halted.
* MBIST is not active.
* It was not selected in the previous cycle. Its next PC is written only at
  the end of F1, so a thread fetches at most every other cycle.
* Its window has room for all it has in flight plus a new pair::

    WINDOW_DEPTH - win_count[t] >= (instructions of t in F1 and F2)
                                  + (live fetch queue entries of t) + 2

The eligible threads are ranked by their live fetch queue entries plus their
``win_count``, lowest first, and a rotating pointer breaks ties: of the
threads with equal keys, the first at or after the pointer, counting upwards
and wrapping from 3 to 0, ranks lowest. The first pick is the lowest. The
second pick is the lowest eligible thread whose PC is in the other bank (PC
bit 4). When no eligible thread is in the other bank, one thread fetches.

The fetch queue must also have room for the picks. With *k* threads selected,
the selection stands only if::

    2k + (instructions of all threads in F1 and F2)
       <= FQ_DEPTH - (occupied fetch queue entries, invalidated ones included)

When two picks fail this rule and one passes, only the first pick fetches.
Because the queue loses its two oldest entries in each cycle, the rule
cannot hold a thread back for good.

In the flush cycle the flushed thread takes the redirect PC straight from the
redirect register, is ranked first and counts as empty for the window rule. It
may be selected in that cycle even when it was selected in the previous one.

To keep F0 short, the rank keys are the previous cycle's counts, and the tie
pointer advances by one every cycle. Both rules count every group in F1 and F2
at its full size (two instructions when PC bit 0 is 0, else one), even when a
prediction, a miss or a beat write cuts it, so a thread can be held one cycle
longer than strictly needed. A group of a flushed thread that is in F2 in the
flush cycle is written into the queue as a dead entry.

F0 drives the tag macro of the thread's bank with the set (PC bits 9:5) and
the BTB macro of that bank with the pair index (PC bits 9:5 and 3:1). The two
picks are in different banks, so each bank serves one lookup per cycle.

Fetch group, F1 and F2
~~~~~~~~~~~~~~~~~~~~~~

A fetch group runs from the PC to the end of its aligned pair, so it holds
two instructions when PC bit 0 is 0 and one otherwise. A pair always lies
within one 16-byte row.

In F1 a way hits when its valid bit is set and its tag equals PC bits 29:10,
and on a hit the LRU bit of the set is updated. The BTB entry read in F0 is
checked (see "Branch target buffer"). When it predicts taken, the group ends
at the entry's slot and the next PC is ``{PC[29:15], stored target}``.
Otherwise the next PC is the pair base plus 2. The next PC is written at the
end of F1. On a hit, F1 drives the data macro address
``{set, hit way, PC[3:2]}``.

While ``CTRL.NO_PREDICT`` is set, a lookup whose F0 cycle comes after the
ring access that set the bit is not done, so its group sees no BTB hit in F1
and ends at the pair as an unpredicted group does. Training writes go on as
usual.

In F2 the data macro returns the row, and the one or two instructions of the
group are written into the fetch queue with the thread, their PCs and the
fault flag. The BTB hit, counter, predicted taken and target go only with the
instruction at the entry's slot, and are zero on the other one.

``thread_pc`` carries each thread's next fetch PC to the ring registers.
``ev_redirect`` pulses for each flush and ``ev_miss`` for each line request
taken by L2.

Instruction cache and refill
----------------------------

The cache holds 8 KB in two ways, with 64-byte lines split between two banks
on PC bit 4. Each bank has 32 sets (PC bits 9:5), one 256x128 data macro and
one 32x46 tag macro. A data row is 16 bytes, at ``{set, way, PC[3:2]}``, so a
line takes four rows. The tag is PC bits 29:10 (20 bits). A tag row holds both
ways of its set, each with its tag and error mark, and the bits left over are
written as zero.

Valid bits (128) and LRU bits (64) are flip-flops, cleared by ``rst_n``. No
macro content can therefore reach a control output before it was written.

Misses
~~~~~~

A miss in F1 sets the thread waiting on its bank. Each bank has one miss
register. A miss takes it when it is free, when the set has a way that no
protected line of another thread holds, and when it is the thread's turn
(both below). It then records:

* the line address (PC bits 29:4),
* the thread of the lookup,
* the victim: the LRU way, or the other way when the LRU way holds a
  protected line of another thread,
* the other way's tag and error mark from the tag row just read, since the
  tag macro returns its row only in the cycle after the read,
* a mask of the beats written so far, cleared.

At the same edge the victim's valid bit is cleared. Its rows are overwritten
beat by beat, and a fetch that still hit the old line would read a mix of old
and new rows.

Each bank keeps one protected line per thread, as a valid bit, a set and a
way in flip-flops. The install of a miss (see "Refill") loads the entry of
the thread that took the miss register with the set and the way just
filled, unless that thread was flushed since its miss or its ``THREAD_EN``
bit is low. The entry is cleared by:

* the thread's next lookup in the bank, hit or miss, unless a beat write
  cancels it,
* a flush of the thread,
* the thread's ``THREAD_EN`` bit low,
* core reset.

An entry never holds a line against its own thread. A miss whose set has
both ways held by entries of other threads does not take the register.

A thread whose miss does not take the register, because it is busy, because
both ways are held or because it is not the thread's turn, is marked refused
in the bank. Its mark is cleared by its next lookup in the bank that hits or
takes the register, by its flush and by its ``THREAD_EN`` bit low. While any
thread is refused, only the first refused thread counting upwards from the
turn pointer, and wrapping from 3 to 0, may take the register. The pointer
moves to the thread after each thread that takes it. The marks and the
pointer are cleared by core reset.

A waiting thread is not eligible in F0 until its bank wakes it. A bank wakes
all its waiting threads in the cycle of its install, of an entry cleared, of a
refused mark cleared by a flush or by ``THREAD_EN``, and of every lookup in
the bank while the register is free and a thread is refused. The last case
wakes the thread whose turn it is, which may have gone to wait on an earlier
lookup. A miss in a cycle in which its bank wakes is not set waiting and
fetches the group again. A woken thread may miss again.

Every thread that loops on lines of one set keeps issuing:

* An installed line stays until the thread that missed on it has looked
  it up once, so each of its refills gives it at least one fetch group.
* A refused thread takes the register within four allocations of the bank,
  since the pointer passes it at most once before its turn.
* A woken thread's next lookup is in the same bank, at the PC that missed.
  Only fetch select, a beat write of the bank (four per refill) and the tag
  write delay it.
* A set with both ways held waits only on threads that were woken at their
  install and have not looked up in the bank since.

A single request register serves both banks. It holds ``l2_req_valid``,
``l2_req_addr`` and ``l2_req_id`` until the edge at which ``l2_req_ready`` is
high, and bank 0 goes first when both banks wait to request.
``l2_req_ready`` acts directly on the register's hold logic. It is the one
functional input that is not registered at the edge, because a registered
ready would present a taken request for a second cycle.

Refill
~~~~~~

``l2_rsp_ready`` comes from a flip-flop that is 0 in core reset and 1
otherwise. A response beat is registered at the port. In the next cycle it is
compared with the outstanding miss of its bank (``l2_rsp_id``) by line
address. A beat that matches is written into row
``{set, victim way, l2_rsp_beat}`` and its bit is set in the beat mask. A beat
that matches nothing is dropped. Beats may arrive in any order and interleaved between the
banks.

The beat write takes the bank's data macro for the cycle. An F1 of that bank
in the same cycle is cancelled. It writes nothing into the queue, and its
thread keeps its PC and fetches the group again.

In the cycle after the beat mask becomes full, the line is installed:

* The tag row is written with the new tag in the victim way, the error mark
  if any beat carried ``l2_rsp_error``, and the other way's tag and mark
  from the miss register.
* The victim's valid bit is set, and the victim becomes the most recently
  used way of its set.
* The entry of the thread that took the miss register is loaded (see
  "Misses").
* All threads waiting on the bank are woken, and the miss register is
  freed.

The tag write takes the tag macro for the cycle, so an F0 of that bank in the
same cycle is cancelled and its thread fetches again. An F1 of that bank in
the install cycle compares tags read before the install. If it misses, its
thread is not set waiting and fetches the group again, because the wake in
that cycle would not see it and nothing would wake it later.

Two threads that miss in one set cannot evict each other's line
indefinitely, because the protected line, not the LRU bit, keeps the new
line until the thread that missed on it has looked it up. An F1 hit on the
set's other way in the install cycle still wins the LRU write, and a hit in
a later cycle can make the new line the LRU way, but the next miss of
another thread in the set then takes the other way.

A refill completes into the cache whatever happens to the threads that wait
on it, a flush included.

Error lines
~~~~~~~~~~~

A fetch that hits a line with the error mark writes one queue entry, with the
fault flag set, for the first instruction of the group. It clears the line's
valid bit and halts the thread until its next flush. The entry decodes to a
``FETCH_FAULT`` op, and the cluster's redirect for it clears the halt. A
fetch after the handler misses and asks L2 again.

Branch target buffer
--------------------

Each bank has one 256x32 BTB macro with one entry per aligned pair, indexed by
PC bits 9:5 and 3:1. The 512 valid bits are flip-flops, cleared by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - Thread
   * - 29:28
     - Counter
   * - 27
     - Slot of the branch within the pair
   * - 26:15
     - Tag, PC bits 21:10
   * - 14:0
     - Target, bits 14:0 of the target word address

A lookup hits when the entry is valid, its thread and tag are equal to the
fetch's, and its slot is not below PC bit 0. A hit predicts taken when the
counter is 2 or more.

Training is written from the redirect register in the cycle after it takes a
message with ``redir_train``, which is the flush cycle when the message also
flushes. The entry of ``redir_branch_pc`` is written whole, with no read, by
the rules in *McCall-IFU interface*, section "Redirect and BTB training", and
its valid bit is set. The write takes the BTB macro of its bank for the cycle,
so a lookup of that bank in that cycle gives no prediction.

Fetch queue and decode
----------------------

The fetch queue is a circular buffer of 16 entries. An entry holds a live bit,
the thread, PC, instruction, BTB hit, counter, predicted taken and target,
and the fault flag, about 100 bits. F2 writes up to four entries per cycle,
two per fetch, with each thread's instructions in PC order. The order between
two threads written in one cycle is free.

The two oldest entries leave in each cycle, live or dead, and decode does not
stall, since the window rule of fetch select has already reserved their
slots. ``dec0`` is the older. An entry reaches its window only when
``decN_valid`` is high, which is when the entry is present and live and is not
of the thread being flushed in that cycle. A flush invalidates the thread's
entries in place. They keep their slots until they reach the head.

Each entry's storage is clocked through one ``ifu_clock_gate``, enabled in
the cycle in which the entry is written. The live bits, which a flush clears,
are not behind the gates.

Two combinational decoders turn ``dec0`` and ``dec1`` into window entries:
class, funct, rd, rs1, rs2, immediate, PC and the BTB fields, encoded as in
*McCall-IFU interface*, section "Issue ports". A source that the op does not
read is given as x0, and rd is 0 when the op writes no register. An entry with
the fault flag decodes to ``FETCH_FAULT``. Both entries may belong to one
thread, and ``dec0`` is then written first.

Windows and issue
-----------------

Each thread has an in-order window of ``WINDOW_DEPTH`` entries, written up to
twice per cycle and popped at most once. An entry holds 119 bits: class (4),
funct (4), rd, rs1 and rs2 (5 each), immediate (32), PC (30), BTB hit (1),
counter (2), predicted taken (1) and predicted target (30). Each entry is
clocked through one ``ifu_clock_gate``, enabled when the entry is
written. ``win_count`` is registered, 4 bits per thread. The flush cycle
empties the flushed thread's window.

Scoreboards, op counts and epochs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each thread has 31 busy bits (x0 is never busy), a count of its ops in the
execution units (0 to 8) and a one-bit epoch.

.. list-table::
   :header-rows: 1

   * - Event
     - Busy bits
     - Op count
     - Epoch
   * - Select in I
     - rd set when not x0
     - Plus one
     - Carried by the op
   * - Return in the writeback port register (cycle *w* + 1)
     - rd cleared
     - Minus one per return, ignored at zero
     - ..
   * - Flush cycle
     - All cleared
     - Zero
     - Flipped
   * - Core reset
     - All cleared
     - Zero
     - Zero

A set wins over a clear of the same register in the same cycle, and the flush
wins over both.

Issue select
~~~~~~~~~~~~

A window head is ready when:

* rs1, rs2 and rd are each either not busy or have their return in the
  writeback port register,
* its thread has fewer than 8 ops in the execution units,
* its thread is not the one being flushed in this cycle,
* MBIST is not active.

The select compares and ranks the registered op count, which a return in
the writeback port register lowers from the next cycle (*w* + 2). Of the
ready heads, the two whose threads have the lowest op counts are picked, with ties broken by a pointer that moves to the thread after the port 0
pick. At most one op per thread is
picked, and the first pick goes to port 0. The picked rds become busy and the
windows pop at the same edge, so the next op of a thread can be selected in
the following cycle. Because one thread issues at most one op per cycle, two
ops per cycle need two threads with ready heads. ``ev_issue`` counts the ops
as they leave R2 for the issue registers, two cycles after select, so that an
op dropped by a flush (see "Flush and redirect") is not counted.

Blocking on rd keeps at most one write outstanding per register, so the two
writeback ports cannot write one register of one thread in one cycle.

While ``CTRL.SINGLE_ISSUE`` is set, only the port 0 pick issues. The select
still forms both picks, but the windows pop, the busy bits are set and the
op counts rise for the port 0 pick alone, and the port 1 slot registers its
pick as invalid, so ``iss1_valid`` stays low and ``ev_issue`` counts one op.
The port 1 slot's entry, thread and read registers still take the unissued
pick, and the register file reads for it are done and unused. The bit acts
from the select after the ring access that wrote it.

Register file and operands
--------------------------

The register file is eight 64x64 macros. Each holds all 128 registers of the
four threads, two per row at row ``{thread, reg[4:1]}``, with the even
register in bits 31:0 and the odd one in bits 63:32. The macros form two write
banks of four read copies.

* Read port *k* (slot 0 rs1, slot 0 rs2, slot 1 rs1, slot 1 rs2) reads copy
  *k* of bank A and copy *k* of bank B.
* Writeback port 0 writes all four copies of bank A and port 1 all four of
  bank B, with ``wmask`` selecting the half. A write is done only for a
  return with valid and ``we`` set and rd not x0.
* The live-value table has one flip-flop per thread and register (128). It
  records which bank was written last, at the same edge as the write.

Returns reach the macros two cycles after the port, which lines up with the
read of a consumer selected in the first cycle that its producer allows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Producer's return
     - Consumer
   * - *w*
     - At the writeback port
     - ..
   * - *w* + 1
     - In the writeback port register: rd no longer busy, op count lowered
       at the end of the cycle
     - Selected in I, since rd counts as free
   * - *w* + 2
     - Registered again, drives the write pins. Macros and live-value table
       are written at the end of the cycle
     - R1: the read address is sampled at the same edge, so the macro
       returns the old value
   * - *w* + 3
     - ..
     - R2: the bypass supplies the new value

In R2 each read compares its thread and register with the writes of both
ports that landed at the edge at which the read was sampled. A match takes the
written value over the live-value select. A consumer selected in *w* + 2 or
later reads the macros and the table after the write. x0 and operands that the
op does not read are 0. The macros keep their contents over a core reset,
and the reset points every live-value entry at bank A. A register that has
not been written since the last core reset therefore reads its bank A copy,
which holds the last value that write port 0 or MBIST wrote there, and is
undefined if that copy was never written since power-up.

Completion contract
-------------------

The IFU relies on the cluster for the rules in *McCall-IFU interface*,
sections "Writeback ports" and "Redirect and BTB training". In short:

* Ops of one thread return in issue order, each once, unless discarded.
* From the return of an op that redirects up to and including the cycle of
  its redirect, no younger op of that thread returns.
* With a flush the cluster discards every op of the thread that it holds and
  every later arrival with the old epoch.
* A non-branch op issued with predicted taken is redirected to the next word
  and trained not taken. Entries carry partial tags, so such false hits can
  occur, and nothing else would correct them.
* ``rst_n`` resets the cluster with the IFU, and no op issued before a core
  reset returns after it.

Flush and redirect
------------------

A redirect message is registered at the port. The next cycle is the flush
cycle when the message has ``redir_flush`` set. In that cycle:

* ``flush_valid`` and ``flush_thread`` go to the backend,
* the thread's PC takes ``redir_pc`` and F0 may select it at once,
* its F1 and F2 contents are dropped,
* its fetch queue entries are invalidated in place,
* its window is emptied, its busy bits and op count are cleared and its
  epoch flips,
* its miss wait and halt are cleared,
* a training in the message writes the BTB.

Some work of the thread goes on through the flush. An op of the thread that
is in an issue output register in the flush cycle is on its port in that
cycle, one cycle after the redirect cycle, with the old epoch, and the
cluster discards it. Ops of the thread in R1 and R2 in the flush cycle go no
further: the R2 and issue register valid bits load 0 for them. The flush has
cleared their busy bits and op count, and no return comes for them. When the
op dropped from R2 is the port 0 op of a pair, the port 1 op moves into the
port 0 issue registers, so that a single op is still on port 0. A return
registered in the flush cycle still writes the register file, since by
the contract it belongs to the redirecting op or an older one. A refill for the
thread completes into the cache.

Redirect latency is counted from the cycle in which the redirect is at the
port to the cycle in which the first instruction from ``redir_pc`` is on an
issue port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - First corrected-path instruction
   * - 0
     - Redirect at the port, registered at the end of the cycle
   * - 1
     - Flush cycle, F0 with the redirect PC
   * - 2
     - F1
   * - 3
     - F2, written into the fetch queue
   * - 4
     - D, written into the window
   * - 5
     - I
   * - 6
     - R1
   * - 7
     - R2
   * - 8
     - On the issue port

The count is eight cycles without contention, against a limit of ten.
Contention here means older live queue entries of other threads that fill both
decode slots, a refill write that cancels the thread's F0 or F1, a fetch queue
too full for the queue rule, or other threads picked ahead at issue. The two
spare cycles are kept for closure, for a register that timing may need in front
of a macro.

An old-epoch op reaches a port only in cycle 1, and the new epoch's not
before cycle 8. The cluster judges an arrival in a cycle in which it sends a
flush of the thread against its epoch before that flush, so the op in
cycle 1 differs from that copy by the one flip of its own flush, whatever
flushes of the thread follow. One epoch bit therefore cannot alias, even
when a thread is flushed in consecutive cycles.

Fetch and issue control
-----------------------

The ring register ``CTRL`` (*McCall-IFU interface*, section "Register ring")
turns off BTB prediction (``NO_PREDICT``) and the second issue port
(``SINGLE_ISSUE``). Both act on new work only: ``NO_PREDICT`` on the lookups
of fetch groups whose F0 comes after the ring access, ``SINGLE_ISSUE`` on the
selects after it. Groups already past F0, ops already selected, the
scoreboards, windows and op counts carry on as they are, so a change in
mid-run loses, repeats or reorders no op. Training goes on with prediction
off. A core reset clears the register, a ring reset does not.

The bench follows each write of ``CTRL`` bit by bit: the old value holds on
the ports until the bench queues the write, the new one from the second core
cycle after its response left on ``ring_out``, and either in between. In every
run it checks that port 1 stays idle while ``SINGLE_ISSUE`` is set, and that a
ready thread is passed over only for one other pick with the bit set and for
two with it clear. An op fetched with ``NO_PREDICT`` set must carry the BTB
fields of a missed lookup, and the ops of one epoch of a thread must then
follow each other word by word, since no group ends at a predicted slot. Every
pick that passes a ready thread over must rank ahead of it: fewer ops in the
execution units, or as many and first from the pointer. Four tests set the
register, each chained with ``+then`` onto a run whose own stimulus and checks
it leaves as they were. ``+test=workload``, the power and issue-rate
reference, is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
   * - ``+test=reset_ring +then=ctrl_ring``
     - Reset value 0, all ones reads 3, each value read back without the
       error bit, no alias at the eight addresses one bit away from 0x05.
       The value survives a ring reset, and a core reset clears it, after
       which the block issues two ops a cycle and predicts again
   * - ``+test=reset_tap +then=tap_power_up,single_issue``
     - The four-thread workload with ``SINGLE_ISSUE`` set from the first
       fetch: one op a cycle, all on port 0 (``single_issue_ipc``, 1.000
       over 2,000 cycles, at least 0.95 required), ``ISSUED`` exact, and two
       ops a cycle again once the bit is cleared
   * - ``+test=redirect +then=no_predict``
     - The workload with ``NO_PREDICT`` set from the first fetch: every taken
       loop branch reaches the cluster unpredicted and is redirected and
       trained. Cleared, the entries trained meanwhile hit and the redirects
       stop. Set again with every loop branch predicted, the predictions stop
   * - ``+test=random +seed=1 +then=ctrl_toggle``, ``+seed=2``
     - Each bit set and cleared in every order in the random programs, each
       write while all four threads issue, then the ``ISSUED``, ``FLUSHES``
       and ``MISSES`` counters read against the events that the bench saw

``make check-ctrl-bench-case`` puts six faults of the CTRL lines into copies
of the sources, one each (``tests/cases/ctrl_bench_faults.tsv``: port 1 left
valid, the second pick's thread not held back, BTB lookups left on, no clear
on a core reset, read bits swapped, an alias at addresses that end in 5), and
the bench must fail on every one.

Memories
--------

All 14 macros are the kit's. Each wrapper holds the macro and its MBIST input
mux, and a march access at an address beyond the macro's depth is suppressed.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Row
     - Accesses per cycle
     - Power (mW)
   * - Cache data
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.00
     - ``{set, way, PC[3:2]}``
     - One F1 read or one beat write
     - 5.0
   * - Cache tags
     - ``fakeram_32x46``
     - 2
     - 6.08 x 11.20
     - Set
     - One F0 read or the install write
     - 1.0
   * - BTB
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - ``{PC[9:5], PC[3:1]}``
     - One F0 read or one training write
     - 2.0
   * - Register file
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.00
     - ``{thread, reg[4:1]}``
     - One R1 read and one write
     - 2.5

The macros take 5,520 um2 together and 36 mW at the power per macro given in
the requirements. Each macro has its signal pins on one long edge, on M4, and
obstructs M1 to M4 over its whole area, so that signals can cross it on M5 to
M7. The kit's timing view of these macros is typical only, so the figures
below that depend on macro timing are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Reset
     - func, capture, mbist
     - shift
   * - ``clk``
     - ``rst_n``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_rst_n``
     - 10 ns
     - 10 ns
   * - ``tck``
     - ``trst_n``
     - 20 ns
     - 10 ns

Uncertainty is 30 ps for setup and 8 ps for hold on all three clocks. The three
clocks are asynchronous to each other in the functional, capture and MBIST
modes. In shift they come from one tester clock and are timed together. No
clock is divided or generated inside the block.

The core clock enters on the south edge under the inner corner of the L.
The ring clock and TCK trees are small and local to the ring node and the
TAP, next to their pins. Port budgets count from the mean clock arrival at
the registers of ``clk``, and insertion delay and skew are reported with the
timing model.

Clock tree
~~~~~~~~~~

The core clock has two trees below the main root buffer near its pin: the
main tree, which clocks the gates, the ungated flip-flops inside the block
and the macros, and the port tree, which clocks every flip-flop whose D or
Q reaches an ``iss*``, ``wb*``, ``redir*`` or ``l2_*`` port. The port tree
is built on its own so that its registers sit on leaves of their own near
their edge and arrive within a few picoseconds of each other. Its root
buffer stands beside the main root and hangs on its output, so that every
path between the two trees shares the root. The port registers' target
insertion delay is the mean arrival of all registers of ``clk``, which is
the reference of every port budget: about 360 ps at the slow corner and 190
ps at the fast one. The constraints take that reference at each corner from
the clock pin of the register nearest the mean (``-reference_pin``), so an
input path's hold at FF and its setup at SS each count from that corner's
own mean.

.. list-table:: Sinks of clk
   :header-rows: 1

   * - Group
     - Sinks
     - Region
     - Tree
   * - Issue output registers of both slots
     - 354 flops, ungated
     - notch south edge, above the register file
     - port tree
   * - Writeback capture registers (``return0_*``, ``return1_*``)
     - 82 flops, ungated
     - notch south edge
     - port tree
   * - Redirect and refill control at the ports
     - 12 flops, ungated
     - notch west edge, west edge
     - port tree
   * - Redirect and BTB training fields
     - 71 flops behind their gate
     - notch west edge
     - port tree, below the gate
   * - Refill beat and request registers
     - 158 and 26 flops behind two gates
     - west edge
     - port tree, below the gates
   * - Windows, fetch queue, scoreboards and other gated groups
     - about 8,990 flops behind 141 gates
     - inner corner, west arm
     - main tree, below the gates
   * - Other ungated flops
     - about 990
     - every region
     - main tree
   * - Macros
     - 14, with 22 clock pins
     - west arm (cache, tags, BTB), south arm (register file)
     - main tree, one buffer each

Each clock gate stands at the centre of the flip-flops that it clocks, and
the tree builder makes a small tree below it. The buffers above the gates
clock in every cycle, so the main tree is built from the sinks' places
alone, without the data paths, which in release 1.2 padded those branches
with 313 buffers against 130 (0.55 mW on the workload). The macros' clock
pins come off the tree while it is built and each macro gets a BUFx12f by
its pins, fed from the input of the nearest leaf buffer of the ungated main
tree, so that it is clocked at about the flops' arrival. The macro buffers
are placed before the port tree exists and the search for a leaf passes
buffers only, so no macro is fed below a gate or from the port tree, where
a closed gate would stop the macro's clock. A macro farther than 20 um from
every ungated leaf (the west arm's cache and BTB macros, 54 to 71 um) gets a
BUFx6f beside the leaf as well, which drives the long wire to its buffer.
Hung straight on the leaf's input net, three such wires made a sibling leaf
25 ps late, the latest register on a port path.

The port tree's gates are built first and the port tree after them, so that
the builder balances the branches through those three gates against the
ungated port flops. The port tree's wires are longer than the main tree's
for the same depth, so against the main tree it runs a few picoseconds
later at the fast corner than at the slow one. At the fast corner the input
paths' hold is checked, and a late capture register there costs hold delay
cells that the same path's setup pays about three times over at SS. The
port root's size is therefore chosen from BUFx6f to BUFx16f for the
smallest sum of the fast offset counted twice and the slow offset, and the
root is padded with BUFx4 cells only if the tree is more than 8 ps early at
the fast corner.

Padding and sizing can only delay the port tree. Where the builder makes
the main tree shorter than the port tree, so that the port tree is still
more than 10 ps late at the slow corner with no delay buffer and its best
root, the port root takes the clock port's net beside the main root, one
buffer earlier, and is padded and sized again. A trial layout of the
1.0 GHz grade ran 26.1 ps late at the tree stage and put a refill register
27.6 ps from the mean at sign-off; hung on the clock port's net its tree
came to -5.7 ps at the tree stage and the worst port register to 22.1 ps.
The port tree's paths to the main tree then share only the clock port, not
the root buffer. Release 1.4's tree is within 2 ps of the mean without
this step, so its layout is unchanged.

.. list-table:: Tree builder settings
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Root buffer
     - BUFx12f
     - drives the first level across the inner corner
   * - Tree buffers
     - BUFx4, BUFx6f, BUFx8, BUFx12f
     - the strong, full-drive sizes; the fractional ones are barred
   * - Skew bound
     - 30 ps
     - the builder's own bound for each tree; the port tree, being small, comes to about 18 ps, against the 25 ps that this release aims at for the port registers
   * - Slew aim
     - 50 ps
     - the clock-pin limit is 60 ps at the typical corner
   * - Data paths
     - not used (``-no_timing``)
     - see above
   * - Leaf clusters
     - at most 20 sinks within 50 um on the main tree, 24 on the port tree
     - without a bound the builder chose leaves of about 11 sinks once the port registers left the main tree, 1,077 buffers against 824; with the release 1.6 netlist a bound of 24 gave leaves of up to 24 sinks on BUFx12f cells, and 20 took the clock network from 2.67 to 2.41 mW on the workload
   * - Clock wire estimate
     - M5 resistance
     - the tree is routed on M4 to M7, and the platform's default estimate of 51 ohm/um is nearly three times M5's
   * - Non-default rule
     - the builder's default (upper half of the levels)
     - double spacing on the trunks

Two steps of the 900 MHz part alone follow the builder. A gated branch whose
root buffer drives flops and no buffer (41 of the 150 gated branches) takes
a BUFx4 root in place of the builder's BUFx12f: it reaches the flops at about
the same time, since it loads the gate less, and the clock network takes
0.03 mW less on the workload. Then, with the trees estimated on placement,
every gated branch whose flops' mean arrival at the slow corner comes more
than 15 ps before all registers' mean gets a BUFx2 in front of its gate, one
at a time up to three, and every plain leaf more than 15 ps after the mean
is sized up. The builder hangs each gate high enough to balance a deep
branch, so a small branch (a gate, its root and 3 to 12 flops) comes early,
and registers of every kind lie on port paths, ``rst_n``'s among them, so
the port skew goal of 25 ps holds them too. The routed registers lie within
about 18 ps before and 20 ps after the mean. The 1.0 GHz grade and the
16 KB part do not take these steps.

In shift the three clocks come from one tester clock, so after the trees
are built the ring clock and TCK roots are delayed with BUFx4 cells to the
mean arrival of ``clk`` at the slow corner, and the paths between the
domains need no hold buffers. Repair of the tree and of the data paths
follows.

.. list-table:: Expected clock figures (trial layouts at placement and after routing)
   :header-rows: 1

   * - Figure
     - Expected
     - Basis
   * - Port tree registers' spread
     - about 11 to 17 ps at the slow and the fast corner
     - trial with the port tree, routed and extracted by the flow
   * - Port tree registers' mean against all registers' mean
     - about 14 ps early at SS and 2 ps early at FF
     - same trial
   * - Port skew as the clocks check takes it: the farthest register on any
       port path, ``rst_n``'s included (about 2,200 registers), from all
       registers' mean
     - at most 25 ps at SS and FF
     - same trial, 20 to 23 ps by the flow's extraction
   * - Clock skew over all registers
     - about 45 ps at the slow corner, 30 ps at the fast one
     - same trial
   * - Clock buffers
     - about 930: main tree about 825, port tree about 35, port gates' trees about 25, 14 macro buffers and 4 feed buffers, about 15 delay buffers on the ring clock and TCK roots and their leaves, and port root padding only where the tree comes early
     - trial trees at placement
   * - Clock network power on the workload
     - about 2.4 mW against release 1.3's 2.11 mW: the port tree takes about 0.3 mW more than the main tree gives up
     - release 1.2 records; measured in the release run

Clock gates
~~~~~~~~~~~

A register group that holds its value in most cycles is clocked through an
``ifu_clock_gate``. Release 1.0 had 80 gates, on the window entries, the
fetch queue entries and the BTB valid groups. The workload's power breakdown
(record *Workload power against the plan*) showed about 1,900 flip-flops of
other registers with an enable that synthesis had built as a data mux in
front of the scan flop, so that their clock pins toggled in every cycle.
Release 1.1 puts gates on those groups, and on a few data registers that
loaded in every cycle although they are read only under a valid bit.

We gate a group when the gate saves more than it costs on the workload. A
flip-flop clocked in every cycle takes 1.09 uW at its clock pin and about
0.39 uW more as its share of the leaf buffers, 1.48 uW in all. A gate takes
0.31 uW at its own clock pin when it stays closed (the BTB valid gates in the
sign-off run on commit ``7cef257``), and is itself a leaf sink, with its own
share of 0.39 uW. Its output net costs what the leaf buffers of its flops
would have cost, but only in the cycles in which it is open. A group of N
flops open in a share p of the cycles therefore saves about
1.48 N (1 - p) - 0.70 uW. We gate every group of at least five flops that is
open in less than 90% of the workload's cycles. Groups that load in nearly
every cycle of the workload pay nothing there and stay as they are.

The rules for every gate:

* One gate serves every register of a unit instance that loads under the
  same enable. A replicated unit (bank, thread) has a gate in each copy.
* The enable is the register's load condition, or an earlier signal that is
  a superset of it where the load condition itself comes late in the cycle.
  The register then keeps its hold mux behind the gate. In every cycle in
  which release 1.0 loaded a register, its gate is open, so every register
  takes the same value in every cycle as in release 1.0, and the netlist is
  proved equal to the release 1.0 RTL (``make equivalence-1.0``). No
  register that loaded in every cycle is gated under a valid bit, because
  that would give it other contents in invalid cycles and leave that proof.
* A register with a synchronous reset keeps it, and its gate's enable
  includes the reset, so that the reset edge reaches the flops.
* The enable is formed in the cycle before the edge that it lets through and
  is captured by the gate's latch while the clock is low. Its setup check at
  the gate's clock pin is timed like any flip-flop input, at SS with 30 ps of
  setup uncertainty and the same derates, against a clock that reaches the
  gate earlier than the flops by the buffers below the gate. Hold is timed
  at FF with 8 ps. Three kinds of enable come late: the issue select's pop
  (window head copy and read pointer), the tag compare (cache valid bits and
  miss registers) and the port valid bits (``l2_rsp_valid`` after 555 ps,
  ``redir_valid`` after 500 ps). With a gate's setup of about 40 ps and
  80 to 180 ps of tree below it, the pop must reach the gate about 70 to
  140 ps earlier than it reached the hold muxes of release 1.0, and a port
  valid has about 235 ps (``l2_rsp_valid``) or 290 ps (``redir_valid``)
  inside the block once the gate's own delay, the tree below it and the
  OCV of the non-common clock paths are counted. These paths are reported as a
  group of their own (``make paths``), and a gate whose enable misses is
  taken off rather than given a looser constraint.
* The test enable is ``scan_en``, as on the first 80 gates. In shift every
  gate is open, so every chain shifts in every cycle. In capture
  (``scan_en`` low) each gate follows its functional enable, so a capture
  edge loads exactly the flops that the function would load, and the
  enable logic is tested through the flops that it gates.
* A gate whose enable ``test_mode`` would hold low in capture (the ring
  access response) also opens on ``test_mode``, and its fields keep their
  hold mux, so that they stay clocked and timed in capture and hold there
  as in release 1.0.
* MBIST holds fetch and issue idle, so their gates stay closed during a run,
  and the controller's own registers are gated by the run, which lasts from
  the start until done is set, so that the last fail pulses and the done
  delay are counted.

.. list-table:: Gated register groups added in release 1.1
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
     - Gates
     - Enable
   * - Refill
     - Response beat: bank, line, beat number, data and error
     - 158
     - 1
     - ``l2_rsp_valid``
   * - Refill
     - Request address
     - 26
     - 1
     - Reset, or a request loaded
   * - Redirect
     - Redirect PC and the training fields
     - 71
     - 1
     - ``redir_valid``
   * - Cache bank (2)
     - Miss line, victim way and the kept tag
     - 47 each
     - 2
     - A miss allocated
   * - Cache bank (2)
     - Valid bits of both ways
     - 64 each
     - 2
     - Reset, a fill or a clear
   * - Cache bank (2)
     - LRU bits
     - 32 each
     - 2
     - Reset, a lookup or a fill, all from flip-flops
   * - Fetch select
     - Thread PC
     - 30 each
     - 4
     - Reset, a flush of the thread, or the thread fetching in F1 or F2,
       all from flip-flops
   * - Align (2)
     - F2 registers
     - about 55 each
     - 2
     - The bank's F1 group live
   * - Window (4)
     - Head copy: register fields and masks
     - 108 each
     - 4
     - A pop, or a write while the head is empty
   * - Window (4)
     - Write pointer, read pointer
     - 12 each
     - 8
     - Reset or flush, with a write or a pop
   * - Register file
     - Live-value table, by thread and register quarter
     - 7 or 8
     - 16
     - Reset, or a write to the group
   * - Scoreboard
     - Busy bits, by thread and register quarter
     - 7 or 8
     - 16
     - Reset, a flush, an issue or a return into the group
   * - Ring registers
     - Flush count, miss count
     - 32 each
     - 2
     - Reset, a ring write to it, or its event
   * - Ring registers
     - Access response: read data and error
     - 33
     - 1
     - A ring access, or ``test_mode`` (the fields then hold)
   * - MBIST
     - Sequencer state, addresses, data and fail bits (``active`` to
       ``result``)
     - 33
     - 1
     - Reset, the start, or a run until done is set

The issue slots' R1, R2 and issue registers (about 1,000 flops), the F1 PC
bits, the register file's write and landed data, the writeback return
registers, the op counts and the issued-op count stay clocked in every
cycle. At two ops a cycle they load in nearly every cycle of the workload,
and the writebacks are valid in about 90% of them. The return data's enable
is also the block's tightest input path. The scoreboards are set at the
issue select's own edge, like the window's head copy, and were first left
out for that reason. They were gated once the first layout missed the power
goal by 0.19 mW and showed 86 ps of setup slack. Each group's set term comes
from the head's register mask rather than its register number, so that the
enable stays a superset of the load in every state, not only in the states
that the block reaches.

Release 1.4 adds one gate, 144 in all, on ``CTRL`` (the ring registers'
``ctrl_q``). ``CTRL`` is gated with two flops, below the five of the rule
above, because the formula shows a saving: it loads only on a ring write,
so it is open in about no cycle of the workload, and 1.48 x 2 x (1 - 0) -
0.70 gives about 2.3 uW. Its enable is the reset or any ring access, like
the counter gates', so that no field held in the ring domain reaches the
gate's latch, and ``ctrl_q`` keeps its hold mux behind it.

The allocation logic of each cache bank (``u_allocation``) adds three gates,
six in all, by the same formula. The owner of the miss (three flops) loads
at an allocation and at a flush of the owner. The protected lines (28 flops,
32 in the 16 KB part) load at an install and at an entry cleared, and the
refused marks and turn pointer (six flops) at a lookup of the bank, which
takes the hit into their data only. Each enable includes the reset.

Crossings
~~~~~~~~~

Every signal that crosses between domains passes through ``ifu_sync``. The
words that cross are held stable while the far side may sample them, the
ring's address, data and read data by the handshake and the MBIST fail bits by
the done delay. Each crossing path is bounded to one core period, so that a
word has settled well before it is used.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Rule
   * - Ring request and acknowledge
     - ``ring_clk`` to ``clk`` and back
     - Four-phase handshake. Each side returns its half to idle when either
       domain is reset
   * - MBIST start
     - ``tck`` to ``clk``
     - The start bit and the update pulse are synchronised without a reset,
       the pulse through one flop more, so the start bit of an update has
       arrived when the core sees the pulse rise. This holds for a TCK period
       of at least two core periods (20 ns against 1.111 ns). The start rule
       is in *McCall-IFU interface*, section "TAP"
   * - MBIST status
     - ``clk`` to ``tck``
     - Done is synchronised, and the 14 fail bits are captured only while the
       synchronised done is high. The fail bits change only during a run,
       done rises at least 64 core cycles, more than three TCK periods, after
       their last update, and a core reset clears done but keeps them, so the
       fail bits captured with a set done are final

In the capture and shift modes ``test_mode`` holds the crossings idle in both
directions, so that capture depends on one clock only.

Reset of each domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is synchronous, active low and sampled on the clock of its domain,
and each domain can be reset while the others run. The minimum pulse and the
reset PCs are in *McCall-IFU interface*, section "Clocks and resets". No port
accepts a transfer while the logic behind it is in reset. The bench resets each
domain alone in mid-traffic and makes an access in the first cycle after the
reset ends (``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_tap``).
A second core reset in the same run (``+then=reset_busy``) lands while busy
bits and bank B live-value entries are set in groups whose clock gates are
closed, and every thread must then issue, with its unwritten registers read
from bank A.

**Core reset** (``rst_n``). At the first edge at which ``rst_n`` is sampled
low, every core control flip-flop takes its reset value: thread state, cache
and BTB valid bits, LRU bits, the cache banks' protected lines, refused marks
and turn pointers, the fetch queue and window valid bits and
pointers, scoreboards, op counts, epochs, the live-value table, the port
valid bits, the ring registers, and the MBIST controller's run, done bit and
arming. Most data flip-flops (window and queue entries, pipeline operands) keep
their values, because every use of them is qualified by a valid bit that the
reset clears. A few data fields of the fetch side (the request address, the
flush thread, the F1 thread and the miss beat mask) are reset as well, which
changes nothing at the ports. The macros keep their contents. The cleared valid bits hide the
cache and BTB contents, and since the live-value table is cleared too, every
register reads its bank A copy until it is written again (see "Register file
and operands").

* From the first edge at which ``rst_n`` is sampled low, ``l2_req_valid``,
  ``l2_rsp_ready`` and both ``issN_valid`` are low, and writeback and
  redirect inputs are not taken. Writeback and redirect inputs are taken
  again from the first edge at which ``rst_n`` is sampled high.
  ``l2_rsp_ready`` is still low at that edge, so the first beat is taken at
  the next one. A beat offered at the edge that starts the reset is dropped with the rest of
  the state, and the L2 side, which is reset by the same signal, abandons it
  too.
* The execution cluster and the L2 side of the refill port are reset with
  ``rst_n``, so no op issued and no line requested before the reset returns
  after it.
* A running MBIST stops, done clears and MBIST is disarmed. The fail bits
  keep their values behind the cleared done. The start bit in the TAP is
  untouched, and a new run needs an update of ``MBIST_CTRL`` with 0 and
  then one with 1 after the reset.
* The ring node, which runs on ``ring_clk``, answers a request that comes
  during or just after the reset, or that the reset overtakes, as *McCall-IFU
  interface*, section "Register ring", states. The core side of the
  handshake is idle when the reset ends.
* After the reset each thread starts at its reset PC, enabled, and its first
  fetch misses. ``l2_rsp_ready`` rises at the first edge at which ``rst_n``
  is sampled high. A redirect in the first cycle after the reset is taken
  like any other.

**Ring reset** (``ring_rst_n``). The ring node is cleared. Messages that arrive
while the reset is low are dropped and ``ring_out_valid`` is low. A register
access that was waiting for the core is abandoned. The core side sees the
handshake return to idle and finishes or drops the access. The ring registers
keep their values, and fetch, issue and the TAP carry on. A message in the
first ring cycle after the reset is handled normally.

**TAP reset** (``trst_n``). The TAP enters Test-Logic-Reset with IDCODE
selected and clears the MBIST start bit. It is no update of ``MBIST_CTRL``
for the core, so it neither arms MBIST nor starts a run. A running MBIST is
not stopped, and the status synchronisers on the TCK side restart from zero,
so done reads 0 until it has been synchronised again. The core and the ring
carry on. ``trst_n`` is synchronous, so it acts only while TCK runs (see
"TAP").

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - What is timed
   * - func
     - 0
     - 0
     - All paths at speed
   * - shift
     - 1
     - 1
     - The chains, all three clocks at 100 MHz from one source
   * - capture
     - 0
     - 1
     - Launch and capture at the functional periods, crossings held idle
   * - mbist
     - 0
     - 0
     - The march paths at core speed, through the wrappers' input muxes

Constraints are written per mode. Setup and hold must close in all modes at
the slow and fast corners. We plan no multicycle or false path inside a clock.

Scan
----

Every flip-flop is a mux-D scan flop in one of 16 chains from ``scan_in[15:0]``
to ``scan_out[15:0]`` on the south edge. The flip-flops are swapped to their
scan versions after the floorplan, and the chains are stitched in placement
order after the first global placement. The longest chain may be at most 5%
longer than the shortest. With about 8,800 flip-flops (plan estimate, see
"Budgets") a chain is about 550 long, and a load takes about 5.5 us at
100 MHz.

Ring-clock and TCK flip-flops sit at the ends of chains that run near the
south edge. Wherever a chain passes from one domain to another, a lockup latch
follows the last flip-flop of the first domain. ``scan_en`` drives all scan
flops and the test enables of all clock gates through a buffer tree.
``test_mode`` holds the crossings idle. The scan description with the chains,
their order and lengths is built with the netlist, and a shift simulation runs
a pattern through each chain.

MBIST
-----

One controller in the core domain runs March C- on all 14 macros in parallel,
with the sequence and the fail bit order given in *McCall-IFU interface*,
section "TAP". It walks one address counter from 0 to 255 and back, and each
wrapper suppresses addresses at or beyond its depth, so each macro is marched
over its depth in the right order. All bits of the data word equal
``mbist_data``. Each wrapper compares its read data with ``mbist_expect`` and
returns a registered fail pulse one cycle after the data. The controller keeps
a sticky fail bit per macro, which the next run clears at the end of its first
March element and which a core reset leaves.

A run starts by the rule in *McCall-IFU interface*, section "TAP", which
also says that a second start during a run is ignored. It raises
``mbist_active``, which stops fetch select and issue select, and drives
``mbist_en`` so that the wrappers take the march in place of the functional
inputs. Ops selected before ``mbist_active`` rose still leave R2 and reach the
issue ports within two cycles, and their operands are undefined if the march
has already taken the macros. At one operation per cycle a run takes about
10 x 256 cycles plus the done delay, near 3 us (plan estimate).

MBIST overwrites the caches, the BTB and the register file, and refill beats
that arrive during a run are lost. The core is therefore reset before
functional use.

The ``+test=mbist`` bench run expects a clean pass on all 14 macros. The
``+test=mbist_stuck`` run places one stuck bit in one macro model, at the last
address of the deepest macro, and expects that macro's fail bit alone. A second
``+test=mbist_stuck`` run places one stuck bit in each of the 14 macro models at
once and expects all 14 fail bits, so that a wrapper whose compare or address
check is broken shows in its own bit.

TAP
---

The TAP follows the IEEE 1149.1 state diagram with a four-bit instruction
register. Its instructions and data registers are in *McCall-IFU interface*,
section "TAP". It differs from IEEE 1149.1 in three ways:

* ``trst_n`` is synchronous, like the other resets of the block. With TCK
  stopped it does nothing, and the TAP flip-flops may power up in any state.
  The core counts Update-DRs of ``MBIST_CTRL`` from its own reset on, and a
  walk with TMS high from any state passes at most one before
  Test-Logic-Reset, so such a state can at most arm MBIST and never starts a
  run.
* ``tdo`` is launched on the rising edge of ``tck``. A device that samples it
  on the next rising edge still sees the bits in standard order.
* There is no boundary-scan register, since the block has no pads, and so no
  EXTEST or SAMPLE/PRELOAD.

Floorplan
---------

Outline
~~~~~~~

The outline is an L in a bounding box of width *W* and height *H*. The
execution cluster's notch takes the northeast corner, 0.45 *W* wide and 0.5 *H*
tall, so the L covers 1 - 0.225 = 0.775 of the box. The utilization is 53% of
the L, counting standard cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Macro area
     - 5,520 um2
     - 2 x 1,404.5 + 2 x 68.1 + 2 x 351.1 + 8 x 234.1, from the macros'
       sizes
   * - Cell area
     - about 7,000 um2
     - Plan estimate (see "Budgets"), measured at the first synthesis
   * - L area
     - about 23,600 um2
     - (7,000 + 5,520) / 0.53
   * - Bounding box
     - 175 x 175 um
     - 23,600 / 0.775 = 30,500 um2, rounded up to a square of 175 um
   * - Notch
     - 78.75 x 87.5 um
     - 0.45 x 175 by 0.5 x 175
   * - West arm
     - 96.25 x 175 um
     - The full height, west of the notch
   * - South arm under the notch
     - 78.75 x 87.5 um, 6,890 um2
     - 29% of the L's 23,730 um2

The outline was fixed at RTL freeze from the synthesized cell area of that
netlist, at 187.056 x 187.920 um with a notch of 84.240 x 95.040 um, and the
floorplan script holds these figures since, so that a later netlist, such as
the gated one of release 1.1, keeps the outline, the pins and the bump array.
The script stops if a netlist would need more than the frozen L at 53%. The die is the bounding box, and the notch is covered by
hard placement and routing blockages on all layers unless the tools take a
polygonal die. The abstract shows the L. The sign-off command reports
utilization over the bounding box, where 53% of the L reads as 41%, so the
project's script reports the figure over the L.

Placement by data flow
~~~~~~~~~~~~~~~~~~~~~~

The data flow runs from the west edge, where the refill enters, to the notch.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Place (plan)
   * - Cache data, banks 0 and 1
     - MY, pins facing east
     - West arm, side by side, about 10 um in from the west edge and 30 um
       above the south edge. A channel of about 10 um between them takes bank
       0's pins. The strip along the west edge holds the refill port registers
   * - Cache tags, banks 0 and 1
     - MY, pins facing east
     - Beside the pin edge of bank 1's data macro, at mid-height
   * - BTB, banks 0 and 1
     - MY, pins facing east
     - Northwest, side by side above the data macros, beside the fetch logic
   * - Register file, eight copies
     - Bank A copies MY, bank B copies R0
     - South arm, two rows of two pairs under the notch's south edge

Fetch logic and the fetch queue lie in the northwest and toward the inner
corner of the L. Decoders, windows and issue select lie around the inner
corner, between the fetch queue and the register file. The ring node and the
TAP sit by their pins on the south edge under the west arm. The
MBIST controller stands near the inner corner, from where its bus reaches all
14 macros within about 150 um. Macros are not rotated.

The west arm column holds the data macros (84 um) and the BTB macros (42 um)
with their halos in about 135 um of its 175 um height. With the refill strip,
the two data macros, bank 0's channel and the tags beside bank 1, the data row
reaches about 64 um from the west edge, which leaves about 32 um of the arm's
width beside it for the fetch stages.

Register file block
~~~~~~~~~~~~~~~~~~~

Copy *k* of bank A and copy *k* of bank B stand side by side with their pin
edges facing one channel. The live-value mux for read port *k* then lies in
that channel, between the two macros that it selects from, and each operand bus
runs straight up to the issue pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Pair width
     - 23.5 um
     - 2 x 8.36 um + a 6.78 um pin channel
   * - Row width
     - 47.0 um
     - Two pairs back to back
   * - Block height
     - 62.0 um
     - 2 x 28 um + a 6 um row channel
   * - Side margin under the notch edge
     - 15.9 um each side
     - (78.75 - 47.0) / 2
   * - Cells per pin channel
     - about 450, about 45 um2 in 190 um2
     - Wrapper input muxes of two macros and the read muxes of one copy
       (estimate)

The upper row stands about 17 um below the notch edge, which leaves room for
the R2 muxes and the issue output registers, and about 8 um remain to the south
edge. One row of eight macros would take 66.9 um of the 78.75 um edge and leave
about 3 um per pin channel for 416 pins, which is why we use two rows. The
rows in the channels are short and lie between macros. The floorplan places
their tap cells explicitly, since each cell must still be within the tap
distance of the sign-off rules.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Length
     - Ports
     - Pins
     - Mean spacing
   * - Notch south edge
     - 78.75 um
     - ``iss0_``, ``iss1_``, ``wb0_``, ``wb1_``
     - 436
     - 0.18 um
   * - Notch west edge
     - 87.5 um
     - ``redir_``
     - 99
     - 0.88 um
   * - West edge
     - 175 um
     - ``l2_``
     - 189
     - 0.93 um
   * - South edge, under the west arm
     - 96.25 um
     - ``clk``, ``rst_n``, ``ring_``, TAP, ``scan_``, ``test_mode``
     - 139
     - 0.69 um

The writeback pins sit in the middle of the notch's south edge, above the
register file, and the two issue ports take the rest of that edge, port 0 on
the west side. The redirect pins lie on the notch's west edge beside the fetch
logic. ``clk`` and ``rst_n`` sit under the inner corner, with the ring, TAP and
scan pins west of them.

The notch's south edge is the crowded one. With pins on one M5 track in four
(0.192 um) and one M7 track in four (0.256 um), it has 410 + 307 = 717 slots
for 436 pins, 61% of them used. Pins on the notch edges lie inside the
bounding box, so they are placed at computed coordinates rather than spread
along the die boundary.

Power
~~~~~

The block's power is that of the sign-off command's power check on the final
layout: the testbench's workload run (four threads, two ops issued per cycle)
at 900 MHz and the typical corner, with the parasitics extracted from the
layout, averaged over the measured window of the run (from 1,681 to 4,459
ns, after reset and warm-up). Each memory takes the power that the
requirements give it (5 mW for a 256x128, 2.5 mW for a 64x64, 2 mW for a
256x32 and 1 mW for a 32x46), which the sign-off configuration adds per
instance. The checks read copies of the kit's memory views without their
power groups, because those views give every memory clock pin the same
placeholder energy of 1.345 pJ per edge, on both edges and for every size,
which counted each memory a second time (104.1 mW in all, record *Workload
power against the plan*). The figures below are those of the whole
sign-off runs of release 1.0 (commit ``df761f2``) and release 1.1 (commit
``2046a41``), broken down by ``make power-breakdown``.

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Plan estimate
   * - Clock network: tree buffers and inverters, clock gates (80, then 143)
     - 2.83
     - 2.36
     - about 24 together
   * - Sequential: 10,870 flip-flops and 2 lockup latches
     - 4.95
     - 3.68
     - ..
   * - Combinational, the nets that the memories drive included
     - 6.27
     - 5.92
     - ..
   * - Memories, at the requirements' figures
     - 36.00
     - 36.00
     - 36
   * - Total
     - 50.06
     - 47.95
     - about 60

Leakage is 0.03 mW at the typical corner and is counted above. In release
1.1 the register file takes 21.7 mW, the cache banks 12.3 mW and the BTB
4.1 mW, almost all of it the memories' own figures. The four windows take
2.8 mW and no other unit more than 2.3 mW. The memory figures rest on the
requirements, not on a memory view, so they are estimates.

In release 1.0, 7,568 of the 10,870 flip-flops (70%) sat behind the clock
gates of the window entries, the fetch queue entries and the BTB valid
groups, and 1,882 more belonged to registers with an enable that synthesis
built as a data mux, clocked in every cycle at 2.8 mW. Release 1.1 gates
those registers (see "Clock gates"), with a goal of at most 48.0 mW on the
workload, about 2 mW below release 1.0, which stands on ``power_mw`` in the
sign-off configuration. 9,241 flip-flops (85%) sat behind 143 gates in
release 1.1, open in 9.1% of the cycles weighted by their flops, and release
1.4 puts the two CTRL flops behind a 144th. The 1,434
flip-flops on ``clk`` that are still clocked in every cycle take 2.2 mW with
their leaf share, most of them in the issue slots, which load in every cycle
at two ops a cycle.

We had estimated 1.5 to 1.9 mW of saving from the planned gates. The first
layout with them saved 1.9 mW, and two more steps took the rest: gates on
the scoreboard, and delay cells for hold repair, which replaced the buffer
chains that the port registers behind the new gates had drawn (record
*Clock gates on the enable registers*). The whole run measured 47.95 mW,
2.11 mW below release 1.0.

Power grid
~~~~~~~~~~

Power comes from bumps on a square array at a 50 um pitch over the whole L,
each on a 16 um pad that lies wholly over the L. Neighbouring sites are
50 um apart in x and in y, and the rails alternate in both directions, so
that each site's four neighbours belong to the other rail. The origin of the
array and the rail at it are chosen for the shortest distance from any
memory's centre to a bump of each rail (45 um), then for the most pads of
the rail that gets fewer. This gives 12 sites, 6 per rail. M9 and M8 straps
of each rail repeat every 7.14 um in phase with the array, with an M9 VDD
strap under every column of sites, so each VDD pad covers three M9 straps of
its net and each VSS pad two, and a pad lands on all of them with a via
array the size of the pad. From M8 and M9 the current goes down through M7 to M5 straps and into the
M1 and M2 rails that follow the rows. Straps on M5 cross each macro and join
its M4 power pins. Signals route no higher than M7.

The south arm is the hot spot. It carries the 20 mW of the register file
macros and about 7 mW of logic in its 6,890 um2, about 3.9 W/mm2 against the
L's average of about 2.5 W/mm2 (plan estimates). M8 and M9 are widened to
2 um over it, and the register file is spread over two rows to share the
load between bump sites.

IR budget
~~~~~~~~~

The requirement is a static drop within 3% per rail at 1.25 times the larger
of two loads, the four-thread workload and MBIST with all macros running. Both
loads give each macro its full power, and MBIST leaves fetch and issue idle.
Static drop is linear in current, so the limit becomes 2.4% at 1.0 times the
load, which is 16.8 mV at the typical corner's 0.7 V.

The drops of the levels of a hierarchy add. Here the bumps land on this block's
M9, and no chip grid lies between a bump and the block, so the chip keeps no
share of the on-die static drop over the L and the whole 2.4% is the block's. A
chip that routes a grid of its own level over the block would have to take its
share from this figure, which would change the specification's limit.

The sign-off command's IR check feeds each rail at the bump points that the
power grid stage writes, every strap under every pad, and loads the grid with
the workload's power above. A project script checks the MBIST load at the
slow corner, fed at the same pads.

.. list-table:: Static drop of the final layout, worst node per rail
   :header-rows: 1

   * - Load
     - VDD
     - VSS
     - Run
   * - Workload, 1.0 times (48.0 mW)
     - 1.24%
     - 1.44%
     - Sign-off IR check alone, typical corner, on the flow of commit
       ``d58f26c``
   * - MBIST, all 14 macros, 1.25 times (62.0 mW)
     - 1.78%
     - 2.06%
     - ``make check-ir-mbist``, slow corner, same layout

These are preview figures, and the release runs give the figures of record.
Both rails are within the limit under both loads. MBIST at 1.25 times is the
binding load and VSS the worse rail, with 0.94 points to spare. The worst
nodes lie at the register file in the south arm, which four sites feed, two
of each rail. The figures rest on the requirements' memory power and on
memory views that are typical only, so they are estimates. Record *Bump
array at a 50 um pitch* compares them with the earlier array of 22 sites,
and record *Static drop fed at the bumps* gives the runs that led to this
grid and feed.

Spare cells and decaps
----------------------

The layout carries spare cells, so that a late functional fix can be made by
changing metal only, and decap cells in its fill. Neither changes the
function, the outline, the floorplan, the pins or the bump array.

Spare cells
~~~~~~~~~~~

The mix follows the fixes that this block is most likely to need after its
masks are made: an extra term in the one-cycle issue select or a scoreboard
(two- and three-input NAND and NOR, AOI and OAI), a changed rank or compare
in fetch select (XOR and XNOR), a 2:1 select in the refill, redirect or ring
read mux (AOI22 or OAI22 with an inverter), a state bit in the refill or
redirect control (a flip-flop), and polarity, fan-out or hold fixes
(inverters and buffers). The cells are the RVT flavour, which 93% of the
block's cells use, at drive x1 or x2 (SDFHx1 for the flip-flop, the scan flop
of the rest of the block).

Every cluster carries each of the twelve gate kinds and a flip-flop, so
that every kind lies within the reach of every cell. The control mix adds
the inverters and two-input gates that a change of control logic uses most.
The CTRL change of release 1.3 used 10 inverters, 6 NAND2 and 6 NOR2 among
its 33 gates.

.. list-table:: Cluster mixes
   :header-rows: 1

   * - Cell
     - Control cluster
     - Datapath cluster
   * - INVx2
     - 3
     - 1
   * - BUFx2
     - 1
     - 1
   * - NAND2x1, NOR2x1
     - 2 each
     - 1 each
   * - NAND3x1, NOR3x1
     - 1 each
     - 1 each
   * - AOI21x1, OAI21x1
     - 1 each
     - 1 each
   * - AOI22x1, OAI22x1
     - 1 each
     - 1 each
   * - XOR2x1, XNOR2x1
     - 1 each
     - 1 each
   * - SDFHx1
     - 1
     - 1
   * - TIEHIx1, TIELOx1
     - 1 each
     - 1 each
   * - Cells
     - 19 (16 gates, 1 flop, 2 ties)
     - 15 (12 gates, 1 flop, 2 ties)
   * - Area
     - 2.25 um2
     - 1.95 um2

Cluster sites stand on a grid of 8 by 8 over the bounding box, a pitch of
23.4 by 23.5 um, so that every point of an open area lies within 16.6 um of
a site. A grid point in the notch is dropped, and one on a macro or within
2 um of it moves to the nearest free point of the core. A site closer than 6
um to an earlier one is dropped. Where a cell then lies farther than 18 um
from every site, a site is added at that cell, so that the cells that later
stages add or move (port buffers, tree and repair cells) still find a
cluster within 20 um. Each pin counts as a cell at the free point nearest to
it, where its port buffer will stand, and a cell that global placement left
on a blockage counts at the free point where legalization will put it.

A site takes the control mix when at least 50 flip-flops within 20 um of
it hold control state and they are at least 30% of the flip-flops there.
Every other site takes the datapath mix, including a site in an empty
margin that serves only pins and port buffers. Datapath flip-flops are the
window entries, the fetch queue words, the BTB valid bits, the issue slots'
operand and payload registers, the writeback and refill data, and the ring
and TAP data registers. Every other flip-flop counts as control. The
placement log gives both counts for each site.

Reach and room for a change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare list holds three targets on a layout without used spares:

* Every standard cell lies within 20 um of a cluster site.
* For each spare kind, every standard cell lies within 20 um of a cluster
  that has a free spare of that kind.
* The free spares within 20 um of a cell of the issue select, and those
  within 20 um of a cell of the ring registers, can each take the gates and
  flops of the CTRL change (``eco/ctrl/logic.tsv``). A kind takes its own
  cells first and then the cells that serve it with tied inputs, in the
  order that the change planner uses (an XOR2 with one input high serves as
  an inverter). The netlist is flat, so the units' cells are found by name
  (``u_backend.u_issue_select.*``, 22 cells, and ``u_ring.u_regs.*``, 144
  cells), which finds their registers, clock gates and synchronizers but
  not their gates.

After a metal-only change the list reports the last two figures for the
spares left and does not hold them, since a change that uses the only spare
of a kind in a cluster lengthens that kind's reach.

The figures below come from the spare list and the floorplan check of
release 1.4's release run (eight threads). The first trial of the mix, at
four threads on commit ``d6fb55e``, had 836 spares in 52 clusters.

.. list-table:: Spare cells in release 1.4
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 53 (15 control, 38 datapath)
   * - Cells
     - 855, 1.70% of the 50,268 placed standard cells
   * - Of them gates, flip-flops and ties
     - 696, 53 and 106
   * - Area
     - 107.9 um2, 0.4 points of utilization of the L (53.7% with the
       spares, 53.3% without)
   * - Farthest standard cell from a site
     - 17.28 um, against a reach of 20 um
   * - Farthest standard cell from a spare of each kind
     - 17.28 um for every kind, each in all 53 clusters
   * - Farthest spare from its site
     - 2.86 um
   * - Free within reach of the issue select
     - 7 INVx2, 4 BUFx2, 5 NAND2, 5 NOR2, 4 NAND3, 4 NOR3, 4 AOI21,
       4 OAI21, 4 AOI22, 4 OAI22, 3 XOR2, 4 XNOR2 and 4 SDFHx1. The CTRL
       change fits, its ten inverters on 7 INVx2 and 3 XOR2 with one input
       tied, and one NAND2 and one NOR2 on a NAND3 and a NOR3
   * - Free within reach of the ring registers
     - at least 10 of every kind. The CTRL change fits on cells of its own
       kinds

The issue select is the tighter of the two. Its NAND2 and its inverters
are exactly used up by a second change the size of CTRL.

The sites come from the placement, so the room by a unit can change with
it. The 1.0 GHz grade's first placement left two sites, both of the
datapath mix, within reach of the issue select, which cannot hold the
change (three AOI22, one a cluster, and six NAND2). The plan therefore
keeps three sites within the planned 18 um of the named cells of the issue
select and of the ring registers, and where a placement leaves fewer it
adds a site with the control mix at the free point nearest the unit's
centre. Release 1.4's placement already has three at both, so its plan is
unchanged.

The count comes from the placement too, since a site takes the control mix
by the flops near it. The grade's placement gave 13 control sites of 53
and 847 spares, eight under release 1.4's 855, so the plan holds at least
855 spares in every grade: where the sites' own mixes give fewer, the
datapath sites with the most control flops within 20 um take the control
mix, one at a time, until the count is reached. Release 1.4's placement
gives 855 without it.

Cluster *n* names its cells ``spare_n_CELL_i`` (for example
``spare_12_nand2x1_0``), its ties ``spare_n_tie_low`` and
``spare_n_tie_high`` and their nets ``spare_n_low`` and ``spare_n_high``. A
check of a later metal-only change excepts every instance and net named
``spare_*``. The final figures are those of the spare list in the hand-off
views (see *McCall-IFU integration notes*).

How spares are made
~~~~~~~~~~~~~~~~~~~

The placement stage creates the spares after global placement and after the
clock gates have moved to their flops, since only then are the control and
datapath areas known. The cells of a cluster start in a block of rows around
its site, and the legalization that follows the first design repair moves
them into free sites nearby. They are then locked, so that later repair and
legalization leave each cluster where it was legalized.

* Inputs are tied and outputs are open. The inverters and buffers hang on the
  tie-high, every other input on the tie-low. Each tie drives one net inside
  its cluster, routed on M2 to M4 and at most about 13 um long, so that a
  change cuts a short wire.
* The gates, the ties and both tie nets are dont_touch, so that repair
  neither resizes nor buffers them. Repair in the layout removes no unloaded
  cell, and synthesis never sees the spares.
* The flip-flops are not dont_touch, because the tree builder stops at a
  dont_touch flop. Their clock, data, scan input and scan enable are on the
  tie-low, so they are neither clock sinks nor part of a tree, and the stitch
  script leaves every ``spare_*`` flop out of the chains. The 16 chains keep
  all functional flops.
* The spare list in the hand-off views is written from the final database.
  It counts the spares of each kind against the plan, fails on any that is
  missing or moved out of its cluster, and holds the reach and the room for
  a change given above.

Decaps
~~~~~~

Decap cells (DECAPx10 to DECAPx1, in the Vt flavour of their neighbours)
take every gap of at least four sites (0.216 um) after the last placement
change and before detailed routing, so that the router sees their M1 shapes.
Plain fillers close the gaps of one to three sites. Both go in together,
largest cell first, since decap cells alone cannot close a gap of two sites.
No region is left without decaps beyond those narrow gaps. The ECO rounds
take decaps and fillers out together, repair, and fill again before routing.
In release 1.2 the decaps are 48,024 cells of 10,305 um2, 94% of the fill
area, and the plain fillers 30,428 cells of 633 um2.

The kit's Liberty has no decap cells, so the decaps carry no capacitance
figure and no leakage in the power figure. Their count and area are given
from the final database. A decap's gate leakage is real in silicon and is
not in the power figure.

Utilization
~~~~~~~~~~~

The floorplan check reports the utilization of the L with the spares counted
as cells, taps and macros counted as before, and decaps and fillers left
out. That figure is held to the specification's 53%. It also reports the figure without the
spares, which is the figure of release 1.1 (53.3%).

Checks with unloaded cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlists from placement on carry the spares, which load nothing and are
driven by ties. The sign-off checks and the project's own read them as
follows:

* The placement, routing, DRC and LVS checks see the spares as any cell, and
  the decaps as physical cells without a netlist entry.
* The equivalence checks compare outputs and registers, so an unloaded gate
  is outside every cone. A spare flop is a register that matches nothing in
  the RTL and drives nothing.
* The floorplan check counts the chains and their lengths on functional
  flops only, and reports the spare flops apart, each with its clock on its
  cluster's tie-low and outside every chain. It holds the spare gates to
  their cluster's ties and their outputs open. The scan description leaves
  the spare flops out, and it and the scan simulation trace the same 16
  chains.
* A spare in a metal-only change's list of used spares is held to its
  listed wiring instead, by the spare list and the floorplan check, and a
  used flop counts as a functional flop (*McCall-IFU integration notes*,
  "Metal-only changes").

Metal-only change: the CTRL register
------------------------------------

Release 1.3 adds the ring register ``CTRL`` (*McCall-IFU interface*,
section "Register ring") to the release 1.2 layout by metal alone: spares
are wired in, pins of release 1.2 cells move to new nets, and every cell,
fill included, stays where it was. In release 1.3 the RTL in ``rtl/`` stayed
that of release 1.2, and ``eco/ctrl/rtl.patch`` turned a copy of it into
release 1.3's. Release 1.4 takes that RTL as the sources of record and
builds it on every layer; this section describes release 1.3's change, which
the metal-only method still rebuilds with ``ECO_DIR=eco/ctrl`` and
``BASE_COMMIT=a100146`` (*McCall-IFU integration notes*, "Metal-only
changes").

Base
~~~~

The patch goes onto the release 1.2 layout rebuilt from its commit
(a100146) by ``make eco-base``. The rebuilt final netlist, DEF and GDS (the
GDS with its library and structure dates left out) must equal the checksums
in ``eco/ctrl/base.sha256``, taken from a build of that commit. A base that
differs stops the patch, and the check fails on a checksum file with one
wrong digest (``make check-base-case``).

Logic
~~~~~

The new RTL was synthesized and its registers' next-state functions compared
with release 1.2's netlist by simulating both on the same random states. The
change reaches the fan-in cones of the two CTRL bits, the ``lookup_done``
flops of both BTB banks, the ring response (``ack_data[1:0]``,
``ack_error``), the port 1 slot's valid flop, and every register behind a
thread's issue (window heads and counts, busy bits and op counts). Those
cones in the release 1.2 netlist were found by the same simulation, which
names the nets that carry the RTL's ``ready``, ``first``, ``second`` and
``issued`` of each thread.

The patch is ``eco/ctrl/logic.tsv``: 33 gates, two flops and 19 moved pins.
``scripts/eco_plan.py`` maps each gate onto the nearest free spare that can
serve it, counted from the cell that it feeds, in the file's order, and
writes the used spares (``eco/ctrl/spares.tsv``) and the moved pins
(``eco/ctrl/moves.tsv``). A spare of another kind serves where tying its
extra inputs gives the function: an AOI22 with both B inputs low is a NAND2,
an OAI22 with one B input low is an OAI21, and an XOR2 with one input high is
an inverter. NAND3, NOR3, AOI21 and OAI21 come from control clusters only.

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
     - Flops
     - Moved pins
     - Clusters
   * - CTRL register and its outputs
     - 2
     - 2
     - 1 (scan)
     - 19
   * - SINGLE_ISSUE: issue of each thread
     - 7
     - 0
     - 12
     - 19
   * - SINGLE_ISSUE: port 1 valid
     - 2
     - 0
     - 1
     - 26
   * - NO_PREDICT: both BTB banks, and a repeater
     - 5
     - 0
     - 2
     - 11, 12, 14
   * - Address 0x05, next state, read data and error
     - 17
     - 0
     - 3
     - 3, 8, 9

.. list-table:: Spares used and left, by cluster
   :header-rows: 1

   * - Cluster
     - Kind
     - Used
     - Left
   * - 3
     - datapath
     - 1
     - 9
   * - 8
     - control
     - 5
     - 13
   * - 9
     - control
     - 11
     - 7
   * - 11
     - control
     - 2
     - 16
   * - 12
     - control
     - 2
     - 16
   * - 14
     - control
     - 1
     - 17
   * - 19
     - control
     - 11 (both flops)
     - 7
   * - 26
     - datapath
     - 2
     - 8

SINGLE_ISSUE acts where the issue select has the most room. Each thread's
issue gate takes, in place of its not-ready input, a new term formed from
that input, SINGLE_ISSUE, and the term that the select already forms and
that marks the first pick among the thread's issues (the NOR of two rank
terms for thread 0, ``_18252_`` for thread 1, ``_30607_`` for thread 2 and
the inverse of ``_30610_`` for thread 3). Those terms depend on every other
thread's readiness and come about as late as the picks themselves
(``_30607_`` at 925 ps against 799 ps for the not-ready input that it
joins), and each spare gate with its detour of about 10 um each way costs
30 to 67 ps (design review rows 27 and 34). In the patch stage's own timing
at SS the moved pins of the four threads fall from 157 to 235 ps of slack to
28 to 44 ps, and the port 1 valid from 138 to 37 ps, so the patch sets the
block's worst setup path (27.5 ps against 38.4 ps in the base with the same
extraction). The port 1 slot keeps its pick and registers it as invalid, so
its entry path, with 84 ps of slack for thread 3, carries no gate: a first
trial that held the second pick off at its source read -29 ps there. The
RTL is written the same way, so that the netlist and the RTL agree register
by register.

New flops
~~~~~~~~~

The two CTRL bits are the two SDFHx1 of cluster 19. Their outputs are
buffered by the cluster's two INVx2, and NO_PREDICT, which runs some 100 um
north to the BTB flops, passes a BUFx2 of cluster 14 on the way. The first
layout drove both bits through an XOR2x1 and an XNOR2x1 wired as inverters,
and sign-off's electrical check read 0.51 ns of slew at the BTB gates
against the 0.32 ns limit; the patch stage now holds its slew and load to
Liberty's limits and stops on a violation. Their clock is
``clknet_leaf_28_clk``, an ungated leaf of the core tree whose 18 sinks are
15 op count bits and bit 1 of the pointer of the issue select, thread 0's
head valid flop and bank 1's cache read flag, with no port register among
them, since port skew read 29.95 ps against the project's 30 ps target in
release 1.2 (29.96 ps in release 1.3). The bits need no clock gate: a ring write takes one cycle,
and the hold path through their own next-state logic is three gates long.
They join scan chain 5 by metal after
``u_backend.gen_thread[2].u_window.head_masks_q[41]``, whose ``QN`` net has
three loads on M1 to M3. Chain 5 grows from 680 to 682 flops, and the chains
then hold 679 to 682 flops (0.4%). Both neighbours are core-clock flops, so
no lockup latch is needed, and each flop's ``QN`` feeds the next scan input
as everywhere in the chains, so the scan description traces the inversion.

Layers
~~~~~~

New nets, and nets that lose a pin (whose wires are removed whole), are
routed on M2 to M4. Nets that only gain a pin keep their wires, and the
router adds a branch within their own layers. The router sees only the 77
changed nets: every other net is held as special wiring in its session, and
only the changed nets' wires are copied back into the layout.

.. list-table::
   :header-rows: 1

   * - Layers
     - Held or changed
     - Why
   * - M8, M9, V7, V8, Pad
     - Held
     - The power grid and the bump layers; no signal runs there
   * - M2 to M4, V1 to V3
     - Changed
     - The new routes and their vias to the pins
   * - M1
     - Changed
     - The M1 enclosures of the new vias on spare and cell pins
   * - M5 to M7, V4 to V6
     - Changed
     - Three nets that gain a pin already run on M7 (the clock leaf, a copy
       of ``rst_n`` and a ring address bit), and the router reaches them
       there; existing M5 wires are split where a branch joins

The M5 to M7 changes are small (48 shapes added and 5 removed, against
2,535 added on M1 to M4), but any change to a layer is a new mask, so only
M8, M9 and their vias are held. Holding M5 to M7 would need the branch of
each such net to join its wires on M4 or below, which the router does not
offer for a net that keeps its wires.

Used spares and checks
~~~~~~~~~~~~~~~~~~~~~~

``eco/ctrl/spares.tsv`` lists each used spare with its function and every
pin's net. The spare list and the floorplan check pass a listed spare that
is wired as listed, and fail on an unlisted spare off its ties and on a
listed one still on them (``make check-spare-used-case``).
``make check-patch-plan`` holds the committed lists to a fresh run of the
planner, and ``make check-patch-logic`` compares the final netlist with the
release 1.3 RTL on 2,048 random states, register by register, memory input
by memory input and output by output. It fails on a patch that leaves out
one moved pin (``make check-patch-logic-case``). Sign-off's equiv and rtl
checks then prove the final netlist against the new RTL's netlist and RTL.

1.0 GHz speed grade
-------------------

The 1.0 GHz grade is the same block for the application processor's faster
part: the same RTL, macros, outline, bumps and grid, MBIST and planned clock
tree, laid out from synthesis at a core period of 1,000 ps. Its scan chains
and spare clusters are built by the same rules from its own placement (16
chains within 5%, lockups at domain crossings, every gate kind and a flop in
each cluster within reach), so it hands off its own scan description and
spare list. ``make GRADE=1000`` builds it under ``build/grade_1000``, and
``signoff/mccall_ifu_1000.toml`` signs it off, reading a copy of
``design.json`` with the grade's period so that the testbench, the
gate-level runs and the workload run at 1,000 ps. The 900 MHz part stays the
default build, without the grade's flow settings.

.. list-table:: Clocks and budgets of the grade
   :header-rows: 1

   * - Item
     - 900 MHz part
     - 1.0 GHz grade
   * - ``clk`` in func, capture and mbist
     - 1,111 ps
     - 1,000 ps (MBIST at core speed)
   * - ``clk`` in shift, ``ring_clk``, ``tck``
     - 10 ns, 10 ns, 20 ns
     - the same
   * - Writeback, redirect and refill inputs
     - 610, 500 and 555 ps
     - the same, as absolute delays
   * - Issue and refill outputs
     - 450 and 500 ps
     - the same
   * - Ports without a stated budget
     - 40% of their clock
     - 40% of their clock
   * - Setup goal at SS, every mode
     - +55 ps
     - +50 ps (5% of the period)
   * - Workload power goal
     - 48.0 mW
     - 54.0 mW

The cluster and L2 drive their outputs as long after the edge in either
grade, so the port budgets stay absolute and the time left inside the block
shrinks by the full 111 ps. The ports at 40% of their clock follow the
period, so ``rst_n`` falls from 444 to 400 ps, which the integration notes
state for the chip. The workload's power window is the pair of times that
the workload run prints (``workload_start_ns``, ``workload_end_ns``), so it
covers the same 2,500 measured cycles at either period.

.. list-table:: Time inside the block at 1,000 ps (estimate)
   :header-rows: 1

   * - Port group
     - Budget
     - Inside
     - Less derates and the port tree offset
   * - Writeback inputs
     - 610 ps
     - 325 ps
     - 278 ps
   * - Redirect inputs
     - 500 ps
     - 435 ps
     - 388 ps
   * - Refill inputs, ``l2_req_ready`` included
     - 555 ps
     - 380 ps
     - 333 ps
   * - Issue outputs
     - 450 ps
     - 430 ps
     - 411 ps
   * - Refill outputs
     - 500 ps
     - 380 ps
     - 361 ps
   * - ``l2_rsp_valid`` to its clock gate
     - 555 ps
     - 124 ps
     - counted in the inside time

The inside time is the period less the budget, the uncertainty and the
flop's setup or clock-to-output, as in "Budgets". The last column takes
about 33 ps of derates at SS and the port tree's offset of about 14 ps
(early at SS), which costs input paths and helps output paths. Every group
keeps room for its logic, and ``l2_rsp_valid`` is the tightest, with 74 ps
past the setup goal for its input buffer and the wire to its gate.

Paths at 1,000 ps
~~~~~~~~~~~~~~~~~

We timed release 1.4's routed database (commit ``ff90026``) at 1,000 ps
with its sign-off parasitics (``make paths`` with the grade's constraints,
``PATHS_SETUP_BELOW_PS=50``). Func, capture and mbist give the same figures,
since the worst paths are functional in all three.

.. list-table:: Setup at SS on release 1.4's layout at 1,000 ps
   :header-rows: 1

   * - Group
     - Worst slack
     - Endpoints under +50 ps
     - Worst path
   * - Input to register
     - -18.3 ps
     - 22 (941 ps short in all)
     - ``wb1_valid`` to ``return1_data_q[5]``, through an HB1xp67 (112 ps)
       and an HB3xp67 (80 ps)
   * - Register to register
     - -0.9 ps
     - 116 (1,615 ps)
     - thread 1's window ``read_pointer_q[2]`` to ``head_masks_q[42]``, an
       RVT AND4x1 of 84 ps
   * - Register to macro
     - +7.7 ps
     - 21 (470 ps)
     - thread 3's window ``count_q[3]`` to bank 1's BTB address, through the
       fetch select (an AO221x2 of 123 ps)
   * - Macro to register
     - +13.1 ps
     - 41 (617 ps)
     - bank 1's BTB ``rd_out[24]`` to ``thread_pc[119]`` (240 ps in the macro)
   * - Clock gate enable
     - +59.5 ps
     - none
     - ``flush_thread[0]`` to thread 0's window entry gate
   * - Register to output
     - +80.9 ps
     - none
     - ``l2_req_addr[0]`` to ``l2_req_id``

About 200 endpoints of some 23,000 fall under the goal, and none of them
needs more than 70 ps. The macro rows rest on the kit's typical-only memory
views with a 10% derate, so they are estimates. Same-edge hold does not
depend on the period, and the block has no multicycle, half-period or
falling-edge path on ``clk``, but the grade's hold is measured on its own
layout.

Causes and fixes
~~~~~~~~~~~~~~~~

Input to register. All 22 endpoints are writeback capture registers
(``return1_data_q``) behind hold delay cells on ``wb1_valid`` and ``wb1_we``,
which hold repair placed while the period was 1,111 ps and the paths had
+92 ps. We measured the hold need of every writeback register on release
1.4's layout: about 36.5 ps of data delay at FF, of which the 5% derates on
the reference's and the register's clock paths take 24.2 ps (the estimate
of 17 ps in "Budgets" left out the shared root, which an input path's
launch does not share), the hold uncertainty 8 ps and the flop the rest.
The path itself gives about 33 ps, so about 11 ps was needed, yet repair
put in 32.6 ps on average at FF (80 ps at SS, and 192 ps of HB1xp67 and
HB3xp67 on the worst path). The excess is the 10 ps aim, the flow's own
overshoot at the clock tree stage, where most of the cells went in, and the
step of the delay cells. The fix is in the flow, not the RTL:

* Hold repair first keeps 50 ps of setup (``FLOW_HOLD_SETUP_MARGIN``): it
  puts no delay on a path that would then fall under +50 ps at SS. A second
  pass then repairs, at any setup cost, the endpoints that the first one
  left short, and the ECO stage stops on any hold miss at FF, so hold never
  gives way silently. ``make input-hold-cells`` names every delay cell on an
  input path with its setup slack.
* The constraints are read again after each extraction in the routing and
  ECO stages (``FLOW_SDC_ON_EXTRACTED``). The reference register that the
  port budgets count from is picked when the constraints are read, and on
  estimated wires the pick made input setup read about 14 ps worse and input
  hold about 1 ps better than sign-off.
* The hold aim stays at 10 ps. With both corners in one session the flow
  counts the input budgets from the slow corner's reference register, which
  arrives about 6 ps later at FF than the fast corner's own, so the flow
  reads input hold about 8 ps better than sign-off (9.6 ps at worst), which
  leaves little margin on an input path repaired to exactly the aim. The
  gap is measured again on each trial layout of the grade, and the record
  on flow and sign-off slack gives the method.

Register to register. The short paths are the window's head masks and the
fetch select's credit counts, RVT gates that met 1,111 ps without repair.
Repair at 1,000 ps resizes them and swaps them to LVT or SLVT. No retiming
is planned: the RTL stays as frozen.

Macro to register and register to macro. Both sides of the BTB and tag
macros are short: the BTB read (240 ps, the typical-only view with its 10%
derate) into the next-PC select, and the fetch select's thread choice into
the BTB and tag addresses. Moving a macro's clock earlier or later would
give one side what it takes from the other, so each macro keeps its own
clock buffer beside its leaf, as in release 1.4, and repair sizes and
swaps the logic on both sides and buffers the address pins, which lie on
the macros' left edges. The MBIST paths into the macros pass the wrappers'
input muxes and have more slack than the functional ones in mbist mode.

Clock tree. The port tree and the main tree keep their structure and
settings. The port skew goal stays at release 1.4's 25 ps, 5 ps inside
the specification's 30 ps, since the skew of registers on port paths comes
from the tree and not from the period. Release 1.4 read 16.5 ps at SS.
The grade's first whole run found one more case that the 900 MHz layouts
never showed: the builder takes a clock gate for a flop, and the CTRL gate
ended alone on a leaf buffer and clocked its two flops with no buffer
between, so they arrived 26 ps after all registers' mean at SS, the
worst port register. In the grade a gate that is the only load of its leaf
and drives its flops directly takes the leaf buffer's input, and the buffer
is removed (``FLOW_GATE_LEAF_BYPASS``).

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 at 900 MHz
     - Expected at 1.0 GHz
     - Basis
   * - SLVT share
     - 2.05%
     - about 6%
     - about 200 short endpoints; a first layout with release 1.4's flow at
       1,000 ps gave 5.5%
   * - Standard cells, routed
     - 50,455
     - about 51,000
     - as above (50,887)
   * - Workload power
     - 47.96 mW
     - about 49.5 mW
     - the memories' 36.0 mW are the specification's fixed figures; the
       cells' 12.0 mW scale with the clock (13.3 mW) and take the swaps'
       leakage
   * - Port skew at SS and FF
     - 16.5 and 10.1 ps
     - about the same, at most 25 ps
     - same tree and settings
   * - Utilization of the L
     - 53.6%
     - about 54%, stated
     - about 450 more cells on the frozen outline
   * - Setup at SS, every mode
     - +93.1 ps
     - at least +50 ps
     - repair aims of 70 ps (tree and ECO) and 60 ps (global route)
   * - Hold at FF, every mode
     - +2.1 ps
     - closed, with the hold aim of 10 ps
     - the measured gap above

Release 1.5's release run (record *Release 1.5: the 1.0 GHz grade*)
measured an SLVT share of 4.39% (2,238 cells), 51,034 standard cells,
49.43 mW, port skew of 22.1 ps at SS and 19.8 ps at FF, 53.7% of the L,
setup of +75.5 ps and hold of +7.7 ps. The SLVT share came out under the
expected 6% because the repairs read the constraints again on extracted
wires, so that the input paths no longer looked 14 ps worse than they are;
a trial that kept the port root below the main root took 2.33% (record
*1.0 GHz speed grade: trial layouts*). Port skew came out 5.6 ps above
release 1.4's at SS and 9.7 ps at FF, at a register file write register
of the main tree, whose spread about its mean is larger in the grade.

The power check reads the typical corner, where the whole block leaks
about 0.03 mW, so a share of 6% SLVT adds well under 0.1 mW. At SS, where
leakage is about seven times higher, it would still be small. The power
check takes the memories at the requirements' figures. The goal
``power_scaled_memories_mw`` scales the check's macro power (36.14 mW, of
which 0.14 mW is the switching of the nets that the memories drive) by
1,111 ps over ``clk``'s period, at most 54.0 mW. Release 1.5's layout read
53.44 mW (run ``build/signoff_grade_goals`` on commit ``489766f``).

MBIST also runs at 1,000 ps, so both loads grow with the cells: about
49.4 mW for the workload and 50.8 mW for MBIST at 1.0 times, 63.6 mW at
1.25 times. MBIST stays the larger load and the memories are 71% of it.
``make check-ir-mbist`` reads the grade's constraints, so it takes the MBIST
load at 1,000 ps, and it scales the memories' figures by 1,111 ps over
``clk``'s period in those constraints. On the bump array of "Power grid",
the grade's flow on commit ``d58f26c`` read 69.0 mW at 1.25 times, with
1.98% (VDD) and 2.30% (VSS) against 3%, and 1.23% and 1.47% at the workload
(49.3 mW) in the sign-off IR check alone, against 2.4% (preview figures and
estimates).

16 KB part
----------

The 16 KB part, ``mccall_ifu_16k``, is the same block with an instruction
cache twice as large, for code that does not fit 8 KB. Ports, clocks, modes,
port budgets, pipeline, window depth, BTB, register file, ring and TAP are
those of the 8 KB part, and so are the corners, uncertainty and derates. It is
built from the same RTL. The top module ``mccall_ifu`` takes one parameter,
``CACHE_KB``, whose default of 8 builds the 8 KB part, and the 16 KB part's
top ``mccall_ifu_16k`` holds one instance of it (``u_ifu``) with
``CACHE_KB`` set to 16. The choice is made by loop bounds: the 8 KB part's
cache bank loop runs twice in the 8 KB part and not at all in the 16 KB part,
and the 16 KB part's loop the other way round. A loop that does not run adds
no name, so the 8 KB part keeps the instance and net names of release 1.4,
which the sign-off configurations, constraints and bench name.

``make PART=16k`` builds it under ``build/part_16k`` at 900 MHz, and
``signoff/mccall_ifu_16k.toml`` signs it off with its own design
description, ``design_16k.json``. The ring register ``ID`` reads
0x4946_5532 in this part and 0x4946_5531 in the 8 KB part, and the TAP's
``IDCODE`` 0x1C0A_2001 and 0x1C0A_1001, so that a tester knows the length
of ``MBIST_STATUS`` from the TAP alone. *McCall-IFU interface* gives both
values and every other difference.

Every instance of the 16 KB part lies under ``u_ifu``, so scripts and
sign-off entries that name instances take that prefix in this part
(``u_ifu.u_mbist.result`` for ``u_mbist.result``). The constraints name
ports and clocks only and serve both parts.

The wrapper ``ifu_sram_64x22`` holds a tag macro of this part with its
MBIST input mux and fail compare, as ``ifu_sram_32x46`` does in the 8 KB
part. ``mbist_fail`` and ``mbist_result`` are 18 bits wide in this part.

Cache organisation
~~~~~~~~~~~~~~~~~~

The cache keeps two ways, 64-byte lines and the bank split on PC bit 4. Each
bank has 64 sets, and each way of a bank has a data macro and a tag macro of
its own.

.. list-table:: Address split (PC is a word address)
   :header-rows: 1

   * - PC bits
     - 8 KB part
     - 16 KB part
   * - 0 and 1
     - Slot within a pair, pair within a row
     - The same
   * - 3:2
     - Row of the line in its bank
     - The same
   * - 4
     - Bank
     - Bank
   * - Set
     - 9:5 (32 sets per bank)
     - 10:5 (64 sets per bank)
   * - Tag
     - 29:10 (20 bits)
     - 29:11 (19 bits)
   * - Line address on ``l2_req_addr`` and ``l2_rsp_addr``
     - 29:4
     - 29:4

.. list-table:: Memories of the 16 KB part
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Row
     - Power (mW)
   * - Cache data, one per way and bank
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - ``{set, PC[3:2]}``
     - 5.0
   * - Cache tags, one per way and bank
     - ``fakeram_64x22``
     - 4
     - 5.89 x 11.20
     - Set: ``{2'b00, error mark, tag[18:0]}``
     - 1.0
   * - BTB
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - ``{PC[9:5], PC[3:1]}``
     - 2.0
   * - Register file
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.00
     - ``{thread, reg[4:1]}``
     - 2.5

The 18 macros take 8,457 um2 and 48 mW, with a 64x22 tag macro taken at the
32x46 tag macro's 1.0 mW. Valid bits (256) and LRU bits (128) stay in
flip-flops and are cleared by ``rst_n``. The two tag bits left over are
written as zero and never read.

Lookup
~~~~~~

F0 reads both tag macros of the thread's bank at the set, together with the
BTB macro as in the 8 KB part. In F1 each way compares its own tag row with
PC bits 29:11 and its valid bit, and on a hit the LRU bit of the set is
updated. A hit on a line with the error mark makes its own way the next
victim, as in the 8 KB part, so the line is refilled in place and the other
way's line stays. F1 drives the address ``{set, PC[3:2]}`` to both data macros of the
bank but enables only the hit way's, so one data row is still read per bank
and cycle. A flip-flop holds the hit way for F2, where it selects the row
of that way. The row of the way that was not enabled is never used.

The error mark is read with the tag of each way, and a hit on a marked line
writes the fault entry, clears that way's valid bit and halts the thread as in
the 8 KB part.

Miss, refill and install
~~~~~~~~~~~~~~~~~~~~~~~~

A miss takes the bank's miss register with the line address, its thread and
the victim, and clears the victim's valid bit at the same edge. The victim,
the protected lines, the refused marks and the wakes follow the 8 KB part's
rules (see "Misses"), with six set bits. The miss register no longer holds the
other way's tag, because the install writes the victim's tag macro alone. Each
beat that matches the outstanding miss is written into the victim way's data
macro at ``{set, l2_rsp_beat}``, and the other way's data macro is left alone.
In the cycle after the beat mask becomes full, the victim's tag macro is
written with the tag and the error mark, the victim's valid bit is set, the
victim becomes the most recently used way of the set, the missing thread's
protected line is loaded, the waiting threads are woken and the miss register
is freed.

When an F1 hit and the install fall on the same set in one cycle, the
install's LRU write wins, so the new line is the most recently used way
until a later hit. The 8 KB part lets the hit win in that cycle. In both
parts the protected line keeps the new line until its thread has looked it
up, whatever the LRU bit says.

The rules for a fetch that meets a refill do not change. A beat write
cancels an F1 of its bank whichever way hits, so the hit way's enable never
waits on the beat's way, and the install cancels an F0 of its bank, which
would read both tag macros. A miss on a line that is being refilled waits
for that refill, a flush or redirect during a refill lets it complete into
the cache, and beats that match no outstanding miss are dropped.

MBIST
~~~~~

The controller runs March C- on all 18 macros in parallel, with one sticky
fail bit per macro. The address counter still walks 0 to 255 and back, and
each 64x22 tag wrapper drops the march at addresses 64 and above, so a run
takes the same time as in the 8 KB part, about 3 us. ``MBIST_STATUS`` grows
to 19 bits: bit 18 is done, bits 13:0 keep their 8 KB meaning with way 0 in
the cache's bits, and bits 14 to 17 are the way 1 data macros of banks 0
and 1, then the way 1 tag macros of banks 0 and 1.

Floorplan
~~~~~~~~~

The outline is an L with the cluster's notch in the north-east corner,
0.45 W by 0.5 H, and the pins on the same edges as in the 8 KB part. Its size
is fixed by 53% utilization at this part's RTL freeze, from its first routed
database, and then frozen.

The four data macros stand in the west arm by the west edge, where the
refill enters, in two pairs. Bank 0's pair is in the north and bank 1's in the
south, as the 8 KB part's floorplan stage places its two data macros. In
each pair the way 0 macro stands near the west edge with its pins east, and
the way 1 macro faces it with its pins west across a shared channel of
about 10 um. The channel holds both macros' pins (about 534), their
wrappers' input muxes and fail compares and the F2 row select, about
140 um2 of cells. The row select's output crosses the way 1 macro on M6
towards the align logic and the fetch queue. The refill beat register
stands between the two pairs, so that its 128 bits reach the north channel
and the south channel about equally. A strip of about 10 um along the west
edge, as in the 8 KB part, holds the refill port registers and their gates.
West edge pins in front of a macro are on M6, since M4 lies inside the
macros' obstruction and M5 and M7 run along the edge; elsewhere they use M4
and M6.

Each bank's two tag macros stand east of its pair at the address end, next
to the F1 compare logic. The BTB pair cannot stay above the data macros,
since two pairs of 84 um and a BTB of 42 um need more than the core's
height, so it moves east along the north edge, between bank 0's tags and
the notch, beside the fetch select. The register file keeps its two rows of
two pairs under the notch's south edge, where the operand buses run
straight to the issue pins.

.. list-table:: Plan estimates at 53%, to be replaced at RTL freeze
   :header-rows: 1

   * - Figure
     - 8 KB part (release 1.4)
     - 16 KB part (plan estimate)
   * - Synthesized cells
     - 44,313 (plan)
     - about 45,500: 192 more valid and LRU flops, two 19-bit compares per
       bank, the way select, four more fail bits and wrappers
   * - Standard cells and taps, routed
     - 8,215 um2
     - about 8,450 um2
   * - Macros
     - 5,520 um2 (14)
     - 8,457 um2 (18)
   * - Core (L) area at 53%
     - 25,544 um2
     - about 31,900 um2
   * - Bounding box
     - 187.056 x 187.920 um
     - about 210 x 210 um
   * - Workload power
     - 47.96 mW
     - about 60.5 mW (48 mW of memories)
   * - MBIST load at 1.25 times
     - 61.7 mW
     - about 76 mW

Power and IR drop
~~~~~~~~~~~~~~~~~

The bumps follow the 8 KB part's array rule (see "Power grid"). The larger L
still holds only 12 sites, 6 per rail, since a fifth column or row of pads
would overhang the die and a third column in the west arm or a third row in
the south arm would overhang the notch. Each site therefore carries about a
quarter more current than in the 8 KB part (77.5 mW against 62.0 mW under
MBIST at 1.25 times). The register file in the south arm is fed by four
sites, two of each rail, as in the 8 KB part. The four data macros put
another 20 mW into the west arm, where the M8 straps over them and the M9
straps over the cache pairs are widened to 2 um, as over the south arm.
The grid straps over the macros and the via arrays at the bumps are those of
the 8 KB part.

.. list-table:: Static drop of the 16 KB part, worst node per rail
   :header-rows: 1

   * - Load
     - VDD
     - VSS
     - Run
   * - Workload, 1.0 times (60.9 mW)
     - 0.99%
     - 1.60%
     - Sign-off IR check alone, typical corner, on the flow of commit
       ``d58f26c``
   * - MBIST, all 18 macros, 1.25 times (77.5 mW)
     - 1.95%
     - 2.38%
     - ``make check-ir-mbist PART=16k``, slow corner, same layout

MBIST on VSS is the binding figure, 0.62 points under the 3% limit, with its
worst node at the register file. The worst VDD node under MBIST is a tag
macro of bank 0 at the north end of the west arm. These are preview figures
and, like the 8 KB part's, estimates.

Timing
~~~~~~

The paths that change are those of the cache. The hit of each way drives
its data macro's enable rather than an address bit, through the same depth of
logic as the 8 KB part's hit way, and the test mux in front of each of the
four more macros adds the same delay as the 8 KB part's. The F2 row select
adds one 2-to-1 mux after the data macros' clock-to-output, about 20 ps at
the slow corner, in F2's 800 ps of logic after a macro. The wider die
lengthens the wires from the west arm to the notch edges by about 20 um, so
the refill and issue ports are the first to check at placement, with the
F0 path from the fetch select's counts to the tag and BTB addresses. That
path was the 8 KB part's worst into a macro (release 1.5's grade read
+7.7 ps on it at 1,000 ps), and in this part each bank's set drives two tag
wrappers and a BTB macro, with bank 1's tags at the south pair and the BTB
pair on the north edge.

No power goal is set for this part before its closure. The plan expects
about 60.5 mW on the workload, of which 48 mW are the memories' figures. The
64x22 tag macro's 1.0 mW is taken from the 32x46 tag macro's figure, since
the requirements give none for it.

Verification
~~~~~~~~~~~~

The 16 KB part runs every bench case of the 8 KB part, folded into its own
twelve runs, and adds: a program whose lines alias in 8 KB and not in
16 KB, with the refill count checked after warm-up; lines installed in each
way of a set of each bank and fetched again, so that each way's data and
tag macros are written and read back through fetch; MBIST on all 18 macros
with a clean pass, with a bit stuck at address 63 of a way 1 tag macro
reported in its own fail bit, and with a bit stuck in each macro reported in
each bit; and reads of ``ID`` and ``IDCODE`` with the ``MBIST_STATUS``
length. CI runs the lock, design, bench, coverage and mutant checks of both
parts.

Budgets
-------

Each figure marked as a plan estimate is replaced by the run named beside
it, and the run records keep the measured values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
     - Status
   * - Period
     - 1,111 ps
     - 900 MHz at SS, 0.63 V, 100 C
     - Requirement
   * - Macro clock to output
     - 240 ps
     - 218 ps in the typical-only view plus a 10% derate
     - Estimate
   * - Macro input setup
     - 55 ps
     - 50 ps in the typical-only view plus a 10% derate
     - Estimate
   * - Logic after a macro (F1, F2, R2)
     - about 800 ps
     - 1,111 - 240 - 30 uncertainty - about 35 setup
     - Estimate, slow corner before the 5% OCV
   * - Logic in front of a macro (F0, F1, R1, write)
     - about 935 ps
     - 1,111 - about 90 clock to output - 55 - 30
     - Estimate, as above
   * - Writeback input, 610 ps
     - about 435 ps inside
     - 1,111 - 610 - 30 - about 35 setup
     - Requirement, inside share estimated
   * - Redirect input, 500 ps
     - about 545 ps inside
     - As above
     - As above
   * - Refill input, 555 ps
     - about 490 ps inside
     - As above, ``l2_req_ready`` to the request hold logic included
     - As above
   * - Issue output, 450 ps
     - about 540 ps inside
     - 1,111 - 450 - 30 - about 90 clock to output
     - As above
   * - Refill output, 500 ps
     - about 490 ps inside
     - As above
     - As above
   * - Ring ports
     - 4.5 ns each way
     - Of a 10 ns period
     - Requirement
   * - Other ports
     - 40% of their clock
     - ``rst_n``, TAP, scan and ``test_mode``
     - Requirement
   * - Redirect latency
     - 8 cycles
     - See "Flush and redirect", limit 10, ``+test=redirect``
     - Design
   * - Issue rate
     - 2 ops per cycle
     - Four threads, at least 1.95 measured by ``+test=workload`` over at
       least 2,000 cycles
     - Design, with its limit
   * - Flip-flops
     - about 8,800
     - Table below
     - Plan estimate, first synthesis
   * - Standard cells
     - about 50,000
     - About 8,800 flip-flops and 41,000 other cells
     - Plan estimate, first synthesis
   * - Cell area
     - about 7,000 um2
     - About 3,200 um2 of scan flops (0.36 um2 each) and 3,800 um2 of other
       cells
     - Plan estimate, first synthesis and ``place``
   * - SLVT cells
     - at most 28%
     - Of all cells
     - Requirement
   * - Notch pins
     - 535
     - 436 on the south edge and 99 on the west edge
     - From the port list
   * - Power
     - 47.95 mW (release 1.0: 50.1 mW)
     - 11.95 mW of standard cells and 36.0 mW of memories at the
       requirements' figures, see "Power"
     - Measured, whole sign-off run of release 1.1 on commit ``2046a41``
   * - South arm power density
     - about 3.9 W/mm2
     - 27 mW in 6,890 um2
     - Plan estimate, ``pdn`` and ``signoff``
   * - Static IR drop
     - 2.4% per rail at 1.0 times the load
     - 3% at 1.25 times, see "IR budget"
     - Limit

The port budgets assume an RVT scan flop at the slow corner, with about 90 ps
from clock to output and about 35 ps of setup. Two terms come on top at a
port register on the port tree. Its clock shares only the root buffer with
the register that the budgets count from, so the 5% derates take about 33
ps of an input path at SS and add about 17 ps to its hold need at FF. A
short input path (an input buffer and one gate) then needs hold delay at FF,
and a delay cell costs the same path's setup about three times its fast
delay at SS. The release records name every hold delay cell on a writeback,
redirect or refill input path with that path's setup slack.

.. list-table:: Flip-flop estimate at ``WINDOW_DEPTH`` = 8
   :header-rows: 1

   * - Group
     - Flip-flops
   * - Windows, 4 x 8 entries of 119 bits, pointers and counts
     - 3,850
   * - Fetch queue, 16 entries of about 100 bits, pointers
     - 1,630
   * - Thread state, fetch stages, miss, request, response and redirect
       registers
     - 750
   * - Cache valid and LRU bits, BTB valid bits
     - 700
   * - Scoreboards, op counts, epochs, live-value table
     - 270
   * - R1, R2 and issue output registers
     - 850
   * - Writeback registers, three stages of two ports
     - 250
   * - Ring node and ring registers
     - 340
   * - TAP, MBIST controller and the wrappers' fail flops
     - 160
   * - Total
     - about 8,800

Each entry of ``WINDOW_DEPTH`` adds 476 flip-flops over the four threads,
about 250 um2 of cells with their muxes, or about 470 um2 of L area at 53%.
