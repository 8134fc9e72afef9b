McCall-IFU integration notes
============================

``mccall_ifu`` is handed to the chip as one hard block on an L-shaped outline.
The execution cluster fills the notch in the north-east corner, and the issue,
writeback and redirect ports face it across the two notch edges. Refill
enters on the west edge, and the ring, TAP, scan, clock and reset pins are on
the south edge. Power comes from bumps that land on the block's own M9 straps
over the whole L.

The figures below come from the whole sign-off run on commit ``df761f2``
(run record *Whole sign-off run from an empty build folder*), which rebuilt
the layout from an empty build folder. Each table names the file or run that
it was read from.

Placing the block
-----------------

.. list-table:: Outline, from ``build/flow/final.def``
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box (LEF ``SIZE``)
     - 187.056 x 187.920 um
   * - Notch
     - 84.240 x 95.040 um, from (102.816, 92.880) um to the north-east corner
   * - L area
     - 27,145 um2
   * - Core margin inside every edge, the notch's included
     - 2.16 um
   * - Orientation
     - R0 only

Coordinates in these notes are in the block's frame, with the origin at the
south-west corner of the bounding box. The notch holds no rows and no
obstruction of the block on any layer, so the cluster and its wiring can use
all of it.

The LEF has no polygonal outline, and the kit's technology has no OVERLAP
layer, so the abstract's size is the bounding box and the L is given by its
obstructions. A top placement check that compares macro sizes will report the
cluster as overlapping the block. That overlap is expected.

Track grid
~~~~~~~~~~

The block makes its tracks from its origin with the phases of the technology
LEF. The pitches are 0.036 um on M1 to M3, 0.048 um on M4 and M5, 0.064 um on
M6 and M7 and 0.080 um on M8 and M9, and their least common multiple is
2.88 um. The block's origin must therefore sit on a multiple of 2.88 um in x
and in y of a top whose tracks are made the same way, so that every track of
M1 and M3 to M9 falls on one of the top's.

M2 follows the 0.27 um cell rows with seven tracks per row, so its tracks
come back into phase with the 2.88 um grid only every 8.64 um. M2 is
obstructed over the whole L and carries no pin, so the 2.88 um grid is enough
for routing. A top that also wants its
rows in phase with the block's puts the origin on a multiple of 8.64 um in y.

Only R0 keeps the notch in the north-east corner. The block's width is not a
whole number of M7 and M9 pitches, nor its height of M6 pitches, so a
mirrored block would also leave those tracks off the top's grid.

Pin slots and access
~~~~~~~~~~~~~~~~~~~~

Pins on the outer edges touch the die edge. Pins on the notch edges stand
0.1 um inside the L, because the router counts the notch as an obstruction
and a pin on the edge breaks its spacing there. Pins are 0.2 um deep.

The abstract blocks every layer that the block uses over the whole L and cuts
a slot through that obstruction for each signal pin, from the pin out to its
edge. The obstruction counts as wide metal, which needs 0.072 um to a wire on
M2 to M7, so each slot clears its pin by two pitches of its layer (0.096 um on
M4 and M5, 0.128 um on M6 and M7). A top reaches every pin only on the pin's
own layer and only from outside the L.

``make views`` checks this in two steps:

* ``scripts/check_abstract.tcl`` compares the abstract with ``final.def``:
  same outline and notch, same pins, every obstruction layer covering the L,
  and no notch pin covered.
* ``make check-pin-access`` places the abstract 5.76 um (two grid steps) inside
  a top with an empty notch and routes a straight wire from the top's edge to
  every signal pin on the pin's layer, with global and detailed routing on M2
  to M7. It passes when every pin is reached on its own layer with no router
  violation.

On an abstract written by ``flow/abstract.tcl`` from ``build/flow/final.odb``
of this layout both passed:

.. code-block:: text

   ABSTRACT obstructions: 19 layers, each at least 99.9 % of the L (27145.4 um2)
   ABSTRACT pins: 865 in the abstract, 865 in the layout, 535 shapes on the notch edges, 0 covered
   ABSTRACT PASS
   PIN ACCESS top 198.576 x 199.44 um, 863 pins, by edge west 189 south 139 north 436 east 99
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations

The check routes into an empty notch, so it does not show how the cluster's
own pins line up with the block's. The cluster's pins on the notch edges are
planned against the table below.

Pins
----

The table is the output of ``tclsh scripts/pin_table.tcl build/flow/final.def``
on this layout. ``build/flow/2_floorplan.def`` gives the same signal rows,
since the pins are fixed at the floorplan. Spans are pin centres, in x along
the south edges and in y along the west edges. The ports of each interface are
specified in *McCall-IFU interface*.

.. list-table:: Signal pins, from final.def
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Layers
     - Pins
     - Span along the edge (um)
     - Pitch per layer, mean (um)
     - Inset (um)
   * - West edge
     - Refill
     - ``l2_req_*``, ``l2_rsp_*``
     - M6
     - 189
     - 2.624 to 185.280
     - M6 0.972 (min 0.960)
     - 0.000
   * - South edge
     - Ring
     - ``ring_*``
     - M5, M7
     - 98
     - 2.496 to 71.232
     - M5 1.418 (min 1.392), M7 1.417 (min 1.408)
     - 0.000
   * - South edge
     - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - M5, M7
     - 5
     - 71.952 to 74.784
     - M5 1.416 (min 1.392), M7 1.472 (min 1.472)
     - 0.000
   * - South edge
     - Scan and test
     - ``scan_in*``, ``scan_en``, ``test_mode``
     - M5, M7
     - 18
     - 75.520 to 87.552
     - M5 1.416 (min 1.392), M7 1.416 (min 1.408)
     - 0.000
   * - South edge
     - Clock and reset
     - ``rst_n``, ``clk``
     - M5, M7
     - 2
     - 88.256 to 88.944
     - M5 .., M7 ..
     - 0.000
   * - South edge
     - Scan and test
     - ``scan_out*``
     - M5, M7
     - 16
     - 89.664 to 100.320
     - M5 1.419 (min 1.392), M7 1.417 (min 1.408)
     - 0.000
   * - Notch west edge
     - Redirect
     - ``redir_*``
     - M4, M6
     - 99
     - 95.475 to 185.283
     - M4 1.833 (min 1.824), M6 1.833 (min 1.792)
     - 0.100
   * - Notch south edge
     - Issue 0
     - ``iss0_*``
     - M5, M7
     - 177
     - 105.072 to 137.328
     - M5 0.367 (min 0.336), M7 0.366 (min 0.320)
     - 0.100
   * - Notch south edge
     - Writeback 0
     - ``wb0_*``
     - M5, M7
     - 41
     - 137.536 to 144.832
     - M5 0.366 (min 0.336), M7 0.365 (min 0.320)
     - 0.100
   * - Notch south edge
     - Writeback 1
     - ``wb1_*``
     - M5, M7
     - 41
     - 145.008 to 152.352
     - M5 0.367 (min 0.336), M7 0.367 (min 0.320)
     - 0.100
   * - Notch south edge
     - Issue 1
     - ``iss1_*``
     - M5, M7
     - 177
     - 152.512 to 184.832
     - M5 0.366 (min 0.336), M7 0.367 (min 0.320)
     - 0.100

