First routed layout and the shift-mode hold fix
===============================================

``make final`` on the placed design of commit ``a57e201``, with the stages of
commit ``64d1068`` (eight threads): scan stitching, the clock trees, global
and detailed routing, one ECO round, fill and the GDS merge. The whole back
end takes about three minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - L utilization
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - Placement
     - 49,048
     - 52.7%
     - ..
     - ..
   * - Scan stitching
     - 49,628
     - 52.9%
     - ..
     - ..
   * - Clock trees
     - 51,627
     - 53.7%
     - +58.7 / +23.7
     - +282.7 / +15.0
   * - Routing, extracted
     - 51,666
     - 53.7%
     - +64.5 / +32.4
     - +275.7 / +9.4
   * - ECO, one round
     - 51,737
     - 53.8%
     - +64.5 / +34.0
     - +275.7 / +15.1

Cells exclude taps and fill. The first global route overflowed 19,085 tracks
on 2,534 gcell edges; with the chains ordered by clock leaf and the input
buffers placed at the ports, the final route has 0 overflow, and detailed
routing and the ECO reroute end with 0 router violations. The tightest spot
is in the south arm beside the register file, at 116% of what detailed
routing can fill.

The first sign-off run on an earlier version of this layout failed three
items, each now fixed:

* ``port_buffers``: 243 inputs met logic directly. The stitching stage now
  buffers every input port.
* Shift-mode hold at SS, 34 endpoints, worst -181 ps, on ring-to-core paths
  such as ``u_ring.u_node.req`` into ``u_req_sync.meta``. Shift times all three
  clocks together, and the ring and TAP trees arrived about 240 ps before the
  core tree. The clock-tree stage now delays the ``ring_clk`` and ``tck`` roots
  to the mean core arrival (six buffers each).
* Shift-mode output hold on ``scan_out[3]``, -70 ps, from the same cause.

Ordering each chain leaf by leaf of a trial clock tree cut the hold buffers
at the clock-tree stage from about 7,200 to 1,417.

.. list-table:: Clock arrival at register clock pins, extracted
   :header-rows: 1

   * - Clock
     - Insertion, SS
     - Spread, SS
     - Insertion, FF
     - Spread, FF
   * - clk, flip-flops
     - 303 to 347 ps
     - 44 ps
     - 156 to 180 ps
     - 24 ps
   * - clk, 14 macros
     - 315 to 338 ps
     - 22 ps
     - 162 to 181 ps
     - 19 ps
   * - ring_clk
     - 306 to 326 ps
     - 19 ps
     - 158 to 169 ps
     - 11 ps
   * - tck
     - 293 to 298 ps
     - 5 ps
     - 152 to 155 ps
     - 2 ps

Scan: 16 chains of 679 and 680 flops (0.15% spread), two lockup latches
(DLLx1) on chain 3, which runs 485 clk flops, then 147 ring_clk and 48 tck
flops. Chains 6 to 15 invert. No chain ends on a synchroniser's first stage.

Not checked by this run: DRC and LVS of the GDS, clock slew at the typical
corner, antenna repair (the kit has no antenna rules). The picture is
``final.png`` beside this record.
