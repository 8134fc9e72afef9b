Flow against sign-off slack, and hold delay on the input paths
==============================================================

Release 1.4 closes at 900 MHz (1111 ps). Its eco stage read +10.1 ps worst
hold at FF, while sign-off read +2.1 ps (``u_backend.return1_thread_q[1]``
from ``wb1_thread[1]``; the flow itself read +13.3 ps on that endpoint).
Hold repair left 360 hold cells on the writeback, redirect and refill input
paths, and the 1.0 GHz grade pays for them in setup. We measured where the
two timers part, and how much of the inserted delay the hold checks need.

Runs and databases
------------------

Every figure below comes from one of these sessions, each run on release
1.4's release-run build (commit ``ff90026``): the flow's ``final.odb`` and
its sign-off run's SPEF and Liberty copies. ``tools/correlation.sh`` runs
one session with the settings in the table, and each writes ``slacks.tsv``,
the constraints as read (``constraints.sdc``) and ``clock.tsv``.

.. list-table::
   :header-rows: 1

   * - Name
     - Database
     - Corners
     - Parasitics
     - Constraints
     - Libraries
     - Timer
   * - f0
     - flow ``final.odb``
     - slow and fast
     - own extraction (``rcx_patterns.rules``)
     - read before extraction, flow exceptions
     - kit
     - flow's
   * - f1
     - flow ``final.odb``
     - slow and fast
     - sign-off SS and FF SPEF, each with ``-corner``
     - as f0
     - kit
     - flow's
   * - f2
     - flow ``final.odb``
     - one a session
     - sign-off SPEF
     - as f0
     - kit
     - flow's
   * - f3a
     - flow ``final.odb``
     - one a session
     - sign-off SPEF
     - read after the SPEF, flow exceptions
     - kit
     - flow's
   * - f3
     - flow ``final.odb``
     - one a session
     - sign-off SPEF
     - read after the SPEF, plain
     - kit
     - flow's
   * - f4
     - flow ``final.odb``
     - one a session
     - sign-off SPEF
     - as f3
     - sign-off's copies
     - flow's
   * - s
     - sign-off ``layout/final.odb``
     - one a session
     - sign-off SPEF, read before and after the SDC
     - as f3
     - sign-off's copies
     - OpenROAD, as sign-off
   * - f_cts, f_route
     - ``7_cts.odb``, ``8_route.odb``
     - slow and fast
     - placement estimate, own extraction
     - as f0
     - kit
     - flow's

Session s reproduces sign-off: on 23,938 hold endpoints (func FF), 23,940
setup endpoints (func SS) and 23,938 hold endpoints (mbist FF) whose worst
start matches ``timing/MODE/CORNER/sta.tsv``, the slacks agree within
0.005 ps. It is therefore the reference for every gap below. The sessions
were made by ``scripts/timing_correlation.tcl``; the tables by
``scripts/gap_steps.py`` and ``scripts/slack_gap.py``.

Gap per path group
------------------

Gap is the flow's slack (f0) less sign-off's (s), on sign-off's worst 200
endpoints of each group in func, in ps: mean / most optimistic / standard
deviation. A positive gap means the flow reads better than sign-off.

.. list-table::
   :header-rows: 1

   * - Group
     - Hold FF, sign-off worst
     - Hold FF gap
     - Setup SS, sign-off worst
     - Setup SS gap
   * - to_clock_gate_enable
     - 76.5
     - +5.1 / +12.7 / 4.7
     - 154.1
     - -12.9 / -1.1 / 5.1
   * - input_to_register
     - 2.1
     - +9.0 / +14.7 / 5.1
     - 93.1
     - -19.0 / -17.2 / 2.0
   * - register_to_register
     - 8.6
     - +0.6 / +2.9 / 0.6
     - 110.6
     - -9.3 / -1.8 / 5.3
   * - register_to_output
     - 48.9
     - -27.7 / +0.7 / 11.5
     - 234.8
     - -32.8 / -22.5 / 2.8
   * - macro_to_register
     - 183.5
     - -4.6 / +1.4 / 3.4
     - 129.0
     - -5.2 / -1.4 / 3.6
   * - register_to_macro
     - 8.1
     - +1.4 / +4.0 / 1.4
     - 130.6
     - -8.5 / -2.8 / 4.1