There are 863 signal pins. On the edges with two layers the pins alternate
between them, so neighbours are half the listed pitch apart (about 0.18 um on
the notch's south edge). Each issue port has its two operands (``rs1_data``,
``rs2_data``) at the end next to the writeback pins. ``ring_clk`` is the
westmost pin of the ring group, and ``clk`` sits at 88.944 um, under the inner
corner of the L.

Power
-----

The block's supply pins are its M9 straps. The grid under them runs down
through M8, M7, M6 and M5 straps to the M1 and M2 rails, and each macro has its
own M5 straps onto its M4 supply bars. Signals stay on M7 and below. The
same output of ``scripts/pin_table.tcl`` lists the supply pins.

.. list-table:: Supply pins, from final.def
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Widths (um)
     - Lengths (um)
     - Centres, first to last (um)
   * - VDD
     - M9
     - 26
     - 1.600
     - 89.729, 183.618
     - 5.214 to 183.789
   * - VSS
     - M9
     - 25
     - 1.600
     - 89.729, 183.618
     - 8.785 to 180.217

The abstract written from the same database has the same M9 rectangles. The straps west of the notch run the full height (183.618 um) and those
east of it cover the south arm only (89.729 um). Straps of one net repeat
every 7.143 um (50 um / 7), with the other net halfway between. M8 carries
straps of the same width and pitch across the L. The register file puts about
20 mW into the south arm, so the M8 straps below the notch and the M9 straps
east of the notch's corner, which run through that arm, are widened to 2.0 um
after the grid is built. The pin shapes keep the 1.6 um of the grid.

Note that the abstract also blocks M8 and M9 over the whole L, with the
supply pins inside that obstruction, as a stock abstract does. The pad layer
above M9 is left free, so the top's bump pads and their vias land on the
pins at the sites below.

Bump sites
~~~~~~~~~~

The bumps stand on a square array at a 50 um pitch. Neighbouring sites are
50 um apart in x and in y, and the rails alternate in both directions, so
every site's four neighbours belong to the other rail and the nearest bumps
of one rail are 70.7 um apart on the diagonal. Every bump has a 16 um pad
that lies wholly over the L, which leaves 12 sites, 6 for each rail. The
columns of sites stand on VDD straps, so a VDD pad covers three M9 straps of
its net and a VSS pad two, and the pad's via array lands on all of them.

The power grid stage (``flow/pdn.tcl``) writes the sites into
``build/flow/bumps.tcl``, and the 270 points on those straps that the drop
analysis feeds into ``build/flow/bumps.toml``. The array's origin and the
rail at it are chosen for the shortest distance from each memory to a bump
of each rail (45 um), so a top must put its bumps on these sites, or repeat
the drop analysis with its own.

.. list-table:: Bump pad centres, from ``build/flow/bumps.tcl`` of the flow on commit ``d58f26c``
   :header-rows: 1

   * - Rail
     - Sites
     - Centres (um)
   * - VDD
     - 6
     - (19.5, 20), (119.5, 20), (69.5, 70), (169.5, 70), (19.5, 120),
       (69.5, 170)
   * - VSS
     - 6
     - (69.5, 20), (169.5, 20), (19.5, 70), (119.5, 70), (69.5, 120),
       (19.5, 170)

IR share
~~~~~~~~

The limit is a static drop of 3% per rail at 1.25 times the larger of the
four-thread workload and MBIST with all macros running, 2.4% at 1.0 times.
The drops of the block and the top add. By *McCall-IFU specification*,
section "IR budget", the bumps land on the block's own M9, so the block takes
the whole 3% and the chip keeps no share of the on-die static drop over the L.
The top gets only what the block leaves, and a top that puts any resistance
of its own between a bump and these pins changes the block's limit.

.. list-table:: Static drop of the block, worst node per rail
   :header-rows: 1

   * - Load
     - VDD
     - VSS
     - Run
   * - Workload, 1.0 times (48.0 mW)
     - 1.24%
     - 1.44%
     - Sign-off ``ir`` alone, typical corner, fed at the bump points, on
       the flow of commit ``d58f26c``
   * - Workload, scaled to 1.25 times
     - 1.55%
     - 1.80%
     - The row above times 1.25, since static drop is linear in current
   * - MBIST, all 14 macros, 1.25 times (62.0 mW)
     - 1.78%
     - 2.06%
     - ``make check-ir-mbist`` on the same final database, slow corner
       (0.63 V)
   * - Left to the top, of 3% at 1.25 times
     - 1.22%
     - 0.94%
     - 3% less the larger block figure

These are preview figures of the layout that the flow builds on that
commit, and the release runs give the figures of record. All of them rest on
the requirements' power per memory, so they are estimates. The kit's memory
views give each memory clock pin a placeholder energy per edge, which the
sign-off checks leave out by reading copies of those views without power
groups (``make macro-views``), so that each memory counts once, at the
requirements' figure.

Clocks
------

Each clock enters on the south edge (``clk`` at 88.944 um, ``tck`` at
71.952 um, ``ring_clk`` at 2.496 um) and has a tree of its own. The ring and
TAP roots are delayed to the mean core arrival, because shift times all three
clocks together. The port budgets count from the mean arrival at the block's
registers, so the top balances each clock to the mean insertion delay below.
From release 1.4 the registers at the issue, writeback, redirect and refill
ports sit on a tree of their own below the main root, balanced to that mean
(specification, "Clock tree"). In the release run of release 1.4 the
sign-off command's clock check read the mean arrival of ``clk`` at 317.9 ps
(SS), 219.2 ps (TT) and 165.5 ps (FF), and the registers on port paths
within 16.5, 12.1 and 10.1 ps of it; ``make check-clocks`` on the same
database:

