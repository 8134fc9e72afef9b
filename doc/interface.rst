McCall-IFU interface
====================

This note specifies what is seen at the ports and in the ring and TAP
registers of ``mccall_ifu``, fully enough to build a testbench from. All
program counters and targets on the ports are word addresses: a field named
``*_pc`` or ``*_target`` holds bits 31:2 of the byte address, because every
RV32IM instruction is four bytes long and four-byte aligned.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Reset (synchronous, active low)
     - Functional period
     - Logic in the domain
   * - ``clk``
     - ``rst_n``
     - 1.111 ns (900 MHz)
     - Fetch, cache, BTB, decode, windows, issue, register file, MBIST
       controller, core side of the ring registers
   * - ``ring_clk``
     - ``ring_rst_n``
     - 10 ns
     - Ring node
   * - ``tck``
     - ``trst_n``
     - 20 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other. Each reset is sampled on
its own clock and must be held low for at least four cycles of that clock.
Each domain can be reset alone while the others run:

* ``rst_n`` clears every thread's state, the cache and BTB valid bits, the
  fetch queue, the windows, the scoreboards, the op counts, the epochs, the
  ring registers, and the MBIST controller's run, done bit and arming. The
  MBIST fail bits keep their values (see "TAP"). The refill response is not
  accepted while ``rst_n`` is low (``l2_rsp_ready`` is low), and the issue
  ports are idle. Writeback and redirect inputs are ignored. After reset
  every thread starts at its reset PC (table below), enabled.
* ``ring_rst_n`` clears the ring node. Messages that arrive while it is low
  are dropped, and ``ring_out_valid`` is low. A core register access that was
  waiting for the core is abandoned: the core side returns its handshake to
  idle and finishes or drops the access.
* ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and clears
  the MBIST start bit. A running MBIST is not stopped.

The core reset also resets the execution cluster and the L2 request logic of
this port (see the issue and refill sections), because ops and requests in
flight at the reset are meaningless afterwards.

Reset PC of thread *t*: byte address ``t * 0x1040`` (0x0000, 0x1040, 0x2080
and 0x30C0). The four first lines then fall in different banks and sets, so
the threads do not evict each other's first line at start.

