Window depth from the first synthesis
=====================================

The plan fixes the window at 8 entries per thread and lets the depth move
between 6 and 12, to whichever comes nearest 50,000 standard cells. We
synthesized the RTL of commit ``a57e201`` at the slow corner with each even
depth (``make synth WINDOW_DEPTH=N``, one folder per depth). Nothing else was
changed between the runs.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Standard cells
     - Flip-flops
     - Cell and macro area (um2)
     - SLVT share
   * - 6
     - 33,474
     - 7,966
     - 10,408
     - 2.1%
   * - 8
     - 37,605
     - 8,934
     - 10,965
     - 2.5%
   * - 10
     - 40,366
     - 9,902
     - 11,465
     - 3.8%
   * - 12
     - 44,313
     - 10,870
     - 12,008
     - 2.2%

Each entry adds 484 flip-flops over the four threads and about 1,800 cells
with their read muxes. Even the deepest window stays 11% short of 50,000, so
we set ``WINDOW_DEPTH`` to 12, the largest legal depth. The flip-flop count
is above the plan's 7,000 because every window entry holds the whole decoded
op (119 bits) and the head of each window is copied into flip-flops for the
one-cycle select.

The cell estimate of the plan was 50,000 at depth 8. We did not pad the
design to reach it, so the count stays at about 44,300 and the outline is
sized from the measured area.