.. list-table:: Clock insertion delay and skew of ``clk``, ``make check-clocks`` on the final database of the release 1.4 release run
   :header-rows: 1

   * - Corner
     - Registers
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers
     - Insertion at port registers (ps)
     - Skew at port registers (ps)
   * - SS
     - 10,692
     - 333.6 to 406.1
     - 347.2
     - 72.6
     - 703
     - 333.9 to 345.3
     - 11.4
   * - FF
     - 10,692
     - 167.0 to 212.7
     - 180.1
     - 45.7
     - 703
     - 172.5 to 189.9
     - 17.4

The earlier figures of release 1.1 follow.

.. list-table:: Clock insertion delay and skew, ``make check-clocks`` on the final database of the release 1.1 whole run
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers
     - Insertion at port registers (ps)
     - Skew at port registers (ps)
   * - ``clk``
     - SS
     - 10,690
     - 370.8 to 401.3
     - 384.6
     - 30.4
     - 703
     - 372.1 to 395.9
     - 23.9
   * - ``clk``
     - FF
     - 10,690
     - 188.6 to 214.7
     - 198.5
     - 26.1
     - 703
     - 194.0 to 207.2
     - 13.2
   * - ``ring_clk``
     - SS
     - 148
     - 344.0 to 366.4
     - 365.4
     - 22.3
     - 96
     - 365.1 to 366.4
     - 1.3
   * - ``ring_clk``
     - FF
     - 148
     - 178.0 to 190.0
     - 188.7
     - 12.0
     - 96
     - 188.2 to 189.7
     - 1.5
   * - ``tck``
     - SS
     - 48
     - 386.1 to 386.7
     - 386.4
     - 0.6
     - 9
     - 386.2 to 386.5
     - 0.3
   * - ``tck``
     - FF
     - 48
     - 200.1 to 200.9
     - 200.5
     - 0.8
     - 9
     - 200.1 to 200.6
     - 0.6

The sign-off command's clock check on the extracted parasitics gives mean
arrivals of 354.9 ps (clk), 334.6 ps (ring_clk) and 359.4 ps (tck) at SS and
182.5, 173.9 and 187.3 ps at FF, skew of 36.0 ps at most, 19.0 ps at the
port registers and a clock pin slew of 34.3 ps at the typical corner. These
are the figures of release 1.1 (whole run on commit ``2046a41``). Its 143
clock gates put the core tree about 33 ps later than release 1.0's, whose
figures are kept in the record *Clock gates on the enable registers*.

The check reads each corner in a session of its own with the functional
constraints. It takes the late rising arrival at every register clock pin,
with the constraints' 5% derate and wires estimated from placement, not from
the extracted parasitics. Port registers are those that take a functional
input or drive a functional output. The timing models carry each clock's
tree delay as its minimum and maximum clock tree path.

Modes and constraints
---------------------

There is one SDC per mode in ``constraints/``. Each sets its periods, sources
the clocks, the port budgets and, outside shift, the crossings, and holds the
test pins by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``, ``ring_clk``, ``tck`` (ns)
     - Clocks
   * - func
     - 0
     - 0
     - 1.111, 10, 20
     - Asynchronous. Each crossing is bounded to 1,111 ps with the clock
       latency ignored, and hold between clocks is not checked
   * - shift
     - 1
     - 1
     - 10, 10, 10
     - One tester source. Every path between the clocks is timed, setup and
       hold
   * - capture
     - 0
     - 1
     - 1.111, 10, 20
     - As func. ``test_mode`` holds the crossings idle
   * - mbist
     - 0
     - 0
     - 1.111, 10, 20
     - As func. The march paths through the wrappers' input muxes are timed
       at core speed

Every mode has 30 ps of setup and 8 ps of hold uncertainty on all clocks, a
derate of 0.95 early and 1.05 late on cells and wires (0.90 and 1.10 on the
memories, whose views are typical only), inputs driven by a
``BUFx4_ASAP7_75t_R`` and 10 fF on every output. Minimum delays are 0 ps at
every port. In functional use the top ties ``scan_en`` and ``test_mode``
to 0.

Port budgets
~~~~~~~~~~~~

Budgets are the time outside the block, counted from the mean clock arrival
at the block's registers, as given in *McCall-IFU interface*, section "Timing
at the ports".

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, func, capture, mbist (ps)
     - Output delay, func, capture, mbist (ps)
     - Input and output delay, shift (ps)
   * - ``wb0_*``, ``wb1_*``
     - clk
     - 610
     - ..
     - 4,000
   * - ``redir_*``
     - clk
     - 500
     - ..
     - 4,000
   * - ``l2_*``
     - clk
     - 555
     - 500
     - 4,000
   * - ``iss0_*``, ``iss1_*``
     - clk
     - ..
     - 450
     - 4,000
   * - ``rst_n``
     - clk
     - 444.4
     - ..
     - 4,000
   * - ``scan_*``, ``test_mode``
     - clk
     - 444.4
     - 444.4
     - 4,000
   * - ``ring_*``
     - ring_clk
     - 4,500
     - 4,500
     - 4,500
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - tck
     - 8,000
     - 8,000
     - 4,000

The 40% budgets follow the period of each mode. ``l2_req_ready`` is the one
functional input that is not registered at the edge, since it acts on the
request register's hold logic in the cycle in which it arrives.
``l2_rsp_valid`` and ``redir_valid`` end at the enables of clock gates, whose
setup the timing models include.

The hand-off SDCs are these constraints written out flat by the timing tool
after the extracted parasitics are read. The mean arrival is written as a
``-reference_pin`` on a register clock pin inside the block, so these files
are read with the netlist and its parasitics. The Liberty model has no such
pin. ``set_driving_cell`` names no library, so that each corner finds its own
buffer.

The 1.0 GHz grade
~~~~~~~~~~~~~~~~~

The 1.0 GHz grade (``make GRADE=1000``, views in ``build/grade_1000/views``)
has the same outline, pins, bump sites, track grid and clock structure as
the 900 MHz part, and the same budgets in the table above but for the
ports at 40% of their clock: in func, capture and mbist ``rst_n``,
``scan_*`` and ``test_mode`` get 400 ps of a 1,000 ps period, so the chip
must deliver ``rst_n`` within 400 ps of the mean arrival. Its layout is
built again from synthesis, so its netlist, Liberty models, SPEF, SDC,
scan description and spare list are its own, and a top reads the grade's
set as a whole. Its MBIST description gives the run at 1,000 ps (2,696
cycles, 2,696 ns from start to done).

