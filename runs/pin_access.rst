Notch pins reached from a top
=============================

A top built around the abstract could not reach the notch pins (DRT-0073,
no access point). We now check every pin from outside the L with a short
top of our own: ``make check-pin-access`` places the abstract 5.76 um in
from each edge of a larger die, puts a top port on the pin's own layer
straight across from every signal pin (west and south pins face the outer
edges, notch pins face north and east through the empty notch) and routes
them. A pin passes when its net is routed, touches the pin and stays on the
pin's layer, and the run passes with no router violation. ``make views``
runs it on the abstract of the final database.

The failing runs read an abstract written by the old script from the
power-grid database, whose pins are those of the final layout. The passing
run is ``make views`` on the final database of commit ``eeee30a``.

Cause
-----

Our first top placed the block 4.32 um from its origin, which is not a
whole number of M6 and M7 pitches (0.064 um). Half of the pins then lay off
the top's tracks, and the router stopped with DRT-0073 for 525 pins, the
west and south edges included. The margin is now 5.76 um, a multiple of
2.88 um, the least common multiple of the M1 to M9 pitches.

With the block on the grid the old abstract still failed:

.. code-block:: text

   PIN ACCESS top 198.576 x 199.44 um, 863 pins, by edge west 189 south 139 north 436 east 99
   PIN ACCESS FAIL 1726 router violations in pin_access_drc.rpt
   PIN ACCESS FAIL iss0_class[1] is not reached on M5
   PIN ACCESS FAIL 111 failures

   violation type: Metal Spacing
       srcs: net:n_l2_req_addr[0] inst:u_block
       bbox = (5.7600, 8.3040) - (5.9600, 8.3680) on Layer M6

The markers were 1,512 spacing and 214 shorts. The abstract cut a slot out
of the obstruction around each pin, one pitch wider than the pin on each
side. The obstruction counts as wide metal, and the kit's spacing table
asks 0.072 um between a wire and metal wider than 0.025 um (M4, M5) or
0.033 um (M6, M7). A top wire on the pin therefore sat 0.048 or 0.064 um
from the slot's sides. Where the router could not keep that spacing on the
pin's layer it dropped to M2 under the obstruction and shorted there. The
0.1 um inset of the notch pins was not the cause, since the slot runs
through it to the notch edge.

Fix
---

The slot now clears the pin by the least whole number of pitches that
keeps 0.072 um, which is two pitches on M4 to M7. Only the pin's own track
is usable inside the slot, so a top wire there keeps exactly the pin's
spacing to the block's metal, which the block's own routing already
meets. The pad layer is no longer obstructed, since the block draws nothing
above M9 and the chip's bumps land there.

.. code-block:: text

   ABSTRACT pins: 865 in the abstract, 865 in the layout, 535 shapes on the notch edges, 0 covered
   ABSTRACT PASS
   PIN ACCESS top 198.576 x 199.44 um, 863 pins, by edge west 189 south 139 north 436 east 99
   PIN ACCESS PASS 863 pins reached from outside the L on their own layers, 0 router violations

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router violations
     - Pins not reached
   * - Slots of one pitch
     - 1,726
     - 111
   * - Slots of two pitches
     - 0
     - 0

The block's layout did not change. The check routes into an empty notch,
so it says nothing about how the execution cluster's own pins line up with
ours, and a top must still place the block on the 2.88 um grid.