Refill and request (``l2_``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - A line request is presented
   * - ``l2_req_ready``
     - in
     - 1
     - L2 takes the request at this rising edge if valid is high
   * - ``l2_req_addr``
     - out
     - 26
     - Line address, byte address bits 31:6
   * - ``l2_req_id``
     - out
     - 1
     - Requesting cache bank, equal to ``l2_req_addr[0]``
   * - ``l2_rsp_valid``
     - in
     - 1
     - A response beat is presented
   * - ``l2_rsp_ready``
     - out
     - 1
     - High in every cycle outside core reset
   * - ``l2_rsp_id``
     - in
     - 1
     - Bank of the request answered
   * - ``l2_rsp_addr``
     - in
     - 26
     - Line address of the request answered
   * - ``l2_rsp_beat``
     - in
     - 2
     - Beat number within the line: beat *b* holds bytes 16b to 16b+15
   * - ``l2_rsp_data``
     - in
     - 128
     - Beat data, instruction at the lowest address in bits 31:0
   * - ``l2_rsp_error``
     - in
     - 1
     - The line could not be read; set on every beat of the response

Requests follow valid/ready: once ``l2_req_valid`` is high, address and id
hold until the edge at which ``l2_req_ready`` is high, and a request is
taken exactly once. Each bank has at most one request outstanding, so at
most two are outstanding in all. L2 answers each request with four beats,
in any order and with any gaps, and may interleave the beats of the two
banks. A beat is taken at every edge where ``l2_rsp_valid`` and
``l2_rsp_ready`` are both high.

A beat whose bank and line address match no outstanding miss is accepted and
dropped. A beat is written to the data row of its beat number, so the order
of the beats does not matter. The line becomes valid when all four beats
have been written. When any beat carries ``l2_rsp_error``, the line is
installed with its error mark, and a fetch that hits it delivers a
``FETCH_FAULT`` op for the first instruction of the fetch and invalidates
the line, so that a fetch after the exception handler asks L2 again.

The L2 side of this port is reset with ``rst_n``: it discards every request
of this port that it holds when the reset is asserted, and sends no beat of
such a request after ``rst_n`` rises.

Issue ports (``iss0_``, ``iss1_``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``issN_valid``
     - 1
     - An op is presented; the cluster takes it in this cycle (there is no
       ready)
   * - ``issN_thread``
     - 2
     - Thread
   * - ``issN_epoch``
     - 1
     - The thread's epoch at select
   * - ``issN_pc``
     - 30
     - Word address of the instruction
   * - ``issN_class``
     - 4
     - Op class, table below
   * - ``issN_funct``
     - 4
     - ``{funct7[5], funct3}`` for OP, ``{instr[30], funct3}`` for OP-IMM
       shifts and ``{0, funct3}`` for other OP-IMM, branch, load, store and
       MULDIV ops, 0 otherwise
   * - ``issN_rd``
     - 5
     - Destination register; 0 when the op writes none
   * - ``issN_imm``
     - 32
     - Sign-extended immediate of the instruction's format; the raw
       instruction for ``ILLEGAL``; 0 for ``FETCH_FAULT``. OP-IMM shifts
       (0x400 | shamt for SRAI), FENCE, ECALL (0) and EBREAK (1) carry their
       whole sign-extended I-type field, and OP and MULDIV ops carry 0
   * - ``issN_rs1_data``
     - 32
     - Value of rs1, or 0 when the op reads no rs1
   * - ``issN_rs2_data``
     - 32
     - Value of rs2, or 0 when the op reads no rs2
   * - ``issN_btb_hit``
     - 1
     - The fetch of this instruction hit a BTB entry for it; 0 for
       ``FETCH_FAULT``
   * - ``issN_btb_counter``
     - 2
     - That entry's counter (0 without a hit)
   * - ``issN_pred_taken``
     - 1
     - Fetch continued at ``issN_pred_target`` after this instruction
   * - ``issN_pred_target``
     - 30
     - Predicted target word address (0 when not predicted taken)

.. list-table:: Op classes
   :header-rows: 1

   * - Code
     - Class
     - Instructions
     - rs1
     - rs2
     - rd
   * - 0
     - ``ALU``
     - OP (ADD to AND)
     - yes
     - yes
     - yes
   * - 1
     - ``ALU_IMM``
     - OP-IMM
     - yes
     - no
     - yes
   * - 2
     - ``LUI``
     - LUI
     - no
     - no
     - yes
   * - 3
     - ``AUIPC``
     - AUIPC
     - no
     - no
     - yes
   * - 4
     - ``JAL``
     - JAL
     - no
     - no
     - yes
   * - 5
     - ``JALR``
     - JALR
     - yes
     - no
     - yes
   * - 6
     - ``BRANCH``
     - BEQ to BGEU
     - yes
     - yes
     - no
   * - 7
     - ``LOAD``
     - LB to LHU
     - yes
     - no
     - yes
   * - 8
     - ``STORE``
     - SB, SH, SW
     - yes
     - yes
     - no
   * - 9
     - ``MULDIV``
     - MUL to REMU
     - yes
     - yes
     - yes
   * - 10
     - ``FENCE``
     - FENCE
     - no
     - no
     - no
   * - 11
     - ``ECALL``
     - ECALL
     - no
     - no
     - no
   * - 12
     - ``EBREAK``
     - EBREAK
     - no
     - no
     - no
   * - 13
     - ``ILLEGAL``
     - Every other encoding, CSR ops and FENCE.I included
     - no
     - no
     - no
   * - 14
     - ``FETCH_FAULT``
     - The fetch hit a line installed with an L2 error
     - no
     - no
     - no

A register that an op does not read is taken as x0, so it never waits on the
scoreboard, and rd is 0 for ops that write nothing and for writes to x0.

Within one thread ops appear on the issue ports in program order, and a
thread issues at most one op per cycle. When two ops issue in one cycle they
are of different threads, and either may be on either port. When one op
issues it is on port 0. ``issN_rs1_data`` and ``issN_rs2_data`` hold the
architectural values after every older op of the thread that writes them has
returned with its write enable.

Writeback ports (``wb0_``, ``wb1_``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``wbN_valid``
     - 1
     - An op returns
   * - ``wbN_thread``
     - 2
     - Its thread
   * - ``wbN_rd``
     - 5
     - Its ``rd`` as issued
   * - ``wbN_we``
     - 1
     - Write ``wbN_data`` to ``rd`` (ignored when ``rd`` is 0)
   * - ``wbN_data``
     - 32
     - Result

Completion contract. The cluster returns the ops of one thread in issue
order, each exactly once on either port, unless it discards it. Every op
returns, also those with no destination (stores, branches, fences), so that
the IFU's count of the thread's ops in the execution units stays exact. Both
ports may return ops in one cycle, of one thread or of two; when they carry
ops of one thread, port 0 carries the older. A return clears the busy bit of
its ``rd`` and lowers the thread's count by one. The count never goes below
zero: a return that finds it at zero leaves it there, and still clears the
busy bit and writes the register.

Redirect and BTB training (``redir_``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``redir_valid``
     - 1
     - A redirect message is presented
   * - ``redir_thread``
     - 2
     - Thread
   * - ``redir_flush``
     - 1
     - Flush the thread and restart it at ``redir_pc``
   * - ``redir_pc``
     - 30
     - Restart word address
   * - ``redir_train``
     - 1
     - Write the BTB entry for ``redir_branch_pc``
   * - ``redir_branch_pc``
     - 30
     - Word address of the trained instruction
   * - ``redir_btb_hit``
     - 1
     - ``issN_btb_hit`` of the trained op, returned
   * - ``redir_btb_counter``
     - 2
     - ``issN_btb_counter`` of the trained op, returned
   * - ``redir_taken``
     - 1
     - Resolved direction
   * - ``redir_target``
     - 30
     - Resolved target word address

At most one redirect message per cycle. The cluster sends a flush for an op
in the same cycle as that op's return or later, and it obeys these rules:

* From the cycle of the causing op's return up to and including the cycle of
  its redirect, the cluster returns no younger op of that thread.
* With the redirect it discards every op of that thread that it still holds
  and returns none of them. It keeps a copy of each thread's epoch, flips it
  when it sends a flush, and discards every later arrival of the thread whose
  epoch differs from that copy. An arrival of the thread in the cycle in
  which the cluster sends a flush of it is discarded with the flush.
  A redirect without flush changes no epoch. Both copies are 0 after core
  reset.
* It redirects every op that was predicted taken and is not a taken branch or
  jump to its own target: a non-branch op with ``issN_pred_taken`` set is
  redirected to ``pc + 1`` (the next word) and trained not taken.

The flush empties the thread in the IFU: its fetch stages, its fetch queue
entries, its window, its busy bits, its count and its wait on a miss. Of the
ops of the thread that were selected before the flush, at most one still
appears on an issue port, in the cycle after the redirect cycle, with the
old epoch. The others never appear after the redirect cycle. The first op fetched from ``redir_pc``
appears on an issue port eight cycles after the redirect cycle, when nothing
contends with it. A refill of the thread that is in progress completes into
the cache.

Training. When ``redir_train`` is set, the BTB entry of
``redir_branch_pc`` is written whole in the next cycle, from the message:

* thread ``redir_thread``, target ``redir_target``;
* counter: the returned counter moved one step towards the outcome
  (saturating at 0 and 3) when ``redir_btb_hit`` is set, else 2 for a taken
  outcome;
* a training with neither ``redir_btb_hit`` nor ``redir_taken`` writes
  nothing, so not-taken branches take no entry.

Two trainings of one index simply overwrite each other, the later one
winning. A training that writes takes the BTB's read port of its bank for
one cycle, and the fetch of that bank in that cycle goes unpredicted.

BTB organisation, as it can be observed. Each bank's BTB has 256 entries,
each for one aligned pair of instructions (an eight-byte pair, word address
bit 0 gives the slot). The index is word address bits 9:5 and 3:1 (bank bit
4 excluded), the tag is bits 21:10 and the stored target is bits 14:0 of
the target word address, so a predicted target is ``{fetch_pc[29:15],
stored}``. Entries of other threads and entries with a different tag never
hit; addresses that differ only above bit 21 alias.

Register ring (``ring_``)
-------------------------

A message is one cycle of ``ring_clk`` with ``ring_in_valid`` high. Every
message that does not end at this node is passed on unchanged but for its
hop count, two cycles later. A request with ``ring_in_resp`` low and
``ring_in_hop`` zero is for this node; other requests are passed on with
the hop count lowered by one, and responses are passed on as they are.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``ring_*_valid``
     - 1
     - A message is present
   * - ``ring_*_hop``
     - 4
     - Hops left before the addressed node
   * - ``ring_*_resp``
     - 1
     - 0 request, 1 response
   * - ``ring_*_write``
     - 1
     - 1 write, 0 read
   * - ``ring_*_error``
     - 1
     - In a response: the access was not done
   * - ``ring_*_addr``
     - 8
     - Register address
   * - ``ring_*_data``
     - 32
     - Write data, or read data in a response

The node handles one request at a time. A request for this node is answered
by a response in its place on ``ring_out``, with hop 0, the same write bit,
address and data for a write, and the read data for a read. The core does
the access first, and the response is due 9 ``ring_clk`` cycles after the
request arrives when ``clk`` runs at 2.5 ns or faster (11 with ``clk`` at
5 ns). Other messages that arrive while a response is due are passed on
first, and the response leaves in the first free cycle from then.

The node is busy from the request it takes until its response leaves. A
request for this node that arrives while the node is busy is answered in its
own slot, two ``ring_clk`` cycles later like a passed message, with
``ring_out_error`` set, the same write bit, address and data, and it is not
done. A request that arrives in the cycle in which the pending response
leaves, or later, is taken.

A request that reaches the node while ``rst_n`` is low is answered with
``ring_out_error`` set, unless ``rst_n`` rises before the core takes it, in
which case it is done; a write answered with the error bit in this way may
still take effect. A request that reaches the node after ``rst_n`` has
risen is done, except that with ``clk`` slower than 2.5 ns one that reaches
it before the second ``clk`` edge after the first edge that samples
``rst_n`` high is treated as one that came while ``rst_n`` was low. A request that an ``rst_n`` assertion overtakes is answered
with ``ring_out_error`` set; whether a write that ``rst_n`` overtook took
effect is not defined, since the reset clears the register anyway. Unmapped addresses answer with the error bit
set and read data 0.

.. list-table:: Ring registers (core domain, reset by ``rst_n``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4946_5531
     - Block identifier
   * - 0x01
     - ``THREAD_EN``
     - RW
     - 0xF
     - Bit *t* enables fetch of thread *t*; bits 31:4 read 0
   * - 0x02
     - ``ISSUED``
     - RW
     - 0
     - Ops issued on both ports, counted two cycles after select (one
       cycle before the port), wrapping
   * - 0x03
     - ``FLUSHES``
     - RW
     - 0
     - Redirects with flush taken, wrapping
   * - 0x04
     - ``MISSES``
     - RW
     - 0
     - Line requests taken by L2, wrapping
   * - 0x05
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``NO_PREDICT``, bit 1 ``SINGLE_ISSUE``; bits 31:2 read 0 and
       ignore writes
   * - 0x10 + *t*
     - ``THREAD_PC``
     - RO
     - reset PC
     - Byte address of the thread's next fetch, bits 1:0 zero

A ring write and a core update of one counter in the same cycle: the write
wins, and that cycle's events are not counted. Writes to read-only
registers are ignored and answered without error.

A disabled thread fetches nothing more. Ops that it has already fetched go
on to issue. Enabling it again resumes fetch at its ``THREAD_PC``. A write to
``THREAD_EN`` acts from the cycle after its access, as one to ``CTRL`` does,
so every F0 after the write's response follows it.

``CTRL`` changes how the block fetches and issues, never what it issues.
With both bits 0 the block behaves exactly as without the register.

* ``NO_PREDICT`` set: fetch takes no BTB prediction. No fetch group ends at
  a predicted slot, the next PC is always the pair base plus 2, and every
  op carries ``issN_btb_hit``, ``issN_pred_taken`` and the other BTB fields
  exactly as for a lookup that missed. Taken branches then reach the
  cluster unpredicted and are redirected. Training is not changed, so the
  BTB keeps learning, and clearing the bit brings the trained entries back.
* ``SINGLE_ISSUE`` set: at most one op issues per cycle, always on port 0,
  and ``iss1_valid`` stays low. The one pick follows the same readiness,
  op-count priority and pointer rules as the port 0 pick with the bit
  clear, and ops of each thread stay in program order.

A write to ``CTRL`` is done by the core in one cycle (the access cycle),
and the new value acts from the next cycle on: fetch groups whose F0 cycle
comes after the access are looked up with the new ``NO_PREDICT``, and
selects after the access use the new ``SINGLE_ISSUE``. Ops selected up to
the access cycle still leave on the port they were given, at most three
cycles later. Groups whose F0 came up to the access cycle keep their
prediction, and their ops carry their BTB fields whenever they issue, which
can be any number of cycles later. The core does the access before the node
sends the write's response, so every select and every F0 after the response
has left on ``ring_out`` follows the new value. A change while threads are
busy loses, repeats or reorders no op, and the scoreboards, windows and op
counts carry on unchanged, because the register only masks new picks and
new lookups. A core reset clears ``CTRL`` with the rest of the core, and a
ring reset alone leaves it as it is.

TAP (``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``)
----------------------------------------------------

The TAP controller follows the IEEE 1149.1 state diagram with a four-bit
instruction register. It gives access to this block's test registers and
has no boundary-scan register. ``tdo`` changes after the rising edge of
``tck``, is the last bit of the selected shift register in Shift-DR and
Shift-IR, and is 0 otherwise; a board that samples it on the next rising
edge has a full period of margin. Capture-IR loads 0001.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x1C0A_1001, selected by Test-Logic-Reset
   * - 0010
     - ``MBIST_CTRL``
     - 1 bit: the MBIST start bit. Capture-DR loads its value, Update-DR
       sets it, Test-Logic-Reset clears it
   * - 0011
     - ``MBIST_STATUS``
     - 15 bits, read only: bit 14 done, bits 13:0 fail per macro
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit, captures 0

MBIST. The core runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; r0) on all 14 macros in parallel, each over its own depth. A run is
started by two DR scans of ``MBIST_CTRL`` after the last core reset, the
first of 0 and the second of 1. The core takes every Update-DR with
``MBIST_CTRL`` selected as one update, together with the start bit that it
loads:

* An update with the start bit 0 arms MBIST.
* An update with the start bit 1 starts a run if MBIST is armed, and
  disarms it.
* An update while a run is in progress, from its start until ``done`` is
  set, is ignored. It neither arms MBIST nor starts a second run. An update
  after a status read that showed ``done`` set is taken.
* Neither Test-Logic-Reset nor ``trst_n`` is an update.

An update counts if its Update-DR edge of ``tck`` follows the first ``clk``
edge at which ``rst_n`` is sampled high. One that comes six or more core
cycles before that edge never counts, and one in between may count or not.
The rule needs a ``tck`` period of at least two core periods. A walk with
``tms`` high passes at most one Update-DR before Test-Logic-Reset, so a TAP
that powered up in any state with ``tck`` stopped can at most arm MBIST,
and no run starts until a DR scan shifts a 1 into ``MBIST_CTRL``.

While MBIST runs, fetch and issue are idle and the issue ports carry no op.
``done`` clears when a run starts and at a core reset, and is set at least
64 core cycles after the last update of the fail bits, so the fail bits
read in the same ``MBIST_STATUS`` capture as a set ``done`` are final. The
fail bits read as 0 while ``done`` is clear. They are sticky until the next
run clears them at the end of its first March element, and a core reset
leaves them. A status read during which the core is reset therefore shows
either 0 or the status of the finished run. MBIST overwrites the caches, the
BTB and the register file, so the core must be reset before functional use.

.. list-table:: Fail bits
   :header-rows: 1

   * - Bit
     - Macro
     - Depth
   * - 0, 1
     - Cache data, bank 0 and 1 (256x128)
     - 256
   * - 2, 3
     - Cache tags, bank 0 and 1 (32x46)
     - 32
   * - 4, 5
     - BTB, bank 0 and 1 (256x32)
     - 256
   * - 6 to 9
     - Register file bank A, read copies 0 to 3 (64x64)
     - 64
   * - 10 to 13
     - Register file bank B, read copies 0 to 3 (64x64)
     - 64

Scan and test pins
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``scan_en``
     - in
     - Shift: every flip-flop takes its chain input; enables every clock gate
   * - ``test_mode``
     - in
     - Test modes: the crossings from the ring and TAP into the core, and
       back, are held idle so that capture does not depend on another clock
   * - ``scan_in[15:0]``
     - in
     - Chain inputs
   * - ``scan_out[15:0]``
     - out
     - Chain outputs: the last flip-flop of each chain, so in functional use
       they carry data and are undefined until that flip-flop is written

In functional use ``scan_en`` and ``test_mode`` are 0. The chains, their
order and their lengths are in the scan description built with the
netlist.

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. The minimum
input and output delay is 0 ps on every port, so a hold check counts from
the same mean arrival. The 1.0 GHz grade (a core period of 1,000 ps) keeps
the absolute budgets below, while the ports at 40% of their clock follow
the period, so ``rst_n`` must arrive within 400 ps there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``wb0_*``, ``wb1_*``
     - clk
     - 610 ps
     - ..
   * - ``redir_*``
     - clk
     - 500 ps
     - ..
   * - ``l2_*``
     - clk
     - 555 ps
     - 500 ps
   * - ``iss0_*``, ``iss1_*``
     - clk
     - ..
     - 450 ps
   * - ``ring_*``
     - ring_clk
     - 4.5 ns
     - 4.5 ns
   * - ``rst_n``
     - clk
     - 40% of the period
     - ..
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - tck
     - 40% of the period
     - 40% of the period
   * - ``scan_*``, ``test_mode``
     - clk (shift)
     - 40% of the period
     - 40% of the period

Every functional input is registered at the block edge and every functional
output comes from a flip-flop, except ``l2_req_ready``, which acts on the
request register's hold logic in the cycle in which it arrives. From release
1.1, ``l2_rsp_valid`` and ``redir_valid`` also reach the enables of the clock
gates in front of the registers that capture their fields, and are captured
there at the same edge, so that the gate's setup, not a flip-flop's, sets
their timing inside the block.

The 16 KB part
--------------

The 16 KB part, cell ``mccall_ifu_16k``, has the ports, clocks, resets,
budgets and behaviour given above, with a 16 KB instruction cache. Only the
items below differ. Refill requests and responses still carry line address
PC bits 29:4, and a program sees the larger cache only as fewer misses.

.. list-table::
   :header-rows: 1

   * - Item
     - 8 KB part (``mccall_ifu``)
     - 16 KB part (``mccall_ifu_16k``)
   * - Ring register ``ID`` (0x00)
     - 0x4946_5531
     - 0x4946_5532
   * - TAP ``IDCODE``
     - 0x1C0A_1001
     - 0x1C0A_2001
   * - Cache sets per bank, tag bits
     - 32 (PC bits 9:5), PC bits 29:10
     - 64 (PC bits 10:5), PC bits 29:11
   * - Macros under MBIST
     - 14
     - 18
   * - ``MBIST_STATUS``
     - 15 bits: bit 14 done, bits 13:0 fail
     - 19 bits: bit 18 done, bits 17:0 fail

Both parts' caches have two ways with 64-byte lines split between two banks
on PC bit 4. A miss takes the least recently used way of its set as the
victim, a hit makes its way the most recently used, and a hit on a line with
the error mark makes its way the next victim. An installed line becomes the
most recently used way of its set. In the 16 KB part that install wins over
a hit on the same set in the same cycle, and in the 8 KB part the hit wins.
A line installed for a thread's miss is kept until that thread's next fetch
from the bank, its flush or its ``THREAD_EN`` bit low: a miss of another
thread in the set meanwhile takes the other way, or waits when both ways are
kept so. When misses of several threads in one bank have had to wait, those
threads take its miss register in turn, counting upwards from the thread
after the last one that took it, so their line requests follow that order.
So, after a core reset, with no error line and no other code fetched, a loop
over any contiguous 16 KB range requests each of its 256 lines once in the
16 KB part, and a loop over 8 KB requests each of its 128 lines once in
either part.

In the 16 KB part fail bits 0 and 1 are the way 0 data macros and bits 2 and
3 the way 0 tag macros (64x22, depth 64) of banks 0 and 1. Bits 4 to 13 are
as in the 8 KB part.

.. list-table:: Fail bits added in the 16 KB part
   :header-rows: 1

   * - Bit
     - Macro
     - Depth
   * - 14, 15
     - Cache data, way 1, bank 0 and 1 (256x128)
     - 256
   * - 16, 17
     - Cache tags, way 1, bank 0 and 1 (64x22)
     - 64
