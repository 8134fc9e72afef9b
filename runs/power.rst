Workload power against the plan
===============================

The sign-off command's power check gives 104.1 mW for the final layout on the
testbench's workload run, where the plan estimated 60 mW (36 mW of macros at
the requirement's figures and about 24 mW of logic and clock). We read the
power files of the sign-off run on commit ``7cef257`` (logic, layout, decks
and timing groups): the per-instance table at the typical corner, computed
with the parasitics extracted from the final layout and with the activity
that the check measured on the workload run. ``scripts/power_breakdown.tcl``
reads that table, the activity and the final database. We ran it on that
run's folder (``POWER_SIGNOFF=build/signoff_pre``), and every figure below is
from its report:

.. code-block:: text

   POWER BREAKDOWN 104.09 mW as the check counts it (68.09 mW of cells and macros,
   36.00 mW added for macros), written to build/power_breakdown/report.txt

Cause
-----

The macros are counted twice. The kit's memory views give every clock pin
1.345 pJ per edge, on the rising and the falling edge alike, whatever the
size of the memory and whether it is accessed. At 900 MHz that is 2.42 mW for
each macro clock pin in every cycle, and 4.84 mW for a register file macro,
which has a read and a write clock. By their views the 14 macros take
55.24 mW, of which 1.80 mW is leakage. The sign-off configuration then adds
the requirement's figure to each instance (``macro_mw``: 5.0 mW for
``fakeram_256x128``, 2.5 for ``fakeregfile_64x64``, 2.0 for
``fakeram7_256x32`` and 1.0 for ``fakeram_32x46``), another 36.00 mW. The
plan counted only these 36 mW.

The standard cells take 12.85 mW, about half of the plan's 24 mW for logic
and clock. The two suspects that we measured explain little of the total:

* Flops without a clock gate (3,302 of 10,870) take 3.41 mW at their clock
  pins, and 1.29 mW more as their share of the leaf buffers that drive them.
  Of these, 1,970 belong to registers with an enable that synthesis built as
  a data mux around the scan flop, so their clock pins toggle in every cycle.
  They take 2.83 mW.
* The fields that the testbench drives with random values while valid is low
  reach 1,334 cells before the first register, which take 0.33 mW in all.
  For the redirect port the data pins of the capturing registers toggle
  8.0e5 times per second, against 4.5e8 at the ports, so the values stop at
  the enable muxes. Only the ring input registers take the fields in every
  ring cycle, at 5.0e7 per second, and the whole ring takes 0.22 mW. Fields
  held still while valid is low would save about 0.22 mW before the first
  register.

So the difference of 44.1 mW is the 55.2 mW of macro power from the kit's
views, less the 11.2 mW by which the logic and clock stay below the plan.

Figures
-------

A cell's group is taken from its cell name and its place on the clock
network. The script traces every clock pin back through buffers, inverters
and clock gates to its port. The buffers and inverters on that trace and the
ICG cells form the clock network, SDF and DFF flops and the two lockup
latches are sequential, and every other standard cell is combinational.