In mbist the macro groups' hold gaps are the same as in func
(macro_to_register -4.6 / +1.4 / 3.4, register_to_macro +1.4 / +4.0 / 1.4,
sessions f0 mbist and s mbist). At SS the flow is pessimistic on every group and
never optimistic on a worst-200 endpoint (the closest is -1.1 ps). At FF it
is optimistic on the input paths and the clock gate enables, and only
there by more than 4 ps.

Causes
------

We changed one thing at a time from f0 towards s. Each entry is the change
of the mean gap in ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Hold input_to_register
     - Hold to_clock_gate_enable
     - Hold register_to_register
     - Hold register_to_output
     - Setup input_to_register
     - Setup register_to_register
   * - parasitics (f0 to f1)
     - -1.1
     - -1.7
     - -0.6
     - -0.3
     - +3.9
     - +5.3
   * - one corner a session (f1 to f2)
     - -6.4
     - -2.7
     - 0.0
     - +8.4
     - 0.0
     - 0.0
   * - constraints read after the parasitics (f2 to f3a)
     - -0.9
     - -0.4
     - 0.0
     - +1.9
     - +14.4
     - 0.0
   * - flow exceptions (f3a to f3)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - libraries (f3 to f4)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - timer (f4 to s)
     - -0.6
     - -0.3
     - 0.0
     - +17.7
     - +0.7
     - +4.0

The 8 ps hold gap comes from the port budgets' reference register, which
``at_mean_arrival`` chooses in the session that reads the constraints:

- With both corners loaded, the register nearest the mean at every corner is
  chosen (``u_backend.gen_thread[3].u_window.gen_entry[10].entry_q[104]``).
  That is the slow corner's choice, and at FF its early arrival is about
  6.4 ps later than that of the register nearest the FF mean, which sign-off
  uses (``u_frontend.u_queue.entry[14].word[60]``, 152.1 ps early, mean
  165.5 ps). Every core input launches that much later in the flow, so
  input hold reads 6.4 ps better (71% of the 9.0 ps mean) and output hold
  8.4 ps worse.
- The flow reads its constraints before it extracts, so the choice is made
  on unloaded clock wires. That costs 0.9 ps of hold on the inputs (10%)
  and 14.4 ps of setup at SS, where the register chosen on unloaded wires
  misplaces the launch by that much.
- The router's extraction reads hold 0.6 to 1.7 ps better and setup 4 to
  5 ps worse than sign-off's SPEF (12% of the input hold gap). Sign-off
  extracts with the same rules file but sets the via resistances (V1 to V3
  17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm) before it extracts, while the flow takes them from the technology LEF.
- The rest (0.6 ps, 7%) is the other timer's choice of reference register.

Several findings carry no gap on these endpoints:

- Derates. Every session sets 0.95 and 1.05 on cells and nets and 0.90 and
  1.10 on the four macro masters. The two-corner session writes each macro
  derate twice, since the macro Liberty is read once a corner and the second
  read keeps the first library, but the macro groups moved by 0.0 ps between
  two corners and one.
- Flow exceptions (scan_en freed, hold between the clocks) change no worst-200
  endpoint of any group.
- Libraries. Sign-off's macro copies lack only the power groups, and its
  sequential copies drop the ``when`` of the clock gates' CLK to GCLK fall
  arcs. No slack moved.
- With several corners loaded, a ``read_spef`` without ``-corner`` annotates
  one corner only. The correlation script names the corner, and the flow
  itself does not read SPEF.

Two timer differences look wrong, although they lie on the safe side. For
an output with ``-reference_pin``, the flow's timer takes the reference
register's late arrival in the hold check (required 180.7 ps on
``iss0_rd[4]``, against 160.2 ps from the early arrival in sign-off), which
makes output hold 17.7 ps pessimistic on average. Output setup also reads
42.8 ps worse than sign-off once the constraints are read on loaded wires
(traced on release 1.5 below, "Output setup and the reference register"). On
macro_to_register hold it picks another macro output as the worst start
(``rd_out[1]`` against ``rd_out[24]``) and reads 4.4 ps worse. Neither hides
a failure, but they cost repair on the issue outputs.