In the release run of release 1.5 (commit ``ff25c84``) the sign-off
command's clock check read the mean arrival of ``clk`` at 321.7 ps (SS),
222.4 ps (TT) and 167.6 ps (FF), within 4 ps of release 1.4's, with the
registers on port paths within 22.1, 20.6 and 19.8 ps of it; ``ring_clk``
at 313.6 ps and ``tck`` at 320.8 ps at SS. A top that carries both grades
balances each to its own mean. The grade's port root hangs on the clock
port's net beside the main root rather than below it (specification,
"Clock tree"), which a top does not see. ``make check-clocks GRADE=1000``
on the same database, with wires estimated from placement, read 10,692
registers from 328.0 to 415.0 ps (mean 348.5) at SS and 166.8 to 219.0 ps
(mean 181.7) at FF, and the 703 registers of the port tree within 3.4 ps
(SS) and 13.9 ps (FF). The workload takes 49.43 mW with the memories at
the requirements' figures and 53.44 mW with them scaled to 1,000 ps (record
*Release 1.5: the 1.0 GHz grade*, addendum). The abstract is release 1.4's
(865 pins, the same size and notch), the grade holds 855 spares as release
1.4 does. On the bump array of section "Bump sites", the grade's flow on
commit ``d58f26c`` read a static drop of 1.23% (VDD) and 1.47% (VSS) at the
workload and 1.98% and 2.30% under MBIST at 1.25 times the load with the
memories scaled (69.0 mW), as preview figures.

Resets at the ports
-------------------

The three resets are synchronous and active low, each sampled on its own
clock, and each must be held low for at least four cycles of that clock while
the clock runs. Each domain can be reset alone while the others run. The full
rules are in *McCall-IFU interface*, section "Clocks and resets", and
*McCall-IFU specification*, section "Reset of each domain alone". At the
ports they come to these:

* No port takes a transfer while the logic behind it is in reset. From the
  first edge at which ``rst_n`` is sampled low, ``l2_req_valid``,
  ``l2_rsp_ready`` and both ``issN_valid`` are low, and writeback and
  redirect inputs are not taken. Writeback and redirect inputs are taken
  again from the first edge at which ``rst_n`` is sampled high.
  ``l2_rsp_ready`` is still low at that edge, so the first beat is taken at
  the next one.
* The L2 side of the refill port is reset by ``rst_n``. It drops every
  request of this port that it holds when the reset is asserted and sends no
  beat of such a request after ``rst_n`` rises.
* The execution cluster is reset with the block by ``rst_n``, so no op issued
  before a core reset returns after it, and its epoch copies restart at 0.
* ``ring_rst_n`` clears the ring node alone. Messages that arrive while it is
  low are dropped and ``ring_out_valid`` is low. How the node answers a
  request that comes during or just after a core reset is stated in
  *McCall-IFU interface*, section "Register ring".
* ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and clears
  the MBIST start bit. A running MBIST is not stopped.
* After each reset the first cycle is an ordinary one. ``l2_rsp_ready``
  rises at the first edge at which ``rst_n`` is sampled high, and a redirect
  or ring message in the first cycle after its reset is taken.

Known differences
-----------------

* ``trst_n`` is synchronous, against the asynchronous TRST of IEEE 1149.1,
  because every reset of the block is synchronous. With TCK stopped it does
  nothing, so the tester must run TCK while it holds ``trst_n`` low. A TAP
  that powered up in any state and is then walked to Test-Logic-Reset with
  TMS high can at most arm MBIST, and starts no run until a DR scan shifts a
  1 into ``MBIST_CTRL``. ``tdo`` is also launched on the rising edge of
  ``tck``, and there is no boundary-scan register, since the block has no
  pads.
* The memories are empty cells in the GDS. The kit has no layout for its
  memories, and their LEF pins drawn into the GDS stood within spacing of the
  wires that reach them. The chip's merge must fill these cells when a
  memory layout exists. DRC and LVS of the block passed with them empty in
  the whole sign-off run. The DRC check runs the flow's deck on a sample of
  73 of the die's 361 windows of 10 um.
* The kit's memory views are typical only. Timing through the memories
  carries a 10% derate in place of corner views, and the drop and power
  figures use the specification's power per macro, so timing, IR and power
  that depend on the memories are estimates.
* Both SPEF corners are extracted with the kit's one set of RC rules, so the
  fast file carries the same resistances and capacitances as the slow one.

Metal-only changes
------------------

The layout carries 855 spare cells in 53 clusters for a late fix that
changes metal and vias only, and decap cells in its fill. The specification's
section "Spare cells and decaps" gives the plan. The spare figures below come
from the spare list of release 1.4's release run, and the decap figures from
the whole sign-off run of release 1.2 on commit ``e392cd4``.

Spare list
~~~~~~~~~~

``make views`` writes the list from the final database and checks it
against the plan that the placement stage wrote (``build/flow/spare_plan.tsv``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mccall_ifu_spares.tsv``
     - One row per spare: instance, cell, cluster, kind (control or
       datapath), lower-left corner in um, orientation, the net on each
       input pin, its state (``spare``, or ``used`` for a spare in the list
       of used spares) and its function from that list. Then each cluster's
       tie-low and tie-high cells and nets
   * - ``mccall_ifu_spare_clusters.tsv``
     - One row per cluster: site, bounding box, cell count, the spares left
       and used (ties not counted), and the routed track use and free tracks
       on M1 to M7 in a 6.48 um square around it
   * - ``mccall_ifu_spares.png``
     - The layout with each cluster marked, control and datapath in two
       colours

Every spare input sits on its cluster's tie net (``spare_N_low`` or
``spare_N_high``) and every output is open. The gates, the ties and the tie
nets are dont_touch, and every spare is placed and locked. The flip-flops
(SDFHx1) have clock, data, scan input and scan enable on the tie-low and
stand in no scan chain.

Free tracks by the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Routed track use in the 52 cluster windows (6.48 um square)
   :header-rows: 1

   * - Layer
     - Mean use
     - Busiest window
     - Fewest free tracks across a window
   * - M2
     - 10.7%
     - 28.2% (cluster 40)
     - 129 of 180
   * - M3
     - 19.4%
     - 44.3% (cluster 14)
     - 100 of 180
   * - M4
     - 17.0%
     - 55.0% (cluster 10)
     - 60 of 135
   * - M5
     - 20.9%
     - 51.7% (cluster 5)
     - 65 of 135
   * - M6
     - 12.3%
     - 47.0% (cluster 27)
     - 53 of 101
   * - M7
     - 16.3%
     - 51.6% (cluster 4)
     - 49 of 101

