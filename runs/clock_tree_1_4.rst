Clock tree trials (release 1.4)
===============================

Release 1.2 built one tree for every sink of ``clk`` from the sinks' places
alone. On release 1.3's layout that tree spread the port registers over
29.96 ps at SS in sign-off's clocks check, against the specification's 30 ps
target, and hold repair put delay cells on the writeback input paths, where
the worst setup path of release 1.2 ran (+41.8 ps). Release 1.4 plans the
tree instead (specification, *Clock tree*). These trials decided it. Each
rebuilt the flow on the release 1.4 sources (RTL of record with the CTRL
gate, the new spare mix), at four threads unless eight is named.

Figures are the flow's own: setup and hold from the stage reports, the port
registers' spread and their mean against all registers' mean from the late
arrivals at each register clock pin, with the router's extraction on the
routed database or the placement estimate at the tree stage, and power from
sign-off's ``power`` check alone (``--only power``). The scripts that read the
arrivals were scratch scripts and are not kept; the figures of record are
the release run's.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Port spread (ps)
     - Outcome
   * - 0
     - release 1.3's: one tree, eight threads
     - 23.3 (placement estimate)
     - the baseline
   * - 1
     - 32 port leaf buffers of up to 20 flops placed before the tree, then the builder
     - 23.5
     - dropped: the builder cloned the leaves into clusters of two to four
   * - 2
     - as 1 with ``-no_gate_clones``, leaves of 20 or 12
     - 35.8, 45.5
     - dropped: the builder balanced the leaves' inputs, not their flops
   * - 3
     - port leaves hung after the tree on the tree net whose arrival fits, then sized
     - 40 to 68, worst leaf 22 to 72 ps off
     - dropped: a tree level is 30 to 40 ps, more than leaf sizing can make up
   * - 4
     - a second tree for the port flops and the three port gates, from the clock pin, padded with one BUFx4
     - 17.4, mean within 2 ps at SS
     - taken to routing
   * - 5
     - as 4, the port gates' trees built first and the port tree hung on the main root's output, eight threads
     - 11.0 at SS, 15.3 at FF after routing
     - taken (flow of commit ``a78b92e``)

In trial 4 the gates' trees were at first built in the same call as the port
tree. The builder then took the gates' clock pins as sinks and left their
flops 77 to 157 ps after the ungated port flops; built first, their trees
are balanced through (357 to 375 ps against 358 to 375).

The first routed trials fed the port tree through its own padding from the
clock pin, so a path between the trees shared nothing but the pin. The
design review (row 44) asked for a common root: the port tree now hangs on
the main root's output, which left it within 3 ps of the mean at the tree
stage without any padding.

Routed trials
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree, setup and hold aims (ps)
     - Setup, hold (ps, flow)
     - Port spread SS, FF (ps)
     - Hold cells
     - Power (mW), clock network
     - Outcome
   * - A
     - release 1.3's, 70 / 60 / 70, hold 15
     - +84.5, +15.1
     - 34.6, 17.0
     - 1,571
     - not run
     - port spread over 25 ps
   * - B
     - port tree from the pin, 70 / 60 / 70, hold 15
     - +70.2, +15.1
     - 17.5, 18.8
     - 2,097
     - not run
     - port tree late by 4.6 ps at FF: 500 more hold cells
   * - A2
     - release 1.3's, hold 10 / 8 / 10
     - +114.3, +10.1
     - 29.0, 15.1
     - 1,162
     - 48.06, 2.36
     - over the power goal, port spread over 25 ps
   * - B2
     - port tree, hold 10 / 8 / 10
     - +72.9, +10.1
     - 17.3, 17.7
     - 1,565
     - failed to run
     - the port root buffer and its net shared a name, which the netlist reader refused
   * - B3
     - as B2, main tree leaves bounded to 24 sinks within 50 um
     - +77.1, +10.1
     - 16.6, 17.8
     - 1,609
     - 48.02, 2.45
     - over the power goal by 0.02 mW
   * - M
     - trial 5's tree, 70 / 60 / 70, hold 10 / 8 / 10, eight threads
     - +82.5, +10.1
     - 11.0, 15.3
     - 1,299
     - 47.96, 2.43
     - whole run (below): port skew 25.5 ps, over the goal
   * - P1
     - as M, setup aims 60 / 55 / 60
     - +85.9, +10.1
     - 12.8, 17.0
     - 1,300
     - 48.02, 2.43
     - dropped: over the power goal by 0.02 mW, with 466 more combinational cells (5.77 against 5.70 mW)

   * - F
     - as M, far macros' clock buffers fed through a buffer beside the leaf
     - +94.0, +10.1
     - latest port-path register 18.4 ps after the mean (26.8 in M)
     - 1,465
     - 48.13, 2.45
     - dropped: over the power goal, combinational 5.87 mW
   * - G
     - as F, the port tree's leaves bounded as the main tree's (35 buffers against 42)
     - +74.6, +10.1
     - port-path registers 23.0 ps before to 14.4 ps after the mean
     - see the release record
     - 47.96, see the release record
     - taken: the flow of the release (commit ``ff90026``)