Flow changes
------------

Setup at SS. The flow reads worse than sign-off on every group, by at least
1.1 ps on the worst 200 endpoints. The 15 ps that eco adds past the 55 ps
goal is not needed for correlation, so in ``flow/eco.tcl``:

.. code-block:: tcl

   set setup_margin 56

Constraints after parasitics. So that the reference register is chosen on
extracted wires, as sign-off does, ``flow/eco.tcl`` should read the
constraints again after each extraction (``flow/cts.tcl`` already reads them
again after the tree):

.. code-block:: tcl

   extract_parasitics -for_timing -ext_model_file $rules
   read_flow_constraints

and in ``flow/route.tcl`` after ``estimate_parasitics -global_routing`` and
after its final extraction. Measured on f2 and f3a, this removes 14.4 ps of
setup pessimism and 0.9 ps of hold optimism on the inputs.

Hold at FF. The corner term (6.4 ps) can't be removed while one session
times both corners with one set of port budgets. After the change above, the
input gap that remains is 6.4 + 1.1 + 0.6 = 8.1 ps mean, at most about
9.6 ps on the worst 200 (f1 worst +10.5 less 0.9), and register_to_register
needs 2.9 ps. The eco hold aim of 10 ps therefore stays as it is, and it is
justified by the input paths alone. For register paths 3 ps would be enough,
but one ``-hold_margin`` serves all paths.

Output setup and the reference register
---------------------------------------

We timed sign-off's worst output path of release 1.5 (the 1.0 GHz grade,
``l2_req_addr[0]`` to ``l2_req_id``, func at SS and 1,000 ps) in both timers
on the same parasitics. The flow's timer read the flow's ``final.odb`` of a
rebuild of the grade that gave release 1.5's checksums, OpenROAD read the
sign-off run's own ``layout/final.odb``, and both took the SS SPEF of the
sign-off run ``build/signoff_grade_goals`` (record of release 1.5, addendum)
with the constraints read after it. Each session ran ``report_checks -to
l2_req_id -format full_clock_expanded`` and ``report_arrival`` on both
reference registers. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Term
     - Flow's timer
     - Sign-off (OpenROAD)
   * - Data arrival at ``l2_req_id``
     - 657.4
     - 657.3
   * - Output delay, setup uncertainty, reconvergence credit
     - 500, 30, 0
     - 500, 30, 0
   * - Reference register (nearest the mean at SS)
     - ``landed0_data_q[23]``
     - ``write0_data_q[30]``
   * - Its clock arrival, early and late
     - 293.7 and 349.7
     - 293.8 and 349.6
   * - Arrival taken for the output's capture edge
     - 293.7, the early one
     - 349.6, the late one
   * - Required time
     - 763.7
     - 819.6
   * - Slack
     - +106.3
     - +162.3

Both timers give each reference register the same arrivals within 0.2 ps,
and the launch, the derates, the wires, the load and the output delay
agree. The two choices of reference differ by 0.2 ps. The 56.0 ps gap is
the reference register's spread between its early and its late arrival,
because the timers put the opposite arrival on the output's capture edge:
the flow's timer takes the early arrival in setup and the late one in hold,
while sign-off takes the late arrival in setup and the early one in hold.
Hold at FF shows the same term. On ``iss1_pred_target[26]``, sign-off's
worst output hold, the flow requires 190.0 ps from the late arrival of its
reference (182.0 ps) and sign-off 162.3 ps from the early arrival of its
own (154.3 ps), so the flow reads +24.8 ps and sign-off +52.5 ps. The spread
there is 26.5 ps and the other choice of reference 1.1 ps. Inputs with a
reference pin do not show it, since both timers launch ``wb1_valid`` at the
late arrival in setup (+87.8 and +88.1 ps) and at the early one in hold.
Release 1.4's databases were not timed again, so its 42.8 ps at SS and
17.7 ps at FF are taken to be this term on its own tree, without proof.

Of the two, the flow's reading is the safe one: the output's budget is met
even if the receiving register's clock comes as early as the reference's
earliest arrival. Sign-off reads the output paths better by the whole
spread, 56 ps at SS and 26.5 ps at FF in the grade. The specification's
port budgets count from the mean, halfway between.

