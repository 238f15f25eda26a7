Channel placement, run 4: placement buffers off the supply nets
================================================================

Run 4 started from a clean RTL change (QUEUE_DEPTH 24, 43,672 cells, 5,597
scan flops, die 108.0 by 162.0 um). The flow checks after global placement
stopped it:

.. code-block:: text

   FAIL: place8605/VDD is not on a POWER net
   FAIL: place8605/VSS is not on a GROUND net
   [ERROR FLW-0941] 7966 flow checks failed

The cells are the buffers that timing-driven global placement inserts,
together with the eight lockup latches of the scan stitch. Nothing joins
their supply pins until a later stage runs global_connect. Run 3 had passed
the same check only because the check itself called global_connect, which
also hid a planted fault (a macro VDD pin cut off), so the call had been
moved out of the check.

The fix makes the connection a step of the flow: scan_stitch.tcl runs
global_connect once the chains are stitched, and place_repair.tcl after the
setup repair. The check only judges. ``make channel-place`` then restarted
from the saved floorplan (build/channel/floorplan.odb), since the synthesis
and floorplan inputs had not changed.
