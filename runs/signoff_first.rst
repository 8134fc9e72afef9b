First whole sign-off run
========================

``make signoff`` on commit ``37bd837``, on the routed layout of commit
``64d1068`` (record ``route_first.rst``), eight cores. The checks that the
pending list covered and that now pass only failed for their stale pending
row, so the rows were removed; the list now holds the real misses.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   25 of 25 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       19 of 19 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      24 of 25 items passed   (only the stale pending row)
   FAIL  equiv        6 of 7 items passed     (only the stale pending row)
   FAIL  lvs          7 of 8 items passed     (only the stale pending row)
   FAIL  ir           2 of 3 items passed     (only the stale pending row)
   FAIL  mutants      2 of 3 items passed     (only the stale pending row)
   FAIL  clocks       44 of 45 items passed   (only the stale pending row)
   FAIL  sdc          40 of 41 items passed   (only the stale pending row)
   OPEN  structure    6 of 7 items passed
   OPEN  crossings    3 of 6 items passed
   OPEN  rtl          4 of 6 items passed
   OPEN  drc          3 of 4 items passed

.. list-table:: Worst slack from the sign-off timing, extracted, ns (report figures)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - 0.0686
     - 0.0266
     - 0.2804
     - 0.0077
   * - shift
     - 4.8057
     - 0.0266
     - 4.8989
     - 0.0077
   * - capture
     - 0.0686
     - 0.0266
     - 0.2804
     - 0.0077
   * - mbist
     - 0.0686
     - 0.0266
     - 0.2804
     - 0.0077

Clock figures: mean latency 303 ps, skew 36 ps, port register skew 17 ps,
clock pin slew 34 ps at the typical corner (limit 60 ps).

Static drop on the workload at the typical corner: VDD 1.33% and VSS 1.24%,
against 2.4%. The macros' power is the specification's figure, since their
views carry none, so the drop is an estimate.

The misses and their causes:

* ``structure``: 23 unread inputs, ``redir_branch_pc[29:22]`` and
  ``redir_target[29:15]``. The BTB keeps a 12-bit partial tag and a 15-bit
  partial target, while the redirect port carries whole addresses. They are
  now listed under ``[[allow]]`` with that reason.
* ``crossings``: 1318 crossings with no entry in func and mbist, and 83 in
  capture. All go through the ring handshake or the MBIST status path. The
  entries are now written: synchronisers for the request, acknowledge, core
  reset state, MBIST start and done, and qualified data for the held request
  and response fields and the fail bits.
* ``rtl``: 673 of 10867 registers differ. The run read a working copy of the
  fetch RTL that had been edited after the layout was built (a data reset
  removed from the miss register), not the committed RTL. That edit was not
  kept, so the committed RTL is the layout's, and the check is to be run
  again.
* ``drc``: 54 markers of M4.S.2 (40 nm M4 spacing) at the pin edges of the
  tag and BTB macros, such as near (35.7, 77.3) um. The GDS merge drew each
  memory as its LEF abstract, and those pin shapes stood within spacing of
  the wires that reach them, while the router's own checker saw none. The
  kit's memories have no layout, so the merge now leaves their cells empty,
  as black boxes. A run of ``drc`` and ``lvs`` alone on that GDS (same
  layout) passed both:

  .. code-block:: text

     PASS  lvs          7 of 7 items passed
     FAIL  drc          3 of 4 items passed
             fail pending/*: nothing fails under the pending row mccall_ifu:drc: remove the row

  .. list-table::
     :header-rows: 1

     * - Check
       - Macros drawn as abstracts
       - Macros left empty
     * - drc, M4.S.2 markers
       - 54
       - 0
     * - lvs
       - pass
       - pass

Clocks, sdc, constrained, exceptions and goals passed too, failing only for
their stale pending rows. Workload power is 104.1 mW (the plan estimated 60),
and the run's figures are not yet recorded in ``runs/signoff.csv``.

Follow-up runs
--------------

Runs of single checks on the same layout after the fixes above, with the GDS
re-streamed with empty memory cells:

.. code-block:: text

   FAIL  structure    7 of 8 items passed     (only the stale pending row)
           note: unread inputs that are listed: 23
   FAIL  rtl          6 of 7 items passed     (only the stale pending row)
           note: compared only with scan_en = 0
   FAIL  crossings    12 of 13 items passed   (only the stale pending row)

The rtl check, run on the committed RTL, now agrees with the layout. The
crossing entries needed two more cases: in capture, test_mode holds each
handshake's synchronised qualifier idle, so the held fields are listed as
never taken in that mode, and chain 3's last flip-flop (TCK domain) drives
``scan_out[3]``, which only shift reads. With those, every crossing in func,
capture and mbist matches an entry. The pending list now holds only the
record of a whole run.

Correction
----------

The drop figures above fed each rail over the whole length of its M9 straps,
since the configuration named no bump points, and the power counted every
memory twice: the kit's memory views carry a placeholder clock-pin energy,
which this record wrongly took for none, and the configuration added the
specification's memory power on top. Record ``ir_bumps.rst`` gives the
figures fed at the bumps and the fix.
