Cluster detailed route and final stage
======================================

The top was routed in detail and taken to its final database and GDS from
the global-routed database of runs/cluster_cts.rst, that is on the views of
the partition's tree stage (channel run 5, parasitics estimated from
placement). The partition's abstract LEF, which gives the top its pins and
obstructions, has the same outline and pins in its routed version, so the
top's layout stands; its timing is judged by sign-off on the routed
partition's views (build/channel/views, channel run 6).

Detailed route
--------------

``make cluster-route`` (flow/cluster.mk: 6 threads, at most four passes,
no antenna rounds, since the kit has no antenna rules). Violations after
each pass (DRT-0199):

=====================  ==============
Pass                   Violations
=====================  ==============
0                      6,168 (27 min)
1                      590 (36 min)
2                      280 (14 min)
3                      1 (8 min)
guide tiles pass       0
=====================  ==============

The route took 1 h 32 min with a peak of 9.7 GB. check_antennas found no
violation. ``make cluster-final`` then wrote the final database, netlist and
GDS in about 10 minutes (the partitions' cells stay empty in the top's GDS;
sign-off reads the partition's own GDS, build/channel/final.gds).

.. image:: cluster_routed.png
   :width: 480

The picture (the flow's final_routing image) shows the routed spine between
the two rows of partitions. cluster_worst_path.png is the flow's picture of
its worst path.

The top has 23,879 standard cells (1,075 SLVT) and 3,281.9 um2 of cell area
in a core of 180,994 um2 (make check-vt-share on the final database).

Second top: on the routed partition's views
-------------------------------------------

The top was built again from synthesis (``make cluster-route`` with
CLUSTER_BUILD=build/cluster_r2 and the views of channel run 6 written with
the obstructions over the whole outline). Changes against the first top:

- The first top's LVS short (VDD to the inside of u_channel0 to 2) and its
  two 'M5 may not bend' markers had one cause: the tree-stage abstract's
  obstructions covered only x = 2.16 to 105.84 um of the 108 um outline, so
  the top's grid placed an M5 VDD strap 0.53 um inside every partition
  (x = 21.27, 140.07, 258.87 and 377.67 um, over the whole die height) and
  ran the channels' M6 straps 0.67 um in to meet it, over the partition's
  own wiring (the routed partition's shapes reach x = 0.325 um). A probe of
  the top's grid shapes against the partition outlines found them; on the
  new floorplan, with obstructions over the whole outline, the only top
  shapes inside a partition are the 4,176 V6 vias on its M6 supply pins.
- The reserved command bits 11:0 are constants at the top
  (rtl/cluster/actsched_cluster.sv), listed under [[allow]] constant_output.
- CLUSTER_REGISTER_OFFSET 160 ps (was 240): the routed partition's SS view
  puts its earliest output change 298 ps after its clock pin and its
  longest input hold 91 ps after it (flow/cluster/config.mk). The tree
  step ended at 192.4 ps with one delay buffer (FLW-0976).
- scan_out buffers, a 20% slew margin, six detailed-route passes.
- The trunk nets got twice the width and spacing (FLW-0979, 10 nets). The
  global router dropped the rule on three column nets to relieve
  congestion (GRT-0273), and the detailed router could not clean the rest:
  see below. The rule has since been taken out of flow/cluster/cts_post.tcl.

Stages (flow logs): global placement 14 min 23 s, clock tree 3 min 45 s
(8,130 hold buffers), global route 21 min 29 s (no overflow; 436 more hold
buffers, hold +20.0 ps and no setup violation on global-route parasitics).

Detailed route (6 threads, six passes), violations after each pass:

=====================  ==============
Pass                   Violations
=====================  ==============
0                      6,045 (40 min)
1                      616 (47 min)
2                      393 (20 min)
3                      83 (12 min)
4                      72 (22 min)
5                      72 (21 min)
stubborn tiles pass    67
=====================  ==============

The route took 3 h 7 min beside the partition's detailed route (load up to
29 on 15 cores), with a peak of 19.3 GB. Of the 67 markers
(5_route_drc.rpt), 63 are 'rect only' at the trunk nets (54 on M5 and 9 on
M4 in sign-off's count; clock_trunk_middle_clk 15, clock_trunk_west_clk 12,
the others 6 each) and 4 are M5 spacing between the column nets and the
north partitions, at their clock pins (y = 201.39 um). The final stage merged channel run 6's ECO GDS
(CHANNEL_GDS=build/channel_run6eco/final.gds).

.. image:: cluster_routed_second.png
   :width: 480

The second top's routed layout (the flow's final_routing image): the white
crosses on the spine are the router's leftover markers, at the trunk's
buffers and the column nets' ends under the partition clock pins.
cluster_worst_path_second.png is the flow's picture of its worst path.

Third top: default-rule trunk, fanout cap, split leaf nets
----------------------------------------------------------

The third top (build/cluster_r3) starts from the second top's global
placement, which holds the scan stitching, and runs the rest of the flow
with three changes, each taken from a report of the second top:

- The trunk nets keep the default routing rule. The double-width rule had
  left all 67 of the second top's router markers.
- flow/cluster/test_mode.tcl caps fanout at 32 for the placement repair.
  The second top's failing scan-enable pins sat on nets of 60 to 90 SE pins
  inside 14 by 9 um, each driven by a BUFx24. Sign-off read 22 ps of slew at
  the BUFx24 outputs and 150 to 250 ps at the next buffer inputs along the
  chain, and 356 ps at the far SE pin at FF, so the routed wire through 90
  pins, not the drivers, set the slew. The placement repair now found 99
  fanout violations and inserted 651 buffers in 113 nets (92 in 16 nets on
  the second top).
- flow/cluster/cts_post.tcl splits every leaf clock net whose sinks span
  more than 100 um (half-perimeter, CLUSTER_LEAF_SPAN). The second top's
  clknet_leaf_8_core_clk_regs ran from x = 7 to 161 um with its buffer at
  60 um and gave 84.6 ps of clock slew at TT. The step put 13 leaf buffer
  copies on 5 leaf nets (FLW-0980).

Stages (flow logs, 6 threads): placement repair and legalization 1 min 44 s,
clock tree 2 min 41 s (8,004 hold buffers, hold +19.3 ps and setup
+106.3 ps on the placement estimate), global route 7 min 4 s (no overflow,
M2 7.7% and M4 8.9% used). At global route the partition clock pins were
273.3 to 274.9 ps from the clk port at SS and the top registers 439.3 to
514.8 ps (FLW timing report), against 265.8 ps at the tree step.

Detailed route (6 threads, six passes), violations after each pass:

=====================  ==============  ==============
Pass                   Second top      Third top
=====================  ==============  ==============
0                      6,045 (40 min)  5,421 (22 min)
1                      616 (47 min)    588 (33 min)
2                      393 (20 min)    299 (22 min)
3                      83 (12 min)     3 (10 min)
4                      72 (22 min)     2 (0.5 min)
5                      72 (21 min)     2 (0 min)
stubborn tiles pass    67              0 (7 min)
=====================  ==============  ==============

The route took 1 h 39 min with a peak of 9.9 GB, beside the partition's
detailed route, and ended clean. The final stage (fill, final report, GDS)
took 13 minutes and merged channel run 6's ECO GDS.

.. image:: cluster_routed_third.png
   :width: 480

The third top's routed layout (the flow's final_routing image).
cluster_worst_path_third.png is the flow's picture of its worst path.