Signals route on M2 to M7, so no routed wire uses M1, and the list gives
M1's tracks without use. The spares' pins are on M1 and are reached from M2
by V1, as every cell pin is. Seven windows use more than 45% of some
layer (clusters 4, 5, 10, 14, 27, 28 and 40), and even there at least 49
tracks of each layer cross the window. The use
is counted on the wires' centre lines against the tracks' count, without a
deduction for blockages, so a window over a macro's edge reads low.

Making a change
~~~~~~~~~~~~~~~

A change takes spares from the nearest cluster. The spare cells and their
tie nets are dont_touch, which the database enforces, so the change clears
dont_touch on each cell and tie net that it edits, and sets it again on the
tie nets after the edit. Each input that it uses is cut from its tie net
and wired to its new driver, and the output is wired to its loads. A tie
net whose loads are all taken can be left with its tie cell. Every cluster
carries each gate kind, so every kind stands within 20 um of every cell
until a change uses a cluster's last one.

A new flip-flop takes its clock from an ungated ``clk`` leaf, or from the
branch of the clock gate whose enable the new bit needs. The nearest leaf
of a cluster is a gated branch in most clusters and can be ``ring_clk``, and
the nearest ungated sink can lie 37 um away, where the new flop's clock
comes about 17 ps after the leaf's other sinks at FF. Its hold at the fast
corner is checked like any other path, with the cluster's buffers for
repair. The specification's Scan section puts every flop in a chain, so a
used flop goes on ``scan_en`` and into a chain, which changes that chain's
length and the scan description, or is listed as a scan coverage hole.

The change lists every spare that it uses in the ``spares.tsv`` of its own
folder, as described below, and the spare list and the floorplan check hold
the layout to that list.

The change is checked as a release is, with the fixed RTL as the reference
of the equivalence and rtl checks, and with the sign-off command's
``frozen`` check against the base database, which holds every cell in its
place, fill included. The spares that the change uses, and the cells whose
pins it moves, are listed there under ``except`` with their reason.

Building a change
~~~~~~~~~~~~~~~~~

A metal-only change edits the final database of a released layout, which is
rebuilt from the release's commit. Its files sit in a folder ``eco/NAME``, and
make builds it under ``build/eco/NAME`` from two settings: the folder
(``ECO_DIR``) and the commit of the base release (``BASE_COMMIT``). The rules
are in ``flow/metal_only/rules.mk`` and the layout scripts in
``flow/metal_only/``. No target of the main flow (``final``, ``signoff``,
``ci``) calls them, and every target of the change stops with a message when
either setting is missing.

.. list-table::
   :header-rows: 1

   * - File in ``eco/NAME``
     - Contents
   * - ``rtl.patch``
     - The change to the base commit's ``rtl/``, ``models/``, ``tb/`` and
       ``design.json``, for ``patch -p1``
   * - ``logic.tsv``
     - The change as gates and moved pins against the base netlist
   * - ``spares.tsv``, ``moves.tsv``
     - The planner's mapping of ``logic.tsv`` onto spares and pins
       (``scripts/eco_plan.py``), committed
   * - ``base.sha256``
     - Digests of the base's final netlist, DEF and GDS
   * - ``mccall_ifu.toml``
     - The change's sign-off configuration: the specification's limits, the
       files under ``build/eco/NAME`` and a ``[frozen]`` table against the
       base's final DEF

Every call takes ``ECO_DIR=eco/NAME BASE_COMMIT=COMMIT THREADS=8``. The flow
repeats its results exactly only at a fixed thread count, and the base must
match checksums made at the release's count, which is 8. The calls, in
order:

.. list-table::
   :header-rows: 1

   * - Call
     - Work
     - Output under ``build/eco/NAME``
   * - ``make eco-base``
     - Take the base commit with ``git archive``, run its own ``make final``
       and check the final netlist, DEF and GDS against ``base.sha256``
       (``scripts/check_base.tcl``). Redone only when the commit or the
       checksums change
     - ``base/src/build/flow``, ``base/checked``
   * - ``make check-base-case``
     - The same check on ``base.sha256`` with the ``final.def`` digest
       altered must fail on that file alone
     - ``base/case.log``
   * - ``make check-patch-plan``
     - Run the planner on the base and compare its lists with the committed
       ``spares.tsv`` and ``moves.tsv``
     - ``patch/plan``
   * - ``make eco-final``
     - The patch stages below, then ``flow/final.tcl`` as in the main flow
     - ``patch``, ``flow/final.odb``, ``.def``, ``.v``, ``.gds``, ``.png``
   * - ``make check-patch-logic``
     - Compare every register's next state, memory input and output of the
       final netlist with the change's RTL on 2048 random states. This is a
       simulation of both, and sign-off's equiv and rtl checks give the proof
     - none
   * - ``make check-patch-logic-case``
     - The same comparison of the base netlist, with the patch applied in
       memory but the first row of ``moves.tsv`` that is no scan pin left
       out, must fail
     - ``patch/logic_case.log``
   * - ``make eco-signoff``
     - Synthesize the copy of the change's sources, hold the drop sources of
       the configuration to the base's bump points, run the sign-off command
       on ``eco/NAME/mccall_ifu.toml`` and then the four checks above
     - ``src``, ``design.json``, ``flow/1_synth.v``, ``signoff``

``make patch-drc-cover`` reports, after a sign-off run, how much of the
patch's new metal lies in the windows that the run's DRC sampled.

The sources are the base commit's ``rtl/``, ``models/``, ``tb/`` and
``design.json`` with ``rtl.patch`` applied (``make eco-sources``), and the
copy's ``design.json`` names its files from the project's root. The
constraints, the limits and the flow scripts are read from the working
tree, so a later edit of them reaches the change. ``make eco-signoff`` does
not build the hand-off views or run the spare list, scan and reset
simulations on the change's database, since those targets read
``build/flow``.