For repair on the issue and refill outputs this means:

- Every output path stands 56 ps worse at SS and 26.5 ps worse at FF in
  the flow than in sign-off, so the flow repairs an output path that sign-off
  would pass with up to that much over the aims (70 ps at the tree and ECO
  stages, 60 ps at global route, 10 ps of hold).
- In release 1.5 it cost nothing. Before the tree stage's repair, the
  flow's worst output stood at +96.8 ps on the issue outputs and +88.9 ps
  on refill (a copy of ``flow/cts.tcl`` with a report before the repair, run
  on the head's ``6_stitch.odb``), none under 70 ps. Eleven issue and twelve
  refill outputs lay within 56 ps over the aim, where the two readings would
  part at a shorter period. After routing the flow reads +106.3 ps and
  sign-off +162.3 ps, and the flow's worst output hold, +24.8 ps at FF, is
  over its 10 ps aim, so no hold cell went onto an output path for this
  term. Release 1.4's worst output stood at +191.9 ps in the flow's reading
  after routing. Its tree stage was not probed.
- The register to output row of ``make paths`` (+106.3 ps in the release
  1.5 record) is the flow's timer's figure. Sign-off reads +162.3 ps on the
  same path.

No flow change was made. The flow's reading is the safe side, and it left
release 1.5's outputs untouched. Should a later closure bring an
output path near the aims, we keep the flow's reading as the bound and quote
it beside sign-off's in the record. A flow that repairs only what sign-off
needs would give the output delays of its own constraints the reference
register's spread (``-max`` less the SS spread, ``-min`` plus the FF
spread, from ``report_arrival`` on the reference after each reading of the
constraints). We do not advise it, because it puts the repair on sign-off's
optimistic side. That side is a property of the sign-off timer, and no
output check of release 1.5 depends on it, since the flow's own +106.3 ps
already clears the 50 ps goal.

What was not run
----------------

- The figures come from timing the release 1.4 databases only. The 1.0 GHz
  grade took two of the changes (the constraints read again after each
  extraction, and hold repair that keeps 50 ps of setup, with a second pass
  for what it leaves); the grade's trial record gives their effect. The
  setup aims were not lowered to 56 ps, since the grade keeps room over its
  goal, and the 900 MHz part keeps release 1.4's settings.
- Capture and shift were not compared, nor setup in mbist.
- The reference register term was traced on one output path at SS and one
  at FF, on release 1.5 only.
- TT was not used.
- Moving the flow's ``-min`` input delays to the register nearest the FF
  mean, which would remove the corner term, was not tried. The sign-off
  command's constraint helper refuses to delete an input delay that has a
  reference pin, since the timer crashes some time after one is deleted.

Hold delay on the input paths
-----------------------------