The setup aims are those of the tree, route and ECO stages. Without the
bound on the main tree's leaves the builder made leaves of about 11 sinks
once the port registers had left it (1,077 buffers against 824 with the
bound); bounds of 32 sinks within 60 um and 40 within 70 um gave 999 and
1,037. The clock network of trial M splits into 126 ungated main-tree
buffers (1.05 mW), 42 port-tree buffers and the root (0.37 mW), 723 buffers
below the gates (0.60 mW), 14 macro buffers (0.31 mW), 144 gates (0.09 mW)
and the ring clock and TCK trees (0.02 mW).

Whole run of trial M
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``6a83165`` (trial M's
flow) passed every check but two:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
           fail qualified/u_ring.u_node.req_data: in mode capture, u_ring.u_regs.ctrl_q[0] takes
           u_ring.u_node.req_data with no select, enable or clock gate that follows from a listed
           synchroniser out of ring_clk ...
   FAIL  goals        5 of 6 items passed
           fail port_skew_ns: 0.025535 (at most 0.025)
   figures: ... power_mw=47.956 period_ns=1.111 setup_slack_ns=0.08563 hold_slack_ns=0.009053

The clocks check counts 2,226 registers on port paths, not the 703 of the
port tree: every register that ``rst_n`` reaches through logic counts too.
The latest was bank 0's ``miss_busy`` at 344.9 ps against a mean of 319.4
ps, on a main-tree leaf whose sibling leaves' input net also carried the
54 to 71 um wires to three west-arm macros' clock buffers. Trial F feeds a
macro that lies more than 20 um from every ungated leaf through a BUFx6f
beside the leaf. In capture, ``test_mode`` holds the synchronised ring
request idle, so the selects of the counters' ring write and the new CTRL
gate's access term are constants there; a capture-mode crossing entry for
the request data now names that case (13 of 13 items passed on the same
layout). Trial F then took 48.13 mW, and trial G bounded the port tree's
leaves.

Clock network against release 1.3
---------------------------------

Release 1.3, rebuilt from its commit with the metal-only method
(``make eco-final ECO_DIR=eco/ctrl BASE_COMMIT=a100146``) and given the
same power check, took 47.76 mW, as in its release run. Its clock network
and trial M's, by part of the tree (mW, buffers in parentheses):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - Trial M
   * - Main tree above and beside the gates, ungated
     - 1.13 (116), port registers included
     - 1.05 (126)
   * - Port tree with its root
     - none
     - 0.37 (43)
   * - Below the gates
     - 0.56 (944)
     - 0.60 (723)
   * - Macro clock buffers
     - 0.31 (14)
     - 0.31 (14)
   * - Clock gates
     - 0.08 (143)
     - 0.09 (144)
   * - Ring clock and TCK
     - 0.02 (28)
     - 0.02 (29)
   * - Clock network
     - 2.11
     - 2.43

The port tree costs 0.28 mW of clock power net of what the main tree no
longer carries. Trial M's combinational power is 0.15 mW below release
1.3's (5.70 against 5.85 mW), and its hold cells take 0.14 against 0.18
mW.

Open
----

* The clock network takes 2.43 mW in trial M, 0.32 mW more than release
  1.3's 2.11 mW, of which the port tree is 0.37 mW; the main tree's ungated
  part fell from 195 buffers (1.39 mW, trial A2) to 126 (1.05 mW).
* The port tree runs early against all registers at SS after routing (by
  14.3 ps in trial M) and near the mean at FF (2.1 ps early), since its
  wires are longer than the main tree's. The spread, which sign-off bounds,
  stays at 11 to 17 ps.
* The worst setup path of trial M runs from the refill's miss event into
  the ring registers' 32-bit miss counter (+82.5 ps); that of trial P1 is a
  writeback input path (``wb1_*``, +85.9 ps) through hold delay cells that
  the short paths of the same inputs need at FF.
* Trials M and P1 differ only in the setup aims and came within 0.06 mW of
  each other on both sides of the 48.0 mW goal, so the power goal is met by
  a margin of the size that layouts differ by.