The patch stages run in ``build/eco/NAME/patch``, each only when its inputs
change:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Output
   * - edit
     - Wire the spares of ``spares.tsv`` and move the pins of ``moves.tsv``
       on the base database. A net that loses a pin loses its wires
     - ``1_edit.odb``, ``changed_nets.txt``
   * - hold
     - Write every unchanged net as special wiring, and the top layer of
       each changed net's remaining wires
     - ``2_held.def``, ``tops.txt``
   * - route
     - Route the changed nets alone: new and stripped nets on M2 to M4,
       branches of the others within their own layers
     - ``3_routed.def``
   * - splice
     - Copy the changed nets' wires into the edited DEF
     - ``4_spliced.def``
   * - load
     - Read the patched DEF, time it at both corners (it stops on a miss),
       and compare every cell and wire with the base by layer
     - ``5_patch.odb``, ``layers.rpt``, ``eco_timing.rpt``,
       ``eco_patch_paths.rpt``

The base and its checksums
~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS writer puts the build time into the dates of the BGNLIB and BGNSTR
records, so the GDS digest is taken with those dates set to zero.
``scripts/check_base.tcl`` prints one PASS or FAIL line per file, and
``make eco-base`` writes ``base/checked`` only when all three match.

After a release run, ``make base-sums THREADS=8`` writes the digests of
``build/flow/final.v``, ``final.def`` and ``final.gds`` to ``RELEASE_SUMS``
(``build/flow/base.sha256`` unless given), with a header that names the
commit and the thread count. The header says so when the working tree has
uncommitted changes. It reads the files as they stand, builds nothing, and
fails without writing when one of them is missing. The thread count in the
header is the one given to ``make base-sums``, so it must be the count of
the build.

Starting from a release built on every layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's 1.0 GHz grade (commit ``19a975c``) is built by the main flow on
every layer, and its checksums are ``eco/release_1_6_1000.sha256``. Releases
1.4 and 1.5 carry the faults that release 1.6 mends. The steps below are
written for release 1.4 (commit ``ff90026``); for release 1.6 take its
commit, its checksums and ``GRADE=1000`` in their place. The 16 KB part of
release 1.6 (commit ``b0f88d4``) is built on every layer too, and its final
files' checksums are ``eco/release_1_6_16k.sha256``; the metal-only method
has been run on the 8 KB part only.

#. Copy release 1.4's checksums, ``eco/release_1_4.sha256`` (written by
   ``make base-sums THREADS=8`` after the release run of commit
   ``ff90026``), to ``eco/NAME/base.sha256``.
#. Write ``eco/NAME/rtl.patch`` against the release 1.4 commit, and
   ``eco/NAME/logic.tsv`` against its final netlist.
#. Copy ``eco/ctrl/mccall_ifu.toml`` to ``eco/NAME/mccall_ifu.toml``, change
   ``build/eco/ctrl`` to ``build/eco/NAME``, take the drop sources from the
   rebuilt base's ``bumps.toml``, and list the change's spares and moved cells
   under ``except`` in ``[frozen]`` with its reason.
#. Run ``make eco-base`` with ``BASE_COMMIT`` set to the release 1.4 commit.
#. Write ``spares.tsv`` and ``moves.tsv`` with ``scripts/eco_plan.py`` on the
   rebuilt base (``make check-patch-plan`` writes them into
   ``build/eco/NAME/patch/plan``), and commit them.
#. Run ``make check-base-case``, ``check-patch-plan``, ``eco-final``,
   ``check-patch-logic``, ``check-patch-logic-case`` and ``eco-signoff``.

The CTRL change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 was the first metal-only change, on release 1.2 (specification,
"Metal-only change: the CTRL register"). Its files are in ``eco/ctrl`` and its
base is commit ``a100146``. Its RTL, testbench and design file are now the
sources of record, and ``rtl.patch`` applied to release 1.2's gives them
file for file.

What it changed:

* Spares: 33 gates and both flops of cluster 19, from clusters 3, 8, 9, 11,
  12, 14, 19 and 26. The spare list view marks them ``used`` with their function
  and gives each cluster's spares left.
* Pins moved: 19 pins of 19 release 1.2 cells, listed in
  ``eco/ctrl/moves.tsv`` with the net that each leaves and joins.
* Layers: M1 to M7 and V1 to V6 change; M8, M9, V7, V8 and the pad layer do
  not, and sign-off's ``frozen`` check holds them. M5 to M7 change only by
  the vias and short wires where the clock leaf, a copy of ``rst_n`` and a
  ring address bit take their branches.
* Nets rerouted: 77, of which 33 are new, 22 lost a pin and 22 only gained
  one.
* Scan: chain 5 holds the two CTRL flops after
  ``u_backend.gen_thread[2].u_window.head_masks_q[41]`` and grows to 682
  flops. The scan description is written again from the final database.

Release 1.3 can be rebuilt in two ways:

* From its own commit: ``git checkout 8934602`` and ``make signoff``, whose
  ``make final`` applies the patch.
* From the current head with the method:
  ``make eco-final ECO_DIR=eco/ctrl BASE_COMMIT=a100146 THREADS=8``, then
  the checks and ``make eco-signoff`` with the same settings.

We rebuilt release 1.3 with the method on commit ``45f18bf`` at eight
threads, from an empty ``build/eco/ctrl``. The base passed its checksums, and
the final netlist, DEF and GDS (the GDS with its two dates zeroed, as
``scripts/check_base.tcl`` reads it) equal those of release 1.3's release
run byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 of release 1.3's release run and of the rebuild
   * - ``final.v``
     - ``e49d5072b1ef2d3bb0523bcf8e9bd21c97624184a2087608e8267c8f72ca0dd1``
   * - ``final.def``
     - ``0efb8abd2ddc7c99108ffde92fb2b36c9ec836d4ea1b2db220757073f00f1b27``
   * - ``final.gds``
     - ``b90d3148a9a608f8a240b62546f0968b669074d08980cb17b215cad58eed3787``

In the same build ``check-base-case``, ``check-patch-plan``,
``check-patch-logic`` (12,928 points equal over 2048 random states) and
``check-patch-logic-case`` passed, the load stage timed the patch at 25.4 ps
of setup slack at SS and 14.5 ps of hold slack at FF, and the sign-off
command's ``frozen`` check alone (``--only frozen``) passed 14 of 14 items.
The whole sign-off of the change was not run on the rebuild.

List of used spares
~~~~~~~~~~~~~~~~~~~

A change's ``spares.tsv`` has one row per used spare, with three fields
separated by tabs. Lines that begin with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - instance
     - The spare (``spare_12_nand2x1_0``)
   * - function
     - What the spare does in the fix, in words
   * - pins
     - ``PIN=NET`` for every signal pin of the cell, separated by spaces
       (``A=net_a B=net_b Y=net_y``)

