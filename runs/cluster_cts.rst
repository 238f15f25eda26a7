Cluster scan, clock tree and global route
=========================================

The top was built with four threads from synthesis through global routing
(``make cluster-grt``), on partition views written from the partition's
clock tree stage (channel run 5, parasitics estimated from placement) by
scripts/channel_views.tcl. The die is 490.8 by 372.6 um. All figures rest on
those views and are estimates until the routed partition's views replace
them.

.. image:: cluster_placed.png
   :width: 480

The picture shows the placed top: partitions light blue, the top's logic in
the spine, registers dark blue and clock gates orange.

Scan
----

scan_stitch.tcl runs after global placement. It swaps the top's 4,397 flops
for SDFH by odb, as the partition flow does, and cuts them into sixteen
bands from north to south, each stitched east to west behind the last
partition of its chain (u_channel3 for chains 0 to 7, u_channel7 for 8 to
15). Each chain gains 274 or 275 top flops, and every scan_out port is driven
by a top flop near the west edge. No chain ends on the reset synchronizer's
first stage. The partitions' chains already end in lockup latches that open
while clk is low, so the top adds no latch.

The first placement kept the buffers that placement had put between the
last partition and scan_out, and missed by 297 ps there. The stitching
removes them. The placed top then met setup with ideal clocks by +262 ps
(cmd data outputs), against -225 ps before the top's flops joined the
chains.

scripts/scan_shift.py traced all sixteen chains through the placed top and
the partition netlist (3,070 to 3,075 flops and 4 latches each). Its shift
simulation was stopped at cycle 1,794 of 3,139 to keep within the run's
threads, so the top has no shift result yet.

Clock tree
----------

cts_pre.tcl takes the eight partition clock pins off the clock net, so the
tree builder clocks only the top's registers and clock gates. cts_post.tcl
then moves the clock mux back beside the clk port, builds the spine trunk
(three repeaters, a midpoint, west and east branches, one buffer per column
for the north and south pins), adds 175 delay buffers ahead of the early
clock gate groups (register spread from 107 to 67 ps), and grows a delay
chain ahead of the register tree until the registers are clocked 240 ps
after the partition pins. 240 ps is the mean insertion of the partition's
registers at SS after its tree (214 to 292 ps). The SDC is then read again
with the built tree, and timing is repaired.

Insertion at SS from the clk port:

===============================  ===============  ===============  =============
Sinks                            After the tree   Global route     Target, limit
===============================  ===============  ===============  =============
partition clock pins (8)         285.0-286.2 ps   269.3-272.2 ps   200, 245 ps
top registers                    455.5-522.7 ps   478.7-553.8 ps   595 ps
===============================  ===============  ===============  =============

The trunk misses its 245 ps limit. The wire from the mux at the west edge to
the east column is about 460 um, which costs about 0.45 ps/um at the M5
estimate however it is buffered. The trunk needs upper metal (M6 or M7),
which the tree builder's settings do not give a single net.

Timing
------

================================  ================  ================
Figure                            After the tree    Global route
================================  ================  ================
worst setup slack, SS             +127.8 ps         +141.6 ps
total negative slack              0                 0
worst hold slack                  +19.4 ps          +19.2 ps
hold buffers                      7,858             8,250 in all
cells, taps left out              23,485            23,887
global route overflow                               0 (M4 7.7% used)
================================  ================  ================

The worst setup paths after the tree are the scan hops between partitions
(a lockup latch in u_channel5 to u_channel6/scan_in[1]), and after global
routing cmd*_pause into the partitions. About 90% of the hold buffers serve
scan hops between neighbouring top flops (QN straight to SI at FF with the
20 ps margin and 67 to 75 ps of register skew). Restitching each band by
clock group after the tree would remove most of them; it is not done.

The first tree run read -2,045 ps at the scan enable pins, because placement
had chained the 4,400-pin scan_en net through 25 BUFx24 and the flow's SDC
leaves scan_en free. In func mode scan_en never toggles, so the flow's SDC
branch now removes scan_en's own paths; sign-off holds it at 0 by case
analysis, and its shift timing is in cluster_shift.sdc.

Detailed routing was started and stopped in its first pass (3,037
violations at 90%) to leave the machine to the partition's route. The top
has no routed database, GDS or sign-off run.