The sessions ``b_fast`` and ``b_slow`` (flow ``final.odb``, sign-off SPEF
and libraries, one corner each, constraints after the SPEF, the flow's
timer) list every register behind the three port groups with its hold path
terms (``scripts/input_hold_need.tcl``). ``scripts/input_hold_table.py``
joins them with sign-off's slack (s) and the flow's (f0). The input delay
``-min 0`` counts from the reference register's early FF arrival. The need is
the least data delay for zero hold slack at FF, required time less launch:

   need = (register clock, mid, less mean) + (late less mid at the register)
   + (mean less the reference's early arrival) + 8 ps + library hold time

The base delay is the data delay without the hold cells, and the needed hold
delay is the need less the base (never below 0).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers (with cells)
     - Need mean / max
     - Clock vs mean, mean / max
     - Derate terms
     - Base
     - Needed
     - Inserted FF mean / max
     - Inserted SS mean / max
     - Needed share
     - Sign-off slack
     - Flow slack
     - Setup at 1000 ps, min
   * - writeback
     - 82 (69)
     - 36.5 / 38.9
     - -1.8 / +0.1
     - 24.2
     - 33.0
     - 11.2
     - 32.6 / 55.0
     - 80.4 / 134.7
     - 30%
     - 21.1
     - 32.3
     - -18.3
   * - redirect
     - 80 (72)
     - 28.2 / 34.9
     - -2.4 / 0.0
     - 24.4
     - 18.3
     - 17.1
     - 39.7 / 55.6
     - 102.9 / 136.9
     - 40%
     - 21.8
     - 32.9
     - +94.6
   * - refill
     - 162 (158)
     - 38.6 / 43.4
     - +6.2 / +8.9
     - 24.8
     - 17.5
     - 22.8
     - 41.9 / 55.9
     - 104.3 / 140.6
     - 50%
     - 18.2
     - 30.1
     - +81.1
   * - all
     - 324 (299)
     - 35.5 / 43.4
     - +2.0 / +8.9
     - 24.6
     - 21.6
     - 18.8
     - 39.2 / 55.9
     - 98.4 / 140.6
     - 50%
     - 19.8
     - 31.3
     - -18.3

The need explains half the inserted delay (30% on writeback), and 70% once
the flow's 10 ps aim is counted as needed. The hold cells cost 2.6 to 3.0
times their FF delay in setup at SS (HB1xp67 19 / 52 ps, HB2xp67 37 / 95 ps,
HB3xp67 27 / 78 ps, HB4xp67 35 / 105 ps, FF / SS means on these paths).

Of the need (35.5 ps), 24.6 ps is the 5% early and late derates on the
reference's and the register's clock paths. The input path gets no
reconvergence credit, because its launch is a reference-pin arrival and not
a clock path, so the shared root (about 44 ps late at FF) is derated both
ways, about 5 ps of the 24.6. Sign-off counts the same. The uncertainty is
8 ps, and the library hold time is -2 to +6 ps. The refill port registers
sit 6.2 ps after the mean on average (8.9 ps at most) behind their clock
gates. Writeback and redirect registers sit 2 ps before it.

The excess, 20.4 ps at FF per register with cells on average, comes from:

- margin: the 10 ps hold aim of each repair;
- overshoot in the flow's own view: the flow reads 31.3 ps on these
  registers, 21.3 ps past its aim, and already 27.9 ps at the clock tree
  stage (f_cts), where 295 of the 360 cells went in (303 after routing, none
  in eco). One cell a path is the rule (340 delay cells and 20 buffers named
  ``hold*``), and the smallest cell that repair
  chose (HB3xp67 at 30 ps FF where 6 to 8 ps was needed on
  ``return1_data_q[0]`` to ``[8]``) sets the step;
- the flow's correlation gap: -11.5 ps. The flow reads these paths 11.5 ps
  better than sign-off, so it hides excess rather than adding it;
- clock arrival spread: the refill registers' 6.2 ps lies in the need and
  not in the excess, and would go if the gated port registers met the mean.

At 1000 ps, 7 hold cells on writeback paths stand under +50 ps of setup
slack, on 19 registers (``return1_data_q[*]``). Nine of those registers
(``return1_data_q[0]`` to ``[8]``, HB3xp67, 79 ps at SS) fail at 1000 ps by up
to -18.3 ps, and would hold +61 ps without the cell, for a need of 6 to 8 ps
of hold delay.

What the flow should change so that no hold cell stands on an input path
with under +50 ps of setup at 1000 ps unless its need is shown:

- Build the 1.0 GHz grade's layout at ``CORE_PERIOD_PS=1000`` (its own make
  grade), and protect setup in the hold repair of ``flow/common.tcl``:

  .. code-block:: tcl

     proc repair_hold {margin} {
       unset_dont_use $::hold_cells
       repair_timing -hold -hold_margin $margin -setup_margin 50 -hold_missed_only
       set_dont_use $::hold_cells
     }

  Hold left short by this shows as a hold failure with its path, which is
  the need to be shown, rather than as a setup loss at 1000 ps.
- Read the constraints after the parasitics in every repairing stage (above),
  so that the clock tree stage, which places 82% of these cells, counts the
  launch as sign-off does.
- Run ``scripts/input_hold_need.tcl`` on each layout and fail where a
  register's inserted FF delay exceeds its needed delay plus the aim plus one
  HB1xp67 step (about 19 ps), with setup at 1000 ps under +50 ps.

The grade's trials ran the ``-setup_margin`` repair (trial record). The
check on inserted against needed delay was not made a build step; ``make
input-hold-cells`` lists every delay cell on an input path with its setup
slack instead.