The spare list and the floorplan check read the list named by
``SPARE_USED``. It is empty for a release of the main flow, since no spare
is used there. On a metal-only change's database it must name the change's
``spares.tsv``. Both checks then hold the
spares as follows:

* A listed spare must have every pin on exactly its listed net, at least one
  input off its cluster's ties and every output loaded. It is marked
  ``used`` in the spare list.
* A listed spare that is still on its ties or is wired otherwise than
  listed fails, and so does a listed instance that is not a spare (a tie
  cell included) or is not in the layout.
* An unlisted spare must keep every input on its cluster's tie nets and
  every output open.
* A used gate may lose its dont_touch. The tie nets stay dont_touch, and no
  spare flop is dont_touch.
* A used flop counts as a functional scan flop, so the floorplan check
  wants it on ``scan_en`` and in a chain. A flop left out as a scan
  coverage hole fails ``scan_flops`` and ``scan_chains`` there, and stands
  as a listed miss.
* The reach counts only the clusters with spares left, and counts a used
  spare as a cell. The counts give the spares left of each cell type and
  the used ones beside them.
* The reach of each kind and the room for a CTRL-sized change by the issue
  select and the ring registers are reported for the spares left but not
  held once a spare is used.

``make check-spare-used-case``, which ``make signoff`` runs, reads the final
database with three lists. With an empty list both checks must pass. With
the spare XOR nearest the fetch queue wired into it and no row for it, the
spare list must fail on ``pins`` and the floorplan check on
``spare_gates``. The third list is filled in from the database: it names
one spare wired as listed, one wired otherwise, one still on its ties, a
spare flop on its ties, a cell that is no spare and a spare that does not
exist, and both checks must fail on exactly the last five. The cases find
their flops, nets and spares by name and position, so they hold on any
rebuild.

Decaps
~~~~~~

Decap cells (DECAPx10 to DECAPx1) fill every gap of four sites or more:
48,024 cells of 10,305 um2, 94% of the fill area. Plain fillers close the
rest (30,428 cells, 633 um2). They go in before detailed routing, so the
router sees their M1 shapes. The kit's Liberty has no decap cells, so the
netlist and the timing views leave them out, and the power figures hold
neither their capacitance nor their leakage. A change that needs room for a
new cell must take out decaps and route again, which is no metal-only
change, so the spares are the cells for that.

Hand-off views
--------------

``make views`` builds the views in ``build/views`` from the final database
and checks them. ``make signoff`` runs the sign-off command, then
``make views``, then the project's own checks, some of which read the views,
and a failing step stops the rest, so a sign-off run whose checks pass ends
with a full set.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``mccall_ifu.gds``
     - ``build/flow/final.gds``: the kit's cell layouts as instances, the
       memories as empty cells, pin shapes on their metal and pin layers
   * - Abstract
     - ``mccall_ifu.lef``
     - The L as obstructions on the 19 used layers up to M9, signal pins with their
       slots, ``VDD`` and ``VSS`` on M9. Checked by the abstract and pin
       access checks
   * - Netlist
     - ``mccall_ifu.v``
     - ``build/flow/final.v``, without tap, filler and decap cells, with the
       spare cells
   * - Timing models
     - ``mccall_ifu_slow.lib``, ``mccall_ifu_fast.lib``
     - One cell per corner (SS 0.63 V 100 C, FF 0.77 V 0 C), from the func
       constraints with ``scan_en`` and ``test_mode`` left free so that the
       test ports get arcs. Clock tree paths, setup and hold, clock to output
   * - Parasitics
     - ``mccall_ifu_slow.spef``, ``mccall_ifu_fast.spef``
     - Extracted from the final database, one file per corner
   * - Constraints
     - ``mccall_ifu_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_mbist.sdc``
     - Each mode's constraints, written flat as described under "Modes and
       constraints"

The spare list (``mccall_ifu_spares.tsv``, ``mccall_ifu_spare_clusters.tsv``
and ``mccall_ifu_spares.png``) is described under "Metal-only changes".

``make views`` ends with three checks: the abstract against the layout, the
pin access check, and a check per corner that the parasitics annotate every
driver of the netlist that has loads and that the model has every port of
the netlist with its arcs.

Scan description
~~~~~~~~~~~~~~~~

``make views`` writes the scan description from the final database into
``build/views/mccall_ifu_scan.json``. Each chain is traced in the database
from its ``scan_in`` port through buffers, scan inputs and lockup latches to
its ``scan_out`` port, so the file describes the layout as built and not the
stitching stage's plan. The file is one JSON object.

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``design``, ``database``, ``generator``
     - Block name, database file, writing script
   * - ``shift``
     - ``scan_en`` and ``test_mode`` (0 or 1), ``clock_ports`` (the ports
       pulsed in shift) and ``period_ns`` (one tester clock for all of them)
   * - ``capture``
     - ``scan_en`` and ``test_mode``
   * - ``chains``
     - One object per chain, as below

.. list-table::
   :header-rows: 1

   * - Chain key
     - Contents
   * - ``chain``, ``scan_in``, ``scan_out``
     - Index 0 to 15 and its ports
   * - ``length``
     - Scan flip-flops in the chain, lockup latches not counted
   * - ``inverted``
     - True when ``scan_out`` carries the complement of the bit loaded at
       ``scan_in``
   * - ``input_inverts``
     - True when the path from ``scan_in`` to the first cell inverts
   * - ``domains``
     - Runs of flip-flops by clock in shift order (``clock``, ``flops``)
   * - ``lockups``
     - ``instance``, ``clock``, ``position`` (index in ``cells``) and
       ``flops_before``
   * - ``cells``
     - In shift order from ``scan_in``: ``instance`` (netlist name),
       ``kind`` (``flop`` or ``lockup``), ``clock`` (the port that reaches its
       clock pin) and ``inverts`` (true when the bit reaching the next scan
       input or ``scan_out`` is the complement of the bit that the cell holds)

The kit's scan flip-flop has only an inverting output, so ``inverts`` is
true for every flip-flop of this layout and false for the two lockup
latches. A chain inverts when ``input_inverts`` and the ``inverts`` of its
cells hold an odd number of true values. A lockup latch is transparent while
its clock is low and adds no shift cycle. In shift, ``scan_en`` and
``test_mode`` are 1 and all three clocks run from one 10 ns tester clock. In
capture ``scan_en`` is 0 and ``test_mode`` is 1.