.. list-table:: Power by group, typical corner, workload run (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Plan
   * - Clock network
     - 868
     - 0.93
     - 1.74
     - 0.00
     - 2.67
     - about 24, together
   * - Sequential
     - 10,872
     - 4.46
     - 0.30
     - 0.00
     - 4.77
     - ..
   * - Combinational
     - 39,997
     - 1.64
     - 3.76
     - 0.02
     - 5.42
     - ..
   * - Macros, kit's views
     - 14
     - 53.33
     - 0.11
     - 1.80
     - 55.24
     - 0
   * - Macros, added by the check
     - 14
     - ..
     - ..
     - ..
     - 36.00
     - 36
   * - Total
     - ..
     - 60.36
     - 5.90
     - 1.83
     - 104.09
     - 60

The added macro power counts in the total alone. Leakage is 1.83 mW, of
which the macros' views give 1.80 mW and the standard cells 0.02 mW at the
typical corner.

A unit is the first two levels of ``u_`` instances in a cell's name. Most
synthesized logic and every repair and tree buffer has no hierarchical
name, and takes the unit of the cells it drives, or their common parent
unit, so shared logic of the back end stays under ``u_backend``. What drives
several top units stays unattributed: 527 cells and 0.60 mW, mostly the
trunk of the clock tree. Replicated units are summed (``[*]``).

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Clock
     - Sequential
     - Combinational
     - Macros, views
     - Macros, added
     - Leakage
     - Total
   * - ``u_backend.u_register_file``
     - 1,750
     - 0.26
     - 0.42
     - 0.84
     - 38.86
     - 20.00
     - 1.03
     - 61.40
   * - ``u_frontend.bank[*].u_cache``
     - 1,998
     - 0.08
     - 0.35
     - 0.05
     - 9.73
     - 12.00
     - 0.52
     - 22.73
   * - ``u_frontend.bank[*].u_btb``
     - 1,820
     - 0.05
     - 0.04
     - 0.02
     - 4.85
     - 4.00
     - 0.26
     - 9.22
   * - ``u_backend.gen_thread[*].u_window``
     - 22,533
     - 0.30
     - 1.21
     - 1.45
     - 0
     - 0
     - 0.01
     - 2.96
   * - ``u_backend``, shared
     - 7,312
     - 0.76
     - 0.14
     - 1.39
     - 0
     - 0
     - 0.00
     - 2.30
   * - ``u_backend.u_slot1``
     - 2,018
     - 0.09
     - 0.59
     - 0.36
     - 0
     - 0
     - 0.00
     - 1.04
   * - ``u_backend.u_slot0``
     - 1,987
     - 0.07
     - 0.60
     - 0.32
     - 0
     - 0
     - 0.00
     - 0.99
   * - ``u_frontend.u_queue``
     - 4,356
     - 0.15
     - 0.33
     - 0.26
     - 0
     - 0
     - 0.00
     - 0.75
   * - Unattributed
     - 527
     - 0.50
     - 0.00
     - 0.10
     - 0
     - 0
     - 0.00
     - 0.60
   * - ``u_frontend``, shared
     - 2,260
     - 0.33
     - 0.00
     - 0.24
     - 0
     - 0
     - 0.00
     - 0.58
   * - ``u_frontend.u_select``
     - 1,213
     - 0.02
     - 0.28
     - 0.10
     - 0
     - 0
     - 0.00
     - 0.40
   * - ``u_frontend.u_refill``
     - 928
     - 0.02
     - 0.20
     - 0.11
     - 0
     - 0
     - 0.00
     - 0.33
   * - ``u_frontend.u_redirect``
     - 340
     - 0.01
     - 0.08
     - 0.10
     - 0
     - 0
     - 0.00
     - 0.19
   * - ``u_ring.u_regs``
     - 678
     - 0.01
     - 0.15
     - 0.00
     - 0
     - 0
     - 0.00
     - 0.17
   * - ``u_backend.u_scoreboard``
     - 583
     - 0.00
     - 0.14
     - 0.02
     - 0
     - 0
     - 0.00
     - 0.16
   * - ``u_frontend.bank[*].u_align``
     - 235
     - 0.00
     - 0.13
     - 0.02
     - 0
     - 0
     - 0.00
     - 0.15
   * - Ring node, issue select, MBIST and TAP
     - 1,213
     - 0.01
     - 0.10
     - 0.02
     - 0
     - 0
     - 0.00
     - 0.14

Clock gates
-----------

The activity file gives each pin two figures, which ``activity.tcl`` passes
to the timer as the pin's density and duty: transitions per second and the
fraction of the time that the pin is high. ``clk`` has 1.80e9 and 0.500, two
transitions in each 900 MHz cycle. The duty of a gate's enable is therefore
the share of cycles in which the gate is open, and the gated clock agrees
with it: its pulses per input clock cycle match the enable's duty within
0.0001 in every gate group.

Of the 10,870 flops, 7,568 (69.6%) sit behind one of the 80 clock gates, all
on ``clk``. No ``ring_clk`` or ``tck`` flop is gated, and no gate has its test
enable active in the workload.

.. list-table:: Clock gates on the workload
   :header-rows: 1

   * - Gates
     - Count
     - Flops behind them
     - Open, mean
     - Open, range
     - Flop clock pins (mW)
   * - Window entries
     - 48
     - 5,712
     - 3.75%
     - 3.66% to 3.89%
     - 0.23
   * - Fetch queue entries
     - 16
     - 1,344
     - 11.27%
     - 11.26% to 11.29%
     - 0.16
   * - BTB valid groups
     - 16
     - 512
     - 0.28%
     - 0.26% to 0.31%
     - 0.00
   * - None
     - ..
     - 3,302
     - 100%
     - ..
     - 3.41

Weighted by the flops behind them, the gates are open 4.85% of the time. A
flop's clock energy is the median of internal power over clock density among
the flops whose other pins never toggle: 0.605 fJ per clock transition for
the RVT scan flop (3,531 flops), or 1.09 uW for a flop clocked in every
cycle.

The largest ungated enable registers are the refill beat data (128 flops),
the thread PCs of fetch select (120), the issue payload of each slot (109
each) and the head masks of each window (93 each). The outputs of all the
ungated enable flops change in 9.5% of cycles on average, a lower bound on
how often a gate in front of them would open.

Proposal for a power job
------------------------

The RTL is frozen and nothing is changed here. In order of size:

* Count each macro once. The kit's memory views carry the same energy for
  every memory size and every cycle, while the requirement asks us to assume
  its own figure per macro. With the requirement's figures alone the
  workload would take 48.9 mW (12.85 mW of cells and 36.00 mW of macros).
  The locked limits add ``macro_mw`` and the views are the kit's, so the fix
  is either memory views without power for the check or a change to the
  locked limits, never to the design. Until then the workload figure
  and the IR drop that rests on it overstate the macros by 55.24 mW, and
  with feed points at the bump sites that is enough to fail the drop limit.
* Infer clock gates for the enable registers in synthesis, with ``scan_en``
  as the test enable as in the existing gates. The 1,970 ungated enable
  flops take 2.83 mW at their clock pins and leaf buffers, so at the open
  rates seen here the saving is up to about 2.5 mW, less the gates' own
  power, and their data muxes go too. This means a new synthesis and layout
  with gating checks on the new enables.
* Hold the idle fields still in a power workload. This saves at most
  0.22 mW, so we would rather keep the testbench's random idle fields, which
  prove that the block qualifies them.
* Measure over the workload alone. The power check takes the whole run,
  4,013 cycles from time zero with reset and the 1,500 warm-up cycles in
  which the cache fills and the BTB is trained, while the workload's own
  figures count 2,500 cycles from 1,681 ns. A ``[power]`` window from
  ``workload_start_ns`` would match them.

Not checked
-----------

* The run's ``report.json`` was not yet written when we read its power
  folder. A later run of the power and IR checks on the same layout wrote
  the same per-instance table and activity, byte for byte, and the script
  reproduces its figures to the third decimal: ``power_mw`` 104.091,
  ``clock_power_mw`` 2.670, ``sequential_power_mw`` 4.768,
  ``combinational_power_mw`` 5.416 and ``macro_power_mw`` 91.237. The script
  fails where the total and ``power_mw`` differ by more than 0.01 mW.
* The IR figures of the sign-off run feed each rail over the whole length of
  the block's M9 pins. That later run fed them at the bump sites instead,
  with a configuration that commit ``7cef257`` does not hold, and at the same
  104.1 mW it gave 2.42% on VDD and 5.04% on VSS, both over the 2.4% limit.
  The worst nodes are at the register file macros (``u_rf_b0``,
  ``u_rf_b2``), whose power the check counts twice.
* Flop clock energy is derived from the table, not read from the Liberty
  views. For the 20 SDFHx2 flops, which have no quiet member, the script
  takes the lowest ratio, which can only overstate it.
* The waste of the idle fields assumes that the reached logic would be still
  while valid is low. The port nets' own switching is outside the
  per-instance table and is not counted.
* The macro views are typical only, and their power is the kit's figure
  above, so every macro figure here is an estimate.

Follow-up
---------

Two of the proposals above were taken, since neither touches the design.
The sign-off checks now read copies of the kit's memory views without their
power groups (``make macro-views``), so each memory counts once, at the
requirements' figure. The ``[power]`` window now runs from
``workload_start_ns`` to ``workload_end_ns`` (1,681 to 4,459 ns). The whole
sign-off run on commit ``df761f2`` (record ``closure.rst``) then gives, by
``make power-breakdown`` on that run's folder:

.. code-block:: text

   POWER BREAKDOWN 50.06 mW as the check counts it (14.06 mW of cells and macros,
   36.00 mW added for macros)

.. list-table:: Before and after (mW)
   :header-rows: 1

   * - Group
     - Commit ``7cef257``, whole run window
     - Commit ``df761f2``, workload window
   * - Clock network
     - 2.67
     - 2.83
   * - Sequential
     - 4.77
     - 4.95
   * - Combinational
     - 5.42
     - 6.15
   * - Memories, kit's views
     - 55.24
     - 0.12 (switching of the nets they drive)
   * - Memories, requirements' figures
     - 36.00
     - 36.00
   * - Total
     - 104.09
     - 50.06

The logic takes a little more in the workload window than over the whole
run, since reset and warm-up are left out. The clock gates are open in 4.2%
(window entries), 12.5% (fetch queue entries) and under 0.1% (BTB valid
groups) of the window's cycles, 5.4% weighted by flops. The 1,882 ungated
enable flops on ``clk`` take 2.80 mW, so inferred clock gates remain the
proposal for a later power job. The layout of ``df761f2`` has a new bump
array (record ``ir_bumps.rst``), which does not change the logic.