.. list-table:: Chains of the final layout, from ``build/views/mccall_ifu_scan.json``
   :header-rows: 1

   * - Chains
     - Length
     - Lockup latches
     - Whole chain
   * - 0 to 2, 4, 5
     - 680
     - none
     - not inverted
   * - 3
     - 680 (485 on ``clk``, 147 on ``ring_clk``, 48 on ``tck``)
     - one after the last ``clk`` flop, one after the last ``ring_clk`` flop
     - not inverted
   * - 6 to 15
     - 679
     - none
     - inverted

``make scan-sim`` reads this file. It loads every chain with a pattern
through ``scan_in``, checks the pattern at ``scan_out`` against each chain's
length and inversion, and then reads the scan input of every listed cell, so
a wrong length, order, clock or inversion in the description fails it.

MBIST description
~~~~~~~~~~~~~~~~~

The block tests its 14 memories with March C- at core speed, started and
read through the TAP. The source of the description is ``dft/mbist.json``:
the instructions and their codes, the data registers and their fields, the
fail bit of each memory, the start, wait and status sequences as TMS, TDI and
expected TDO for every TCK, the run length and the expected status words.
``make views`` checks it against *McCall-IFU interface*, section "TAP", the
testbench's include and the final netlist's memory instances, and writes it
with the whole pattern into ``build/views/mccall_ifu_mbist.json``. The
testbench takes its TAP codes and lengths from the same source, so a
description that disagrees with the RTL fails the MBIST runs.

Run the start sequence with ``rst_n`` released, ``clk`` running and no run
in progress. It begins with five TCK with TMS high, so it works from any TAP
state. Its first DR scan arms MBIST and the second starts the run
(*McCall-IFU interface*, section "TAP"), so a new run needs the whole sequence
again after ``done`` is set.

.. list-table::
   :header-rows: 1

   * - Step
     - TCK
     - What it does
   * - Start
     - 28
     - Test-Logic-Reset, then IR ``MBIST_CTRL`` (0010), then a 1-bit DR
       scan of 0 and one of 1
   * - Wait
     - 150
     - Run-Test/Idle
   * - Status
     - 30
     - IR ``MBIST_STATUS`` (0011), then a 15-bit DR scan, bit 0 first

A run takes 2,696 core cycles from the last Update-DR of the start to done
(2.99 us at 900 MHz), counted from the controller's steps. The testbench's
``+test=mbist`` run bounds it to 2,684 to 2,700 cycles, within one TCK
period. With a 50 MHz TCK the status scan samples done 161 TCK (3.22 us)
after the start, which leaves a margin of 7.5%. A slower core clock needs a
longer wait.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
   * - Pass
     - 0x4000
   * - Bit 5 of word 63 stuck at 1 in ``u_rf_b3`` (testbench
       ``+test=mbist_stuck``)
     - 0x6000 (fail bit 13)
   * - One bit stuck in every memory (testbench ``+test=mbist_stuck``)
     - 0x7FFF
   * - Run in progress, or stopped by a core reset
     - 0x0000

Bit 14 is done and bits 13 to 0 are the fail bits, which read 0 until done
is set. The fail bit of each memory is listed in ``dft/mbist.json`` and in
*McCall-IFU interface*, section "TAP". MBIST overwrites the caches, the BTB
and the register file, so the core is reset before functional use.

Memory simulation models
~~~~~~~~~~~~~~~~~~~~~~~~

The four memory models in ``models/`` are thin modules under the kit's
memory names over one behavioural memory (``models/macro_memory.v``), which
is compiled with them. They take the stuck-bit plusargs that the MBIST runs
use.

The 16 KB part
--------------

The 16 KB part, cell ``mccall_ifu_16k`` (``make PART=16k``, views in
``build/part_16k/views`` under that name), has the 8 KB part's ports, pin
edges and layers, clocks, budgets, resets and modes, with 18 memories. It
is not signed off, and its views are those of its first full pass, for
early floorplanning of the chip only. Its outline is fixed: a bounding box of
206.928 x 207.360 um with the cluster's notch of 93.312 x 103.680 um in the
north-east corner. West edge pins in front of the two way 0 data macros are
on M6; the other west pins alternate M4 and M6, as in the 8 KB part.

Its bumps follow the rule of the 8 KB part (section "Bump sites"), on the
larger L. The L still holds 12 sites, 6 for each rail, because a fifth
column or row of pads would overhang the die, and a third column in the west
arm or a third row in the south arm would overhang the notch. The power grid
stage writes them into ``build/part_16k/flow/bumps.tcl`` with 261 feed
points, and the origin gives every memory a bump of each rail within 44 um.
The first column stands at x = 48 um, over the way 1 data macros, so no bump
stands over the west strip or the way 0 data macros.

.. list-table:: Bump pad centres of the 16 KB part, from the flow on commit ``d58f26c``
   :header-rows: 1

   * - Rail
     - Sites
     - Centres (um)
   * - VDD
     - 6
     - (48, 28), (148, 28), (98, 78), (198, 78), (48, 128), (98, 178)
   * - VSS
     - 6
     - (98, 28), (198, 28), (48, 78), (148, 78), (98, 128), (48, 178)

A tester tells the parts apart by ``IDCODE`` (0x1C0A_2001 in this part)
before it reads ``MBIST_STATUS``, which is 19 bits here: bit 18 is done and
bits 17 to 0 the fail bits (*McCall-IFU interface*, "The 16 KB part"). A
clean run reads 0x40000 and the wait before the status read is the 8 KB
part's, since the march walks the same 256 addresses. The ring's ``ID``
reads 0x4946_5532. Its MBIST description is ``dft/mbist_16k.json``.

On its first full pass (commit ``458bd4b``) the workload took 60.52 mW, of
which 48.13 mW is the memories' figures (estimate), and the mean arrival of
``clk`` read 324.8 ps at SS and 169.6 ps at FF, with the registers on port
paths within 18.5 ps of it. On the bump array above, the flow of commit
``d58f26c`` read a static drop at the workload (60.9 mW) of 0.99% (VDD) and
1.60% (VSS) in the sign-off ``ir`` check alone, against 2.4%, and 1.95%
(VDD) and 2.38% (VSS) under MBIST at 1.25 times (77.5 mW) in ``make
check-ir-mbist PART=16k``, against 3% (preview figures and estimates).
